/u_request\.ready_q\$_/,/;$/s/\.D([^)]*)/.D(1'bx)/
