set flow_dir [file dirname [info script]]
source $::env(FLOW_BUILD)/platform.tcl
source $PLATFORM_DIR/liberty_suppressions.tcl

# CORNERS
# The SRAMs have typical views only, which serve both corners. Reading them a
# second time for the fast corner warns that the library exists (STA-1140), and
# the RVT fast libraries are a later release whose XOR arcs differ (STA-1111).
suppress_message STA 1140
suppress_message STA 1111
define_corners slow fast
foreach lib $LIB_FILES {
  read_liberty -corner slow $lib
}
foreach lib [concat $BC_NLDM_LIB_FILES $ADDITIONAL_LIBS] {
  read_liberty -corner fast $lib
}
read_db $::env(FLOW_BUILD)/3_place.odb
foreach pattern $DONT_USE_CELLS {
  if {$pattern ne "SDF*"} {
    set_dont_use [get_lib_cells $pattern]
  }
}

# PARASITIC ESTIMATES
# The platform's clock estimate is 51 ohm/um. The trunks are on M5 and M6, so
# the tree is built and timed with M5's 19 ohm/um.
source $PLATFORM_DIR/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-01
set_wire_rc -clock -layer M5
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock M5-M6

source $flow_dir/fences.tcl
source $flow_dir/reports.tcl
read_sdc $::env(FLOW_SDC)
set scan_ports [get_ports {scan_en scan_in*}]
unset_case_analysis $scan_ports

set block [ord::get_db_block]
set reports $::env(FLOW_BUILD)/reports

