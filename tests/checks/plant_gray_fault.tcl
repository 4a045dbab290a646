source [file join [file dirname [info script]] .. .. scripts checks setup.tcl]

# Eighty buffers in front of the first synchronizer flop of bit 2 of lane 1's write pointer
set block [check_open [check_database]]
set capture NULL
foreach inst [$block getInsts] {
  if {[regexp {^u_rx1/g_wr_sync\\?\[2\\?\]\.u_sync\.stage1} [$inst getName]]} {
    set capture $inst
  }
}
if {$capture eq "NULL"} {
  error "no first synchronizer flop of u_rx1 write pointer bit 2"
}
set data [$capture findITerm D]
set net [$data getNet]
$data disconnect
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
lassign [$capture getLocation] x y
for {set i 0} {$i < 80} {incr i} {
  set inst [odb::dbInst_create $block $buffer gray_fault_delay_$i]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  set net [odb::dbNet_create $block gray_fault_net_$i]
  [$inst findITerm Y] connect $net
}
$data connect $net
puts "planted: 80 buffers before [$capture getName]/D"
file mkdir $check_build/faults
write_db $check_build/faults/gray.odb
