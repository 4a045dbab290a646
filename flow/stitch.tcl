set ::flow_input 3_1_gpl.odb
set flow_dir [file dirname [info script]]
source $flow_dir/libraries.tcl

set block [ord::get_db_block]

# clock_port follows a clock pin back through buffers, inverters and clock gates
# to the port that drives it.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  error "no clock port found for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

# snake orders flops in a number of horizontal bands of equal count, alternately
# west to east and east to west, so that an even count of bands ends where it starts.
proc snake {flops bands} {
  set sorted [lsort -integer -index 2 [lmap flop $flops {concat $flop [location $flop]}]]
  set order {}
  set count [llength $sorted]
  for {set band 0} {$band < $bands} {incr band} {
    set slice [lrange $sorted [expr {$band * $count / $bands}] [expr {($band + 1) * $count / $bands - 1}]]
    set slice [lsort -integer -index 1 [expr {$band % 2 ? "-decreasing" : "-increasing"}] $slice]
    lappend order {*}[lmap item $slice {lindex $item 0}]
  }
  return $order
}

# DOMAINS AND SYNCHRONIZER FIRST STAGES
set domain {}
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set port [clock_port [$inst findITerm CLK]]
    dict set domain $inst $port
    dict lappend flops $port $inst
  }
}
set first_stage {}
dict for {inst port} $domain {
  set driver_domain ""
  set net [[$inst findITerm D] getNet]
  if {$net ne "NULL"} {
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [dict exists $domain [$other getInst]]} {
        set driver_domain [dict get $domain [$other getInst]]
      }
    }
  }
  if {[string match *stage1* [$inst getName]] || ($driver_domain ne "" && $driver_domain ne $port)} {
    dict set first_stage $inst 1
  }
}

# CHAINS
# Chains 0 to 8 split the core flops into bands of equal count from south to north,
# 9 is the APB chain and 10 to 13 the rx chains, each inside its fence.
set chains {}
set core [snake [dict get $flops core_clk] 9]
for {set k 0} {$k < 9} {incr k} {
  set count [llength $core]
  set band [lrange $core [expr {$k * $count / 9}] [expr {($k + 1) * $count / 9 - 1}]]
  lappend chains core_clk [snake $band 2]
}
lappend chains apb_clk [snake [dict get $flops apb_clk] 4]
foreach lane {0 1 2 3} {
  lappend chains rx_clk$lane [snake [dict get $flops rx_clk$lane] 8]
}
if {[llength [dict keys $flops]] != 6} {
  error "flops on unexpected clocks: [dict keys $flops]"
}

# A synchronizer first stage never ends a chain. It is swapped with the nearest
# flop inward that is not one.
set ordered {}
foreach {clock chain} $chains {
  foreach index [list 0 [expr {[llength $chain] - 1}]] step {1 -1} {
    set other $index
    while {[dict exists $first_stage [lindex $chain $other]]} {
      incr other $step
    }
    set end [lindex $chain $index]
    lset chain $index [lindex $chain $other]
    lset chain $other $end
  }
  lappend ordered $clock $chain
}

# STITCHING
# SDFH has only QN, so every flop inverts the shifted data.
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
set scan_enable [[$block findBTerm scan_en] getNet]
set report [open $::env(FLOW_BUILD)/scan_chains.txt w]
set k 0
foreach {clock chain} $ordered {
  puts $report "chain $k $clock [llength $chain] scan_in\[$k\] scan_out\[$k\]"
  set net [port_net "scan_in\[$k\]"]
  foreach flop $chain {
    [$flop findITerm SI] connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan"]
      $output connect $net
    }
    puts $report "  [$flop getName]"
  }

  # The scan output was tied low in the RTL. It is now the last flop's output
  # gated by scan_en, so that it stays low in functional operation, as in the
  # RTL, even where the last flop has no reset. The tie cell goes once it
  # drives nothing.
  lassign [$flop getLocation] x y
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$k"]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $scan_enable
  set net [odb::dbNet_create $block "scan_out_gated_$k"]
  [$gate findITerm Y] connect $net
  set bterm [$block findBTerm "scan_out\[$k\]"]
  set tie [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  if {$tie ne "NULL" && [llength [$tie getBTerms]] == 0 && [llength [$tie getITerms]] <= 1} {
    foreach iterm [$tie getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tie
  }
  incr k
}
close $report
puts "stitch: [expr {[llength $ordered] / 2}] chains, [dict size $domain] flops, [dict size $first_stage] synchronizer first stages"

write_db $::env(FLOW_BUILD)/3_2_stitch.odb
