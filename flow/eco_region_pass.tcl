set flow_dir [file dirname [info script]]
source $::env(FLOW_BUILD)/platform.tcl
source $PLATFORM_DIR/liberty_suppressions.tcl

# CORNERS
suppress_message STA 1140
suppress_message STA 1111
define_corners slow fast
foreach lib $LIB_FILES {
  read_liberty -corner slow $lib
}
foreach lib [concat $BC_NLDM_LIB_FILES $ADDITIONAL_LIBS] {
  read_liberty -corner fast $lib
}
read_db $::env(FLOW_BASE)/6_final.odb
foreach pattern $DONT_USE_CELLS {
  if {$pattern ne "SDF*"} {
    set_dont_use [get_lib_cells $pattern]
  }
}

source $PLATFORM_DIR/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-01
set_routing_layers -signal M2-M7 -clock M5-M6
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}


# RELEASE 1.1 ECO STAGE: THE REGION PASS CHANGE ON RELEASE 1.0'S FINAL DATABASE
# The new synthesis (build/eco/1_synth.v) is compared with the start database by
# function (flow/eco_cones.py). Its new registers, and the logic of every
# endpoint whose function changed, are copied in; dead gates are swept; the new
# cells are legalized with every start cell locked; the new registers join a
# scan chain; only nets whose pins changed are routed again.
source $flow_dir/fences.tcl
source $flow_dir/eco_dump.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set build $::env(FLOW_BUILD)
set base $::env(FLOW_BASE)
set reports $build/reports
file mkdir $reports $build/cones

# The start database's wires were extracted by release 1.0's ECO stage (or its
# route stage where that stage changed nothing).
set base_spef [expr {[file exists $base/5_3_eco.spef] ? "$base/5_3_eco.spef" : "$base/5_2_route.spef"}]
read_spef -corner slow $base_spef
read_spef -corner fast $base_spef
set ::clock_tree_built 1
source $::env(FLOW_SDC)

# WHAT FAILS
# Setup and hold at either corner, and the slew and capacitance limits, all in
# the functional mode. The fanout count of sta crashed here (signal 11).
proc failures {} {
  set found {}
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach {check side} {setup max hold min} {
      set slack [expr {1e12 * [sta::worst_slack_scene $scene $side]}]
      if {$slack < 0} {
        lappend found [format "%s %s %.1f ps" $corner $check $slack]
      }
    }
  }
  sta::with_output_to_variable report {
    report_check_types -max_slew -max_capacitance -violators
  }
  set count [regexp -all {VIOLATED} $report]
  if {$count > 0} {
    lappend found "$count slew and capacitance violations"
  }
  return $found
}

# WIRES AND CONNECTIONS
# A net is routed again only when its pins or their cells changed. The encoded
# wire of every other net is compared before and after routing.
proc connections {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set names [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    dict set pins [$net getName] [lsort [concat $names [lmap bterm [$net getBTerms] {$bterm getName}]]]
  }
  return $pins
}

proc wire_signatures {block} {
  set signatures {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set data {}
    for {set index 0} {$index < [$wire length]} {incr index} {
      lappend data [$wire getOpcode $index] [$wire getData $index]
    }
    dict set signatures [$net getName] $data
  }
  return $signatures
}


set failing [failures]
set out [open $reports/eco_region_pass.txt w]
puts $out "before: [expr {[llength $failing] ? [join $failing {, }] : {nothing fails}}]"
close $out

remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins_before [connections $block]
set wires_before [wire_signatures $block]

# NETLISTS
eco_dump $build/cones/base.txt
set libs {}
foreach lib $LIB_FILES {
  set copy $build/cones/[file rootname [file tail $lib]]
  if {[string match *.gz $lib]} {
    exec zcat $lib > $copy
  } else {
    file copy -force $lib $copy
  }
  if {![string match *.lib $copy]} {
    file rename -force $copy $copy.lib
    set copy $copy.lib
  }
  lappend libs $copy
}
set script [open $build/cones/flatten.ys w]
puts $script "read_liberty -lib [join $libs]"
puts $script "read_verilog -noblackbox $build/1_synth.v"
puts $script "hierarchy -top pawnee_ras"
puts $script "setattr -mod -unset keep_hierarchy *"
puts $script "flatten"
puts $script "write_json $build/cones/new.json"
close $script
exec env TMPDIR=/tmp yosys -q -s $build/cones/flatten.ys >@ stdout 2>@ stderr
exec env PYTHONHASHSEED=0 python3 $flow_dir/eco_cones.py --base $build/cones/base.txt --new $build/cones/new.json --liberty {*}$libs \
  --chains $base/scan_chains_cts.txt --patch $build/cones/patch.txt --chains-out $build/scan_chains_cts.txt \
  --report $reports/eco_cones.txt --enumerate u_apb.u_bridge.req_addr >@ stdout 2>@ stderr

