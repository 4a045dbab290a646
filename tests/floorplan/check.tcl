source $::env(FLOW_BUILD)/platform.tcl
read_db $::env(FLOW_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set passed 0
set failed 0

proc check {name ok {detail ""}} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name"
  } else {
    incr failed
    puts "FAIL $name $detail"
  }
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc box {object} {
  set box [expr {[catch {$object getBBox} bbox] ? $object : $bbox}]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

lassign [box [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
set width [expr {$die_x1 - $die_x0}]
set height [expr {$die_y1 - $die_y0}]
check "outline is 5:1" [expr {abs($width / $height - 5.0) < 0.01}] "($width x $height um)"

# UTILIZATION
proc utilization {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  lassign [box [$block getCoreArea]] x0 y0 x1 y1
  return [expr {100.0 * $area / (($x1 - $x0) * ($y1 - $y0))}]
}
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOW_BUILD)/2_1_floorplan.odb
set start [utilization [[$floorplan_db getChip] getBlock]]
set placed [utilization $block]
puts [format "utilization %.1f%% at floorplan, %.1f%% placed" $start $placed]
check "floorplan utilization near 54%" [expr {abs($start - 54.0) <= 2.5}] [format "(%.1f%%)" $start]
check "placed utilization between floorplan and 75%" [expr {$placed >= $start - 0.5 && $placed <= 75.0}] [format "(%.1f%%)" $placed]

# MACROS
# Pins of an upright macro are on its west edge in R0 and on its east edge in MY.
set expected {
  fakeram7_64x28     *           MY
  fakeram7_256x32    *cwbuf0[./]* R0
  fakeram7_256x32    *cwbuf1[./]* MY
  fakeram7_256x32    *cwbuf2[./]* R0
  fakeram7_256x32    *cwbuf3[./]* R0
  fakeregfile_128x64 *           *
  fakeram_256x64     *           *
  fakeram7_256x34    *           *
}
set macros {}
set obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    lappend obstacles [box $inst]
  }
}
check "ten SRAM macros" [expr {[llength $macros] == 10}] "([llength $macros])"
foreach region [$block getRegions] {
  foreach fence [$region getBoundaries] {
    lappend obstacles [box $fence]
  }
}

foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set orient [$inst getOrient]
  lassign [box $inst] x0 y0 x1 y1
  check "$name inside the die" [expr {$x0 >= $die_x0 && $y0 >= $die_y0 && $x1 <= $die_x1 && $y1 <= $die_y1}]
  check "$name flush with the north edge" [expr {abs($y1 - $die_y1) < 0.001}] "(top at $y1 um)"
  check "$name upright" [expr {$orient in {R0 MY}}] "($orient)"
  foreach {pattern_master pattern want} $expected {
    if {$master eq $pattern_master && [string match $pattern $name]} {
      check "$name orientation from the plan" [string match $want $orient] "($orient, plan $want)"
      break
    }
  }

  # A 5 um channel on the pin edge, and a 1 um halo elsewhere, hold no other macro or fence.
  set channel [expr {$orient eq "MY" ? [list $x1 $y0 [expr {$x1 + 5.0}] $y1] : [list [expr {$x0 - 5.0}] $y0 $x0 $y1]}]
  set halo [list [expr {$x0 - 1.0}] [expr {$y0 - 1.0}] [expr {$x1 + 1.0}] [expr {$y1 + 1.0}]]
  set blocked {}
  foreach other $obstacles {
    if {$other ne [list $x0 $y0 $x1 $y1] && ([overlaps $channel $other] || [overlaps $halo $other])} {
      lappend blocked $other
    }
  }
  check "$name pin channel and halo clear" [expr {[llength $blocked] == 0}] "(blocked by $blocked)"
  set cells 0
  foreach other [$block getInsts] {
    if {![[$other getMaster] isBlock] && [overlaps $halo [box $other]]} {
      incr cells
    }
  }
  check "$name halo free of cells" [expr {$cells == 0}] "($cells cells)"
}

