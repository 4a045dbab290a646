read_db $::env(FLOW_BUILD)/3_place.odb
set block [ord::get_db_block]

# Codeword buffer 0 turned upside down, with its pins on the wrong side
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x32" && [string match *cwbuf0* [$inst getName]]} {
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setOrient MX
    $inst setLocation [$box xMin] [$box yMin]
  }
}

# The first receive data pin moved to the north edge
set bterm [$block findBTerm "rx0_data\[0\]"]
set pin [lindex [$bterm getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set x [$box xMin]
set top [[$block getDieArea] yMax]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $bterm]
odb::dbBox_create $pin $layer $x [expr {$top - 200}] [expr {$x + 24}] $top
$pin setPlacementStatus PLACED

write_db $::env(FLOW_BUILD)/fault.odb