# SRAM CLOCK PINS
# The tree builder puts macros on a tree of their own, which clocked them far
# ahead of the flops. Their clock pins are taken off the net here and hung on
# the register tree once it is built (SRAM CLOCKS below).
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterms {}
  foreach lib_pin [get_lib_pins */[[$inst getMaster] getName]/*] {
    set iterm [$inst findITerm [get_name $lib_pin]]
    if {[get_property $lib_pin is_clock] && $iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend iterms $iterm
      $iterm disconnect
    }
  }
  if {[llength $iterms]} {
    lappend sram_pins $inst $iterms
  }
}
puts "cts: [expr {[llength $sram_pins] / 2}] SRAMs taken off the tree"

# CLOCK GATES
# The 119 clock gates each clocked registers placed up to 130 um apart. The
# tree builder put the gates on a tree of their own, built a long branch below
# each, and delayed the whole register tree by 150 ps to meet the slowest one,
# for 570 ps of insertion and 170 ps of skew. So a gate with more than 16
# registers, or with registers more than 40 um apart, is split at their median
# onto a copy of the gate with the same enables, until every copy clocks a
# small local group. A gate takes the place of a leaf buffer in the core tree.
# Gates and tree buffers are SLVT: on the third layout the core tree's seven
# LVT and RVT cells took 286 ps of the latest register's 354 ps, against a
# 350 ps target, and the tree is about 2% of the cells. An ICGx2 drives four
# registers or fewer whose net, with the gate, spans at most 12 um (width plus
# height), and an ICGx4 every other group. An ICGx2 sized by count alone drove
# three registers over 15.5 fF of wire on release 1.1's second layout, for
# 66 ps of clock slew at TT against 60 ps. The sizes are set again after the
# last detailed placement, from the gates' final places.
set core_net [[$block findBTerm core_clk] getNet]
set dbu [$block getDbUnitsPerMicron]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm CLK] getNet] eq $core_net} {
    lappend gates $inst
  }
}

set queue $gates
set copies 0
while {[llength $queue]} {
  set gate [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set sinks {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] - x y
      lappend sinks [list $iterm $x $y]
    }
  }
  if {[llength $sinks] < 2} {
    continue
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width + $height <= 40 * $dbu && [llength $sinks] <= 16} {
    continue
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  set copy [odb::dbInst_create $block [$gate getMaster] clkgate_copy_$copies]
  set copy_net [odb::dbNet_create $block clknet_gate_copy_$copies]
  $copy_net setSigType CLOCK
  foreach pin {ENA SE CLK} {
    [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  [$copy findITerm GCLK] connect $copy_net
  foreach {part inst} [list [lrange $sorted 0 [expr {$half - 1}]] $gate [lrange $sorted $half end] $copy] {
    set x_sum 0
    set y_sum 0
    foreach sink $part {
      lassign $sink iterm x y
      if {$inst eq $copy} {
        $iterm connect $copy_net
      }
      incr x_sum $x
      incr y_sum $y
    }
    $inst setLocation [expr {$x_sum / [llength $part]}] [expr {$y_sum / [llength $part]}]
    $inst setPlacementStatus PLACED
  }
  lappend queue $gate $copy
  lappend gates $copy
  incr copies
}
proc size_gates {gates} {
  upvar dbu dbu
  set large 0
  foreach gate $gates {
    set net [[$gate findITerm GCLK] getNet]
    set registers [expr {[llength [$net getITerms]] - 1}]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] - x y
      lappend xs $x
      lappend ys $y
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set size [expr {$registers <= 4 && $span <= 12 * $dbu ? "x2" : "x4"}]
    if {$size eq "x4"} {
      incr large
    }
    set master [[ord::get_db] findMaster ICG${size}_ASAP7_75t_SL]
    if {[[$gate getMaster] getName] ne [$master getName]} {
      $gate swapMaster $master
    }
  }
  return $large
}
set large [size_gates $gates]
puts "cts: $copies clock gate copies, [llength $gates] gates, $large of them ICGx4"
global_connect

# CORE CLOCK TREE
# The tree builder put the clock gates on a tree of their own and delayed the
# register tree by five buffers to meet it, so that every register sat 11 to
# 14 cells below the pin (455 ps mean insertion, 119 ps skew). The core tree is
# built here with seven cells to every register: four levels of an H-tree,
# taps, branch buffers, and a clock gate or leaf buffer at each group of
# registers. Skew came to 42 ps and the largest insertion to 329 ps.
repair_clock_inverters
set db [ord::get_db]
set core_master [$db findMaster BUFx16f_ASAP7_75t_SL]
set root_master [$db findMaster BUFx24_ASAP7_75t_SL]
set branch_master [$db findMaster BUFx12_ASAP7_75t_SL]
set leaf_master [$db findMaster BUFx8_ASAP7_75t_SL]

# Tree cells are kept off the macros and out of the receive fences.
set core [$block getCoreArea]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend keepouts [$inst getBBox]
  }
}
foreach group [$block getGroups] {
  if {[$group getRegion] ne "NULL"} {
    lappend keepouts {*}[[$group getRegion] getBoundaries]
  }
}

proc clear_spot {x y} {
  upvar keepouts keepouts dbu dbu core core
  set margin [expr {2 * $dbu}]
  foreach box $keepouts {
    if {$x > [$box xMin] - $margin && $x < [$box xMax] + $margin && $y > [$box yMin] - $margin && $y < [$box yMax] + $margin} {
      set moves [list [list [expr {[$box xMin] - $margin}] $y] [list [expr {[$box xMax] + $margin}] $y]]
      lappend moves [list $x [expr {[$box yMin] - $margin}]] [list $x [expr {[$box yMax] + $margin}]]
      set best {}
      set best_distance 1e18
      foreach move $moves {
        lassign $move mx my
        if {$my < [$core yMin] || $my > [$core yMax] || $mx < [$core xMin] || $mx > [$core xMax]} {
          continue
        }
        set distance [expr {abs($mx - $x) + abs($my - $y)}]
        if {$distance < $best_distance} {
          set best $move
          set best_distance $distance
        }
      }
      lassign $best x y
    }
  }
  return [list [expr {int($x)}] [expr {int($y)}]]
}

proc add_buffer {master name x y input} {
  upvar block block keepouts keepouts dbu dbu core core
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block clknet_[string range $name 7 end]]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}[clear_spot $x $y]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# groups cuts a list of {object x y load} across its wider side, in proportion
# to the number of groups each side needs, until every group has a load of at
# most limit within span (width plus height).
proc groups {items limit span} {
  set done {}
  set queue [list $items]
  while {[llength $queue]} {
    set items [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set load [tcl::mathop::+ {*}[lmap item $items {lindex $item 3}]]
    if {[llength $items] == 1 || ($load <= $limit && $width + $height <= $span)} {
      lappend done $items
      continue
    }
    set parts [expr {max(2, int(ceil(double($load) / $limit)))}]
    set share [expr {$load * ($parts / 2) / $parts}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
    set cut 1
    set sum [lindex $sorted 0 3]
    while {$cut < [llength $sorted] - 1 && $sum + [lindex $sorted $cut 3] / 2.0 <= $share} {
      set sum [expr {$sum + [lindex $sorted $cut 3]}]
      incr cut
    }
    lappend queue [lrange $sorted 0 [expr {$cut - 1}]] [lrange $sorted $cut end]
  }
  return $done
}

proc centre {items} {
  set x_sum 0
  set y_sum 0
  foreach item $items {
    incr x_sum [lindex $item 1]
    incr y_sum [lindex $item 2]
  }
  return [list [expr {$x_sum / [llength $items]}] [expr {$y_sum / [llength $items]}]]
}

set registers {}
set leaf_cells {}
foreach iterm [$core_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  lassign [$iterm getAvgXY] - x y
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend leaf_cells [list $iterm $x $y 2.13]
  } else {
    lappend registers [list $iterm $x $y 1]
  }
}

# Leaf buffers
set span [expr {40 * $dbu}]
set index 0
foreach group [groups $registers 16 $span] {
  foreach member $group {
    [lindex $member 0] disconnect
  }
  set leaf [add_buffer $leaf_master clkbuf_core_leaf_$index {*}[centre $group] $core_net]
  foreach member $group {
    [lindex $member 0] connect [[$leaf findITerm Y] getNet]
  }
  lappend leaf_cells [list [$leaf findITerm A] {*}[centre $group] 0.82]
  incr index
}
puts "cts: $index core leaf buffers, [expr {[llength $leaf_cells] - $index}] clock gates"

# Branches
# A clock gate's clock pin takes 2.13 fF and a leaf buffer's input 0.82 fF.
# Grouped by count, branches full of gates were 20 ps slower than the others,
# so each branch gets at most 20 fF of pins.
set index 0
set branches {}
foreach group [groups $leaf_cells 20 $span] {
  lassign [centre $group] x y
  foreach member $group {
    [lindex $member 0] disconnect
  }
  set branch [add_buffer $branch_master clkbuf_core_branch_$index $x $y $core_net]
  foreach member $group {
    [lindex $member 0] connect [[$branch findITerm Y] getNet]
  }
  lappend branches $branch
  incr index
}
puts "cts: $index core branch buffers"

# Trunk
# An H-tree on a spine just below the macros: the root in the middle, then 2,
# 4 and 8 buffers, one for each eighth of the strip. The gate copies crowd the
# east, where an eighth holds up to 45 branches against 10 in the west, so an
# eighth gets a tap for every 10 branches, and one with more than three taps
# is driven by a BUFx24.
set strip [[$block getDieArea] xMax]
set spine [expr {32 * $dbu}]
set root [add_buffer $root_master clkbuf_core_root [expr {$strip / 2}] $spine $core_net]
set level [list $root]
foreach count {2 4 8} {
  set next {}
  for {set i 0} {$i < $count} {incr i} {
    set parent [lindex $level [expr {$i / 2}]]
    set x [expr {(2 * $i + 1) * $strip / (2 * $count)}]
    lappend next [add_buffer $core_master clkbuf_core_trunk${count}_$i $x $spine [[$parent findITerm Y] getNet]]
  }
  set level $next
}
set columns {}
foreach branch $branches {
  lassign [$branch getLocation] x y
  dict lappend columns [expr {min(7, $x * 8 / $strip)}] [list $branch $x $y]
}
dict for {column items} $columns {
  set index 0
  foreach part [groups [lmap item $items {linsert $item end 1}] 10 $strip] {
    set tap [add_buffer $core_master clkbuf_core_tap${column}_$index {*}[centre $part] [[[lindex $level $column] findITerm Y] getNet]]
    foreach item $part {
      [[lindex $item 0] findITerm A] disconnect
      [[lindex $item 0] findITerm A] connect [[$tap findITerm Y] getNet]
    }
    incr index
  }
  if {$index > 3} {
    [lindex $level $column] swapMaster $root_master
  }
  puts "cts: eighth $column has [llength $items] branches on $index taps"
}

foreach iterm [$core_net getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ne $root} {
    error "core tree: [[$iterm getInst] getName] left on the root net"
  }
}

# RECEIVE AND APB TREES
# The root nets get no non-default rule, because timing repair after the tree
# stopped on one (ODB-0445).
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 40 -repair_clock_nets -apply_ndr none \
  -clk_nets {rx_clk0 rx_clk1 rx_clk2 rx_clk3 apb_clk}

# tree_cells lists the buffers and inverters that a clock net drives, through
# every level of the tree down to the registers and clock gates.
proc tree_cells {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
        continue
      }
      lappend found $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}

# Each receive tree stays inside its channel's fence.
foreach lane {0 1 2 3} {
  set group [$block findGroup rx_fence$lane]
  set joined 0
  foreach inst [tree_cells [[$block findBTerm rx_clk$lane] getNet]] {
    if {[$inst getGroup] eq "NULL"} {
      $group addInst $inst
      incr joined
    }
  }
  puts "cts: $joined tree cells of rx_clk$lane joined rx_fence$lane"
}

# LONG LEAVES
# The tree builder left some leaf nets 70 to 100 um across, which routed on M5
# and M6 to 190 um and gave 140 ps of slew at their far registers. A leaf wider
# than 40 um is split at its median into two, the second half on a copy of the
# leaf buffer driven from the same net, until every leaf is narrower. The core
# tree is built with narrow leaves and is left as it is.
set queue {}
foreach port {apb_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3} {
  lappend queue {*}[tree_cells [[$block findBTerm $port] getNet]]
}
set splits 0
while {[llength $queue]} {
  set buffer [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set net [[$buffer findITerm Y] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      lassign [$iterm getAvgXY] - x y
      lappend sinks [list $iterm $x $y]
    }
  }
  if {[llength $sinks] < 2} {
    continue
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width + $height <= 40 * $dbu} {
    continue
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  set copy [odb::dbInst_create $block [$buffer getMaster] clkbuf_split_$splits]
  set copy_net [odb::dbNet_create $block clknet_split_$splits]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect [[$buffer findITerm A] getNet]
  [$copy findITerm Y] connect $copy_net
  set x_sum 0
  set y_sum 0
  foreach sink [lrange $sorted $half end] {
    lassign $sink iterm x y
    $iterm disconnect
    $iterm connect $copy_net
    incr x_sum $x
    incr y_sum $y
  }
  set count [expr {[llength $sorted] - $half}]
  $copy setLocation [expr {$x_sum / $count}] [expr {$y_sum / $count}]
  $copy setPlacementStatus PLACED
  if {[$buffer getGroup] ne "NULL"} {
    [$buffer getGroup] addInst $copy
  }
  lappend queue $buffer $copy
  incr splits
}
puts "cts: $splits leaf buffers added to split wide leaves"

# SRAM CLOCKS
# Each SRAM gets two buffers of its own, at the depth of a leaf buffer: an upper
# one beside the nearest branch buffer of the core tree, driven by the same tap,
# and a lower one in the row nearest the SRAM's clock pins. Hung instead on the
# net that drives the nearest leaf, three SRAMs shared one branch net, which
# then ran 40 um up the channels between the SRAMs: at this stage they were
# clocked 48 to 70 ps after the registers' mean, and the retire SRAM's clock
# pin came to 419 ps after routing, 125 ps after that mean. The two buffers are
# sized below once the timing is read.
set sram_sizes {{BUFx12_ASAP7_75t_SL BUFx4_ASAP7_75t_SL} {BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL}
  {BUFx12_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
  {BUFx16f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} {BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
  {BUFx24_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}}
set sram_buffers {}
foreach {inst iterms} $sram_pins {
  lassign [[lindex $iterms 0] getAvgXY] - px py
  set nearest {}
  set nearest_distance 1e18
  foreach branch $branches {
    lassign [$branch getLocation] x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$distance < $nearest_distance} {
      set nearest $branch
      set nearest_distance $distance
    }
  }
  set name [string map {/ _ . _} [$inst getName]]
  lassign [lindex $sram_sizes 2] upper_master lower_master
  set upper [add_buffer [$db findMaster $upper_master] clkbuf_sram_upper_$name {*}[$nearest getLocation] \
    [[$nearest findITerm A] getNet]]
  set buffer [odb::dbInst_create $block [$db findMaster $lower_master] clkbuf_sram_$name]
  set net [odb::dbNet_create $block clknet_sram_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$upper findITerm Y] getNet]
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  set spot {}
  set spot_distance 1e18
  foreach row [$block getRows] {
    set box [$row getBBox]
    set x [expr {min(max($px, [$box xMin]), [$box xMax] - [[$buffer getMaster] getWidth])}]
    set distance [expr {abs($x - $px) + abs([$box yMin] - $py)}]
    if {$distance < $spot_distance} {
      set spot [list $x [$box yMin]]
      set spot_distance $distance
    }
  }
  $buffer setLocation {*}$spot
  $buffer setPlacementStatus PLACED
  lappend sram_buffers [list $inst [lindex $iterms 0] $upper $buffer 2]
  puts [format "cts: %s clocked from the tap of %s, %.1f um away" [$inst getName] [$nearest getName] \
    [expr {$nearest_distance / double($dbu)}]]
}
global_connect

# SCAN ORDER
# Stitched in bands before the tree, about a third of the links of a core
# chain joined flops on different leaves, whose clocks differ by up to 100 ps
# at the fast corner, and hold repair put a buffer on most of those links. The
# core flops are stitched again leaf by leaf: the leaves are sorted west to
# east and cut into nine chains of nearly equal count at leaf boundaries, and
# each chain visits its leaves nearest first. The chains keep their ports and
# the buffers at them. The receive and APB chains stay as they are, because
# their trees have under 5 ps of skew.
proc nearest_first {items x y} {
  set order {}
  while {[llength $items]} {
    set best 0
    set best_distance 1e18
    set index 0
    foreach item $items {
      set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item [lindex $items $best]
    set items [lreplace $items $best $best]
    lappend order [lindex $item 0]
    lassign [lrange $item 1 2] x y
  }
  return $order
}

set chains {}
set file [open $::env(FLOW_BUILD)/scan_chains.txt]
while {[gets $file line] >= 0} {
  if {[regexp {^chain (\d+) (\S+)} $line - index clock]} {
    lappend chains [list $index $clock]
  } else {
    set inst [$block findInst [string trim $line]]
    if {$inst eq "NULL"} {
      error "scan order: no instance [string trim $line]"
    }
    set chain [lindex $chains end]
    lappend chain $inst
    lset chains end $chain
  }
}
close $file

# A flop whose data comes from a flop of another chain's clock, or a stage1
# flop, is a synchronizer first stage and never ends a chain.
set domain {}
foreach chain $chains {
  foreach flop [lrange $chain 2 end] {
    dict set domain $flop [lindex $chain 1]
  }
}
proc first_stage {flop} {
  upvar domain domain
  if {[string match *stage1* [$flop getName]]} {
    return 1
  }
  set net [[$flop findITerm D] getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [dict exists $domain $driver] && [dict get $domain $driver] ne [dict get $domain $flop]} {
        return 1
      }
    }
  }
  return 0
}

# Each core chain keeps the net at its first flop's scan input (the port or
# its buffer) and the gate in front of its scan output.
set core {}
set heads {}
set tails {}
foreach chain $chains {
  lassign $chain index clock
  if {$clock ne "core_clk"} {
    continue
  }
  lappend core $index
  lappend heads [[[lindex $chain 2] findITerm SI] getNet]
  set gate [$block findInst "scan_out_gate_$index"]
  if {$gate eq "NULL"} {
    error "scan order: no gate on scan_out\[$index\]"
  }
  lappend tails [$gate findITerm A]
}

set leaves {}
set total 0
foreach chain $chains {
  if {[lindex $chain 1] ne "core_clk"} {
    continue
  }
  foreach flop [lrange $chain 2 end] {
    lassign [$flop getLocation] x y
    dict lappend leaves [[$flop findITerm CLK] getNet] [list $flop $x $y]
    incr total
  }
}
set centres {}
dict for {leaf members} $leaves {
  set x_sum 0
  set y_sum 0
  foreach member $members {
    incr x_sum [lindex $member 1]
    incr y_sum [lindex $member 2]
  }
  lappend centres [list $leaf [expr {$x_sum / [llength $members]}] [expr {$y_sum / [llength $members]}]]
}
set centres [lsort -integer -index 1 $centres]

set parts {}
set part {}
set count 0
set placed 0
foreach centre $centres {
  lappend part $centre
  incr count [llength [dict get $leaves [lindex $centre 0]]]
  if {$count >= ($placed + 1) * $total / [llength $core] && [llength $parts] < [llength $core] - 1} {
    lappend parts $part
    set part {}
    incr placed
  }
}
lappend parts $part

set report [open $::env(FLOW_BUILD)/scan_chains_cts.txt w]
set new_chains {}
foreach index $core part $parts head $heads tail $tails {
  set x [tcl::mathfunc::min {*}[lmap centre $part {lindex $centre 1}]]
  set y 0
  set order {}
  foreach leaf [nearest_first $part $x $y] {
    lappend order {*}[nearest_first [dict get $leaves $leaf] $x $y]
    lassign [[lindex $order end] getLocation] x y
  }
  foreach end [list 0 [expr {[llength $order] - 1}]] step {1 -1} {
    set other $end
    while {[first_stage [lindex $order $other]]} {
      incr other $step
    }
    set flop [lindex $order $end]
    lset order $end [lindex $order $other]
    lset order $other $flop
  }
  set net $head
  foreach flop $order {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
  }
  $tail connect $net
  dict set new_chains $index $order
}
foreach chain $chains {
  lassign $chain index clock
  set flops [expr {[dict exists $new_chains $index] ? [dict get $new_chains $index] : [lrange $chain 2 end]}]
  set crossings 0
  set previous ""
  foreach flop $flops {
    set leaf [[$flop findITerm CLK] getNet]
    if {$previous ne "" && $leaf ne $previous} {
      incr crossings
    }
    set previous $leaf
  }
  puts $report "chain $index $clock [llength $flops] scan_in\[$index\] scan_out\[$index\]"
  foreach flop $flops {
    puts $report "  [$flop getName]"
  }
  puts "scan order: chain $index, [llength $flops] flops, $crossings links between leaves"
}
close $report

# CONSTRAINTS WITH THE TREE
# The port budgets count from the mean arrival at the registers, which exists
# only now. The SDC is read once more, and never again in this session, because
# a second input delay with another reference pin is refused.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
unset_case_analysis $scan_ports
estimate_parasitics -placement

# APB ROOT DELAY
# In shift all six trees take the scan clock, and the port budgets count from
# the mean arrival over all of them, which the core tree sets. The APB outputs,
# launched from a short tree, then missed hold by about 60 ps. Buffers at the
# APB root bring its mean arrival up to within 20 ps of the core tree's. The
# functional APB budgets count from the APB tree's own mean, so they move with it.
set apb_net [[$block findBTerm apb_clk] getNet]
set port_box [[lindex [[$block findBTerm apb_clk] getBPins] 0] getBBox]
set delay_master [$db findMaster BUFx4_ASAP7_75t_L]
set delays 0
while {[mean_clock_arrival apb_clk slow] < [mean_clock_arrival core_clk slow] - 20 && $delays < 16} {
  set loads {}
  foreach iterm [$apb_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set buffer [add_buffer $delay_master clkbuf_apb_delay_$delays [expr {[$port_box xMax] + 4 * $dbu}] [$port_box yMin] $apb_net]
  set apb_net [[$buffer findITerm Y] getNet]
  foreach iterm $loads {
    $iterm connect $apb_net
  }
  incr delays
  estimate_parasitics -placement
}
puts [format "cts: %d delay buffers at the APB root, mean arrival %.1f ps against %.1f ps on core_clk" $delays \
  [mean_clock_arrival apb_clk slow] [mean_clock_arrival core_clk slow]]

# SRAM CLOCK SIZES
# Each SRAM's pair of buffers steps up in size while its clock pin is more than
# 10 ps after the registers' mean arrival at the slow corner, and down while it
# is more than 25 ps before, since the SRAM inputs need about 50 ps of hold.
for {set round 0} {$round < 6} {incr round} {
  set mean [mean_clock_arrival core_clk slow]
  set changed 0
  set index 0
  foreach entry $sram_buffers {
    lassign $entry inst iterm upper buffer size
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    set late [expr {[get_property $pin arrival_max_rise] - $mean}]
    set step [expr {$late > 10 ? 1 : ($late < -25 ? -1 : 0)}]
    if {$step && $size + $step >= 0 && $size + $step < [llength $sram_sizes]} {
      incr size $step
      lassign [lindex $sram_sizes $size] upper_master lower_master
      $upper swapMaster [$db findMaster $upper_master]
      $buffer swapMaster [$db findMaster $lower_master]
      lset sram_buffers $index 4 $size
      incr changed
    }
    puts [format "cts: round %d, %s clock %+.1f ps from the mean, buffers %s" $round [$inst getName] $late \
      [lindex $sram_sizes $size]]
    incr index
  }
  if {!$changed} {
    break
  }
  estimate_parasitics -placement
}

# The scan port constraints count from the mean arrivals, so they follow the
# APB root delay.
source $flow_dir/scan_inputs.tcl

timing_summary $reports/cts_timing_before_repair.txt

# REPAIR
# Setup first, then hold with a margin for the difference between the
# placement estimate and the extracted wires.
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 15 -max_buffer_percent 30
join_fences
detailed_placement
check_placement -verbose

# The clock gates are sized again from their final places, and a resized gate
# keeps its width class's footprint within its row by a second legalization.
set large [size_gates $gates]
puts "cts: $large clock gates are ICGx4 after detailed placement"
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $::env(FLOW_BUILD)/4_cts.odb

# REPORTS
clock_report $reports/cts_clocks.txt
timing_summary $reports/cts_timing.txt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $reports/cts_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $reports/cts_paths.txt
