file copy -force $::env(CASE_IN) $::env(CASE_OUT)
# the response outputs lose their output delays
set text [exec cat $::env(CORAL_ROOT)/constraints/coral_cc_func.sdc]
set sdc [open $::env(CASE_OUT).sdc w]
puts $sdc [regsub -all -line {^set_output_delay .*\$response_outputs$} $text {}]
close $sdc