# PATCH
global_route -start_incremental
proc net_named {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}
set added {}
set endpoints {}
set released {}
set scan_order {}
set scan_after ""
set scan_before ""
set patch [open $build/cones/patch.txt]
while {[gets $patch line] >= 0} {
  set fields [split $line " "]
  set kind [lindex $fields 0]
  switch $kind {
    cell {
      lassign $fields - name master x y
      set m [$db findMaster $master]
      if {$m eq "NULL"} {
        error "eco: no master $master"
      }
      set inst [odb::dbInst_create $block $m $name]
      $inst setLocation [expr {$x - [$m getWidth] / 2}] [expr {$y - [$m getHeight] / 2}]
      $inst setPlacementStatus PLACED
      lappend added $inst
    }
    pin {
      lassign $fields - name pin net
      [[$block findInst $name] findITerm $pin] connect [net_named $net]
    }
    move {
      lassign $fields - name pin net
      set iterm [[$block findInst $name] findITerm $pin]
      lappend endpoints "$name/$pin"
      set old [$iterm getNet]
      $iterm disconnect
      $iterm connect [net_named $net]
      if {$old ne "NULL" && [$old getName] ne $net} {
        lappend released [$old getName]
      }
    }
    scan {
      lappend scan_order [$block findInst [lindex $fields 1]]
      lappend endpoints "[lindex $fields 1]/D"
    }
    scan_after {
      set scan_after [$block findInst [lindex $fields 1]]
    }
    scan_before {
      set scan_before [$block findInst [lindex $fields 1]]
    }
    default {
      error "eco: patch line not understood: $line"
    }
  }
}
close $patch
puts "eco: [llength $added] cells added, [llength $released] endpoint pins moved"

# SCAN
# The new registers run after scan_after in the order given, and scan_before
# follows the last of them. Each takes the scan enable net of scan_after.
if {[llength $scan_order]} {
  set net [[$scan_after findITerm QN] getNet]
  set enable [[$scan_after findITerm SE] getNet]
  foreach flop $scan_order {
    [$flop findITerm SI] connect $net
    [$flop findITerm SE] connect $enable
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan"]
      $output connect $net
    }
  }
  set si [$scan_before findITerm SI]
  $si disconnect
  $si connect $net
}