# PINS
proc edge_of {bterm} {
  global die_x0 die_y0 die_x1 die_y1
  lassign [box [lindex [$bterm getBPins] 0]] x0 y0 x1 y1
  if {$y0 <= $die_y0 + 0.001} {return south}
  if {$y1 >= $die_y1 - 0.001} {return north}
  if {$x0 <= $die_x0 + 0.001} {return west}
  if {$x1 >= $die_x1 - 0.001} {return east}
  return inside
}
set wrong {}
set lane_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    lappend wrong "$name unplaced"
    continue
  }
  switch -regexp -matchvar match $name {
    {^rx(\d)_(data|valid)} - {^rx_(clk|rst_n)(\d)$} {set want south}
    {^(cmd_|hw_|core_clk|core_rst_n|por_n)} {set want north}
    {^(apb_|ras_irq|scan_)} {set want west}
    default {set want unknown}
  }
  if {[edge_of $bterm] ne $want} {
    lappend wrong "$name on [edge_of $bterm], wants $want"
  }
}
check "every pin on its edge" [expr {[llength $wrong] == 0}] [lrange $wrong 0 5]

foreach lane {0 1 2 3} {
  set xs {}
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend xs [lindex [box [lindex [[$block findBTerm "rx${lane}_data\[$bit\]"] getBPins] 0]] 0]
  }
  check "rx$lane data pins in bit order" [expr {$xs eq [lsort -real -increasing $xs]}]
  set all [concat $xs [lindex [box [lindex [[$block findBTerm rx${lane}_valid] getBPins] 0]] 0] \
    [lindex [box [lindex [[$block findBTerm rx_rst_n$lane] getBPins] 0]] 0]]
  set clock_x [lindex [box [lindex [[$block findBTerm rx_clk$lane] getBPins] 0]] 0]
  set west [llength [lmap x $all {expr {$x < $clock_x ? 1 : [continue]}}]]
  check "rx_clk$lane at the centre of its lane" [expr {abs($west - ([llength $all] - $west)) <= 1}]
}

