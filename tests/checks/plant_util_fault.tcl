source [file join [file dirname [info script]] .. .. scripts checks setup.tcl]

# A floorplan with a fifth of its standard cells gone, as a netlist cut short would leave it. Its starting
# utilisation falls about 6 points below the specification's.
set floorplan [file join [file dirname [check_database]] 2_1_floorplan.odb]
set db [odb::dbDatabase_create]
odb::read_db $db $floorplan
set block [[$db getChip] getBlock]
set removed 0
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  if {($removed + $kept) % 5 == 0} {
    odb::dbInst_destroy $inst
    incr removed
  } else {
    incr kept
  }
}
file mkdir $check_build/faults
odb::write_db $db $check_build/faults/util_floorplan.odb
puts "planted: $check_build/faults/util_floorplan.odb is $floorplan without $removed of [expr {$removed + $kept}] standard cells"