# SWEEP
# Gates whose outputs drive nothing any more go, and then their drivers, until
# every gate left drives something. Registers, macros and the clock tree stay.
# Nets are queued by name and looked up again each time, since a net may be
# queued more than once (several endpoints leave the same net) and a handle of
# a destroyed net must never be used.
set removed {}
set queue [lsort -unique $released]
while {[llength $queue]} {
  set name [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]] || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      incr loads
    }
  }
  if {$loads} {
    continue
  }
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(SDF|DFF|ICG|TAP|FILL|DECAP)} [$master getName]]} {
    continue
  }
  set busy 0
  foreach iterm [$inst getITerms] {
    set other [$iterm getNet]
    if {[$iterm isOutputSignal] && $other ne "NULL" && [$other getName] ne $name} {
      if {[llength [$other getITerms]] > 1 || [llength [$other getBTerms]]} {
        set busy 1
      }
    }
  }
  if {$busy} {
    continue
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set input [$iterm getNet]
    if {[$iterm isInputSignal] && $input ne "NULL" && [$input getSigType] ni {POWER GROUND}} {
      lappend inputs [$input getName]
    }
  }
  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
  foreach input [lsort -unique $inputs] {
    if {$input ni $queue} {
      lappend queue $input
    }
  }
}
puts "eco: [llength $removed] dead gates swept"
set out [open $reports/eco_removed.txt w]
puts $out [join [lsort $removed] "\n"]
close $out
# PLACEMENT
# Only cells that the start database did not have may move: every start cell is
# locked while the new ones are legalized.
proc legalize {before} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  join_fences
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# SPREAD
# The patch puts each new cell at the mean place of what it connects. In the
# first routed trial that packed the new cells into two 10 um squares of the
# APB (93% and 75% of their area filled, against 56% around them), and the
# detailed router stalled there at about 1,600 violations. So before
# legalization each new cell whose 5 um bin is full moves to the centre of the
# nearest bin with room. A bin's room is 68% of its area in the core, less the
# start cells and macros in it; a bin that touches a receive fence has none.
proc spread {cells fill} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set size [expr {5 * $dbu}]
  set core [$block getCoreArea]
  set nx [expr {int(ceil(double([$core xMax]) / $size))}]
  set ny [expr {int(ceil(double([$core yMax]) / $size))}]
  set room [dict create]
  for {set i 0} {$i < $nx} {incr i} {
    for {set j 0} {$j < $ny} {incr j} {
      set w [expr {min(($i + 1) * $size, [$core xMax]) - max($i * $size, [$core xMin])}]
      set h [expr {min(($j + 1) * $size, [$core yMax]) - max($j * $size, [$core yMin])}]
      dict set room $i,$j [expr {$w > 0 && $h > 0 ? $fill * $w * $h : 0.0}]
    }
  }
  set moving [dict create]
  foreach inst $cells {
    dict set moving [$inst getName] 1
  }
  foreach inst [$block getInsts] {
    if {[dict exists $moving [$inst getName]] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    for {set i [expr {[$box xMin] / $size}]} {$i <= ([$box xMax] - 1) / $size && $i < $nx} {incr i} {
      for {set j [expr {[$box yMin] / $size}]} {$j <= ([$box yMax] - 1) / $size && $j < $ny} {incr j} {
        set w [expr {min(($i + 1) * $size, [$box xMax]) - max($i * $size, [$box xMin])}]
        set h [expr {min(($j + 1) * $size, [$box yMax]) - max($j * $size, [$box yMin])}]
        dict set room $i,$j [expr {[dict get $room $i,$j] - double($w) * $h}]
      }
    }
  }
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      for {set i [expr {[$box xMin] / $size}]} {$i <= [$box xMax] / $size && $i < $nx} {incr i} {
        for {set j [expr {[$box yMin] / $size}]} {$j <= [$box yMax] / $size && $j < $ny} {incr j} {
          dict set room $i,$j -1e30
        }
      }
    }
  }
  set moved 0
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $cells] {
    set box [$inst getBBox]
    set area [expr {double([$box getDX]) * [$box getDY]}]
    set ci [expr {min($nx - 1, max(0, ([$box xMin] + [$box xMax]) / 2 / $size))}]
    set cj [expr {min($ny - 1, max(0, ([$box yMin] + [$box yMax]) / 2 / $size))}]
    set found ""
    for {set d 0} {$d < $nx + $ny && $found eq ""} {incr d} {
      for {set dj [expr {-$d}]} {$dj <= $d && $found eq ""} {incr dj} {
        set di [expr {$d - abs($dj)}]
        foreach i [lsort -unique [list [expr {$ci - $di}] [expr {$ci + $di}]]] {
          set j [expr {$cj + $dj}]
          if {$i >= 0 && $i < $nx && $j >= 0 && $j < $ny && [dict get $room $i,$j] >= $area} {
            set found [list $i $j]
            break
          }
        }
      }
    }
    if {$found eq ""} {
      error "eco: no room for [$inst getName]"
    }
    lassign $found i j
    dict set room $i,$j [expr {[dict get $room $i,$j] - $area}]
    if {$i != $ci || $j != $cj} {
      $inst setLocation [expr {$i * $size + $size / 2 - [$box getDX] / 2}] [expr {$j * $size + $size / 2 - [$box getDY] / 2}]
      incr moved
    }
  }
  return $moved
}
puts "eco: new cells moved to a bin with room: [spread $added 0.68]"
legalize $before

