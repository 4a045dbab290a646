source [file join [file dirname [info script]] .. .. scripts checks setup.tcl]

# Chain 10 cut before its 100th flop, whose scan input now takes the data of the 99th flop's input, so that
# the 99th flop drops out of the chain
set block [check_open [check_database]]
set file [open $check_root/build/flow/scan_chains.txt]
set chain -1
set flops {}
while {[gets $file line] >= 0} {
  if {[regexp {^chain (\d+)} $line -> chain]} {
    continue
  }
  if {$chain == 10} {
    lappend flops [string trim $line]
  }
}
close $file
if {[llength $flops] < 100} {
  error "chain 10 has [llength $flops] flops, fewer than 100"
}
set skipped [$block findInst [lindex $flops 98]]
set cut [$block findInst [lindex $flops 99]]
if {$skipped eq "NULL" || $cut eq "NULL"} {
  error "the flops of chain 10 are not in the database"
}
set input [$cut findITerm SI]
$input disconnect
$input connect [[$skipped findITerm SI] getNet]
puts "planted: [lindex $flops 98] bypassed in chain 10"
file mkdir $check_build/faults
write_db $check_build/faults/scan.odb
