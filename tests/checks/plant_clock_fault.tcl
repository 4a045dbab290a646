source [file join [file dirname [info script]] .. .. scripts checks setup.tcl]

# Ten buffers in front of the clock pin of one rx_clk0 register. On a database without a clock tree the check
# fails for that reason instead.
set block [check_open [check_database]]
set sink NULL
foreach inst [$block getInsts] {
  if {[string match u_rx0/* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    set sink $inst
    break
  }
}
if {$sink eq "NULL"} {
  error "no scan flop under u_rx0"
}
set clock [$sink findITerm CLK]
set net [$clock getNet]
$clock disconnect
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
lassign [$sink getLocation] x y
for {set i 0} {$i < 10} {incr i} {
  set inst [odb::dbInst_create $block $buffer clock_fault_delay_$i]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  set net [odb::dbNet_create $block clock_fault_net_$i]
  [$inst findITerm Y] connect $net
}
$clock connect $net
puts "planted: 10 buffers before [$sink getName]/CLK"
file mkdir $check_build/faults
write_db $check_build/faults/clocks.odb