# REPAIR OF THE NEW LOGIC
# Slew, capacitance, setup and hold of what the change added, on placement
# estimates (repair_design builds its nets from global routes otherwise, which
# a routed database read back lacks: RSZ-0074 in release 1.0's ECO stage).
# Every net whose pins did not change is set dont-touch, and so is every start
# cell but the loads of changed nets, so the repairs can only size the new cells
# and buffer the new or changed nets. A start cell that loads a changed net must
# stay free, since the resizer cannot put a buffer ahead of a dont-touch load
# (RSZ-3006); where it resized one, the start master is put back below unless
# the change is only of threshold voltage (same layout, same wires).
# The scan enable is left free meanwhile, so that the new scan hops are timed
# for hold as well.
set pins_now [connections $block]
set guarded_insts {}
set guarded_nets {}
set free_insts {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [dict get $pins_now $name]} {
    if {![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend guarded_nets $net
    }
  } else {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        dict set free_insts [[$iterm getInst] getName] 1
      }
    }
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && ![dict exists $free_insts $name] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend guarded_insts $inst
  }
}
set new_ends {}
foreach item $endpoints {
  lappend new_ends [get_pins $item]
}
foreach flop $scan_order {
  lappend new_ends [get_pins "[$flop getName]/SI"]
}
lappend new_ends [get_pins "[$scan_before getName]/SI"]
proc ends_slack {ends side} {
  set worst 1e9
  foreach pin $ends {
    set slack [get_property $pin [expr {$side eq "max" ? "slack_max" : "slack_min"}]]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
puts [format "eco: new logic before repair: setup %.1f ps, hold %.1f ps" [ends_slack $new_ends max] [ends_slack $new_ends min]]
report_checks -path_delay max -corner slow -to $new_ends -format full_clock_expanded -fields {slew cap fanout} \
  > $reports/eco_new_logic_placed.txt
repair_design -slew_margin 10 -cap_margin 10
if {[ends_slack $new_ends max] < 10} {
  repair_timing -setup -setup_margin 10 -skip_pin_swap
}
if {[ends_slack $new_ends min] < 15} {
  repair_timing -hold -hold_margin 15 -max_buffer_percent 5
}
puts [format "eco: new logic after repair: setup %.1f ps, hold %.1f ps" [ends_slack $new_ends max] [ends_slack $new_ends min]]
set_case_analysis 0 [get_ports scan_en]
proc footprint {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {}
}
set resized 0
set vt_swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    continue
  }
  set start [lindex [dict get $before $name] 0]
  set master [[$inst getMaster] getName]
  if {$master eq $start} {
    continue
  }
  if {[footprint $master] eq [footprint $start]} {
    incr vt_swapped
  } else {
    $inst swapMaster [$db findMaster $start]
    $inst setDoNotTouch 1
    lappend guarded_insts $inst
    incr resized
  }
}
puts "eco: start cells given another threshold voltage by repair: $vt_swapped; resized and put back: $resized"
puts [format "eco: new logic with the start sizes back: setup %.1f ps, hold %.1f ps" [ends_slack $new_ends max] [ends_slack $new_ends min]]
# Those cells are now dont-touch too, and setup is repaired once more without them.
if {$resized && [ends_slack $new_ends max] < 10} {
  unset_case_analysis [get_ports scan_en]
  repair_timing -setup -setup_margin 10 -skip_pin_swap
  set_case_analysis 0 [get_ports scan_en]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [footprint [[$inst getMaster] getName]] ne [footprint [lindex [dict get $before $name] 0]]} {
      error "eco: start cell $name was resized by the second setup repair"
    }
  }
  puts [format "eco: new logic after the second setup repair: setup %.1f ps, hold %.1f ps" [ends_slack $new_ends max] [ends_slack $new_ends min]]
}
foreach inst $guarded_insts {
  $inst setDoNotTouch 0
}
foreach net $guarded_nets {
  $net setDoNotTouch 0
}
set repairs {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] && $inst ni $added} {
    lappend repairs [$inst getName]
  }
}
puts "eco: [llength $repairs] cells added by repair"
legalize $before
global_connect
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lrange [dict get $before $name] 1 2] ne [list [$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
puts "eco: start cells moved by legalization: $moved"
set out [open $reports/eco_added.txt w]
puts $out [join [lsort [concat [lmap inst $added {$inst getName}] $repairs]] "\n"]
close $out

# The patched and placed database, before any wire changes, for trials of the
# route on its own.
write_db $build/5_3_eco_placed.odb

# REROUTE
set touched {}
set pins_after [connections $block]
dict for {name pins} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set touched $name 1
  }
}
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# The detailed router can stop with DRT-1231 on a pin whose net kept its
# wire, far from any edit. Such a net loses its wire too, and the route
# starts again.
proc route_once {round} {
  upvar touched touched
  set block [ord::get_db_block]
  set reports $::env(FLOW_BUILD)/reports
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $log]
    if {![llength $pins] || $attempt == 4} {
      error $message
    }
    foreach {line pin} $pins {
      set net [[[$block findInst [file dirname $pin]] findITerm [file tail $pin]] getNet]
      puts "eco: round $round, attempt $attempt releases [$net getName]"
      dict set touched [$net getName] 1
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  file copy -force $reports/eco_drc.rpt $reports/eco_drc_round$round.rpt
  set markers [read [open $reports/eco_drc.rpt]]
  return $markers
}

