file copy -force $::env(CASE_IN) $::env(CASE_OUT)
# a false path to a port that does not exist
set sdc [open $::env(CASE_OUT).sdc w]
puts $sdc "source $::env(CORAL_ROOT)/constraints/coral_cc_func.sdc"
puts $sdc "set_false_path -to \[get_ports rsp_valid_q\]"
close $sdc
