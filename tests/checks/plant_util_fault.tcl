source [file join [file dirname [info script]] .. .. scripts checks setup.tcl]

# The first megabyte of the chosen database alone, as a write cut short would leave it
set database [check_database]
file mkdir $check_build/faults
set input [open $database rb]
set output [open $check_build/faults/util.odb wb]
puts -nonewline $output [read $input 1000000]
close $input
close $output
puts "planted: $check_build/faults/util.odb holds the first megabyte of $database"