# ROUNDS
# The router keeps the wires of nets that it was not given, and in the first
# routed trials it stalled (iterations of no time at all, 1,174 violations for
# 60 of them) on markers between the new wires and kept ones. So after each
# route every signal net that a marker names loses its wire as well and is
# routed again, for at most four rounds.
for {set round 1} {1} {incr round} {
  set markers [route_once $round]
  set violations [regexp -all -line {^violation type} $markers]
  set named {}
  foreach {line sources} [regexp -all -inline -line {srcs: (.*)$} $markers] {
    foreach source [regexp -all -inline {\S+} $sources] {
      if {[regexp {^net:(.+)$} $source - name] && $name ni {VDD VSS}} {
        dict set named $name 1
      }
    }
  }
  set kept 0
  foreach name [dict keys $named] {
    if {![dict exists $touched $name] && ![dict exists $touched [string map {\\ ""} $name]]} {
      incr kept
    }
  }
  puts "eco: round $round ended with $violations router violations, naming [dict size $named] nets, $kept of them kept until now"
  if {$violations == 0 || $round == 4} {
    break
  }
  global_route -start_incremental
  foreach name [dict keys $named] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ ""} $name]]
    }
    if {$net eq "NULL"} {
      error "eco: marker names net $name, which is not in the database"
    }
    dict set touched [$net getName] 1
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
}

# OPENS AND VIOLATIONS
# Only nets without wires stop the stage. The router's own count can hold
# markers on shapes that it never writes to the database: 12 of them, all
# between a rerouted net and kept wires, stayed after 60 iterations of a
# one-buffer ECO whose database then passed signoff's routing check.
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
set violations 0
if {[file exists $reports/eco_drc.rpt]} {
  set violations [regexp -all -line {^violation type} [read [open $reports/eco_drc.rpt]]]
}
set wires_after [wire_signatures $block]
set changed {}
dict for {name data} $wires_before {
  if {![dict exists $touched $name] && (![dict exists $wires_after $name] || [dict get $wires_after $name] ne $data)} {
    lappend changed $name
  }
}
set summary [open $reports/eco_route.txt w]
puts $summary "nets routed again [dict size $touched]"
puts $summary "other nets whose wires changed [llength $changed] [lrange $changed 0 9]"
puts $summary "router violations $violations"
puts $summary "unrouted nets $unrouted"
close $summary
puts [read [open $reports/eco_route.txt]]
if {$unrouted} {
  error "eco: $unrouted nets have no wires"
}

write_db $build/5_3_eco.odb
if {$violations} {
  error "eco: the router ended with $violations violations"
}

# RESULT
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
write_spef $build/5_3_eco.spef
read_spef -corner slow $build/5_3_eco.spef
read_spef -corner fast $build/5_3_eco.spef
set failing [failures]
set out [open $reports/eco_region_pass.txt a]
puts $out "cells added [expr {[llength $added] + [llength $repairs]}] ([llength $repairs] by repair), removed [llength $removed], start cells moved $moved, nets routed again [dict size $touched]"
puts $out "after: [expr {[llength $failing] ? [join $failing {, }] : {nothing fails}}]"
close $out
# Worst paths into the endpoints that the change touched: moved endpoint pins and the new registers.
set ends {}
foreach item $endpoints {
  lappend ends [get_pins $item]
}
report_checks -path_delay max -corner slow -to $ends -group_path_count 5 -format full_clock_expanded > $reports/eco_new_logic_setup.txt
report_checks -path_delay min -corner fast -to $ends -group_path_count 5 -format full_clock_expanded > $reports/eco_new_logic_hold.txt
sta::with_output_to_variable slews {
  report_check_types -max_slew -max_capacitance -violators
}
set out [open $reports/eco_slew.txt w]
puts $out $slews
close $out
puts [read [open $reports/eco_region_pass.txt]]
