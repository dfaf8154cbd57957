# a text file in place of the database
set out [open $::env(CASE_OUT) w]
puts $out "not a database"
close $out
