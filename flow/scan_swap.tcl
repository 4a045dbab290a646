set ::flow_input 2_2_pdn.odb
set flow_dir [file dirname [info script]]
source $flow_dir/libraries.tcl

set db [ord::get_db]
set block [ord::get_db_block]

# SCAN ENABLE
set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_en
}

# SWAP
# Every DFFHQNx1..x3 becomes the SDFH of the same drive and Vt, which has the same
# CLK, D and QN plus SE and SI. The reset_sync flops (DFFASRHQN) have no scan twin
# and stay as they are. SI is left open until the chains are stitched.
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] - drive vt]} {
    continue
  }
  set name [$inst getName]
  set group [$inst getGroup]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename "${name}_functional"
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  odb::dbInst_destroy $inst
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_en
  if {$group ne "NULL"} {
    $group addInst $scan
  }
  incr swapped
}

global_connect

set left {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} {
    dict incr left $master
  }
}
puts "scan swap: $swapped flops swapped, left unswapped: $left"

write_db $::env(FLOW_BUILD)/2_3_scan.odb