# FENCES
set regions [$block getRegions]
check "four rx fences" [expr {[llength $regions] == 4}] "([llength $regions])"
foreach lane {0 1 2 3} {
  set group [$block findGroup rx_fence$lane]
  if {$group eq "NULL"} {
    check "rx fence $lane exists" 0
    continue
  }
  set region [$group getRegion]
  set fence [box [lindex [$region getBoundaries] 0]]
  check "rx fence $lane exclusive" [expr {[$region getRegionType] eq "EXCLUSIVE"}]
  set outside 0
  set missing 0
  foreach inst [$block getInsts] {
    set inside [overlaps $fence [box $inst]]
    if {[string match u_rx$lane/* [$inst getName]]} {
      if {[$inst getGroup] ne $group} {
        incr missing
      }
      if {!$inside} {
        incr outside
      }
    } elseif {$inside && [$inst getGroup] ne $group && ![string match TAPCELL* [[$inst getMaster] getName]]} {
      incr outside
    }
  }
  check "rx fence $lane holds u_rx$lane and nothing else" [expr {$outside == 0 && $missing == 0}] \
    "($outside misplaced, $missing not in the group)"
}

# SCAN CHAINS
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
      return none
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return none
    }
    set net [$input getNet]
  }
  return none
}

# source_of follows a net back through buffers to the flop or port that drives it.
proc source_of {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    if {![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return NULL
}

# port_source gives the flop or port that drives an output port.
proc port_source {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  return [source_of [$bterm getNet]]
}

# The scan output gate passes its A input while scan_en is high.
proc scan_out_source {k} {
  set block [ord::get_db_block]
  set gate [$block findInst "scan_out_gate_$k"]
  if {$gate eq "NULL" || [port_source "scan_out\[$k\]"] ne "scan_out_gate_$k"
      || [source_of [[$gate findITerm B] getNet]] ne "scan_en"} {
    return NULL
  }
  return [source_of [[$gate findITerm A] getNet]]
}

set chains {}
set file [open $::env(FLOW_BUILD)/scan_chains.txt]
while {[gets $file line] >= 0} {
  if {[regexp {^chain (\d+) (\S+)} $line - k clock]} {
    dict set chains $k clock $clock
    dict set chains $k flops {}
  } elseif {[regexp {^  (\S+)$} $line - flop]} {
    dict with chains $k {lappend flops $flop}
  } else {
    check "chain file line parsed" 0 "($line)"
  }
}
close $file
check "14 scan chains" [expr {[dict size $chains] == 14}] "([dict size $chains])"

set chained {}
set core_lengths {}
dict for {k chain} $chains {
  set clock [dict get $chain clock]
  set previous "scan_in\[$k\]"
  set broken 0
  set crossing 0
  set synchronizer 0
  set flops [dict get $chain flops]
  foreach name $flops {
    set flop [$block findInst $name]
    if {$flop eq "NULL"} {
      incr broken
      continue
    }
    dict incr chained $name
    if {[source_of [[$flop findITerm SI] getNet]] ne $previous} {
      incr broken
    }
    if {[clock_port [$flop findITerm CLK]] ne $clock} {
      incr crossing
    }
    set previous $name
  }
  foreach name [list [lindex $flops 0] [lindex $flops end]] {
    set flop [$block findInst $name]
    set d_net [[$flop findITerm D] getNet]
    foreach iterm [$d_net getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getInst] ne $flop && [[$iterm getInst] findITerm CLK] ne "NULL"
          && [clock_port [[$iterm getInst] findITerm CLK]] ne $clock} {
        incr synchronizer
      }
    }
    if {[string match *stage1* $name]} {
      incr synchronizer
    }
  }
  if {[scan_out_source $k] ne $previous} {
    incr broken
  }
  check "chain $k ($clock, [llength $flops] flops) connected" [expr {$broken == 0}] "($broken breaks)"
  check "chain $k stays on $clock" [expr {$crossing == 0}] "($crossing flops on other clocks)"
  check "chain $k does not end on a synchronizer first stage" [expr {$synchronizer == 0}]
  if {$clock eq "core_clk"} {
    lappend core_lengths [llength $flops]
  }
}
set core_lengths [lsort -integer $core_lengths]
check "nine core chains of about equal length" \
  [expr {[llength $core_lengths] == 9 && [lindex $core_lengths end] - [lindex $core_lengths 0] <= 1}] "($core_lengths)"
set unchained 0
set twice 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    if {![dict exists $chained [$inst getName]]} {
      incr unchained
    } elseif {[dict get $chained [$inst getName]] > 1} {
      incr twice
    }
  }
}
check "every scan flop in exactly one chain" [expr {$unchained == 0 && $twice == 0}] "($unchained missing, $twice repeated)"

# ROUTING LAYERS AND POWER
check "signal routing ends at M7" [expr {$MAX_ROUTING_LAYER eq "M7"}] "($MAX_ROUTING_LAYER)"
foreach supply {VDD VSS} {
  set net [$block findNet $supply]
  set layers {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        dict set layers [[$shape getTechLayer] getName] 1
      }
    }
  }
  check "$supply straps on M8 and M9" [expr {[dict exists $layers M8] && [dict exists $layers M9]}] "([dict keys $layers])"
  set pin_layers {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach pin_box [$bpin getBoxes] {
        if {[$pin_box getTechLayer] ne "NULL"} {
          dict set pin_layers [[$pin_box getTechLayer] getName] 1
        }
      }
    }
  }
  check "$supply pins on M9" [expr {[dict keys $pin_layers] eq "M9"}] "([dict keys $pin_layers])"
}
set high {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL"} {
    foreach bpin [$bterm getBPins] {
      foreach pin_box [$bpin getBoxes] {
        if {[[$pin_box getTechLayer] getRoutingLevel] > 7} {
          lappend high [$bterm getName]
        }
      }
    }
  }
}
check "no signal pin above M7" [expr {[llength $high] == 0}] [lrange $high 0 5]

# ROWS
set short 0
foreach row [$block getRows] {
  lassign [box $row] x0 y0 x1 y1
  if {$x1 - $x0 < 14.0} {
    incr short
  }
}
check "no row shorter than 14 um" [expr {$short == 0}] "($short rows)"

puts "floorplan: $passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
