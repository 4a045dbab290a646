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
read_db $::env(FLOW_BUILD)/5_2_route.odb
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

source $flow_dir/fences.tcl
set block [ord::get_db_block]
set build $::env(FLOW_BUILD)
set reports $build/reports

# PARASITICS
# The route stage's extraction of these same wires is read. Extraction rewrites
# every wire in the session and drops the detailed router's patches, so it runs
# here only after the database is written. On the third routed layout it
# changed all 85,809 wires and removed the patches of 56,626 nets, and the
# detailed router then counted 1.3 million violations on wires that no edit
# had touched.
read_spef -corner slow $build/5_2_route.spef
read_spef -corner fast $build/5_2_route.spef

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

file delete -force $reports/eco_drc.rpt $reports/eco_route.txt
set failing [failures]
set out [open $reports/eco.txt w]
puts $out "before: [expr {[llength $failing] ? [join $failing {, }] : {nothing fails}}]"
close $out

# REQUESTED EDITS
# ECO_RESIZE holds pairs of instance and master. ECO_BUFFER holds nets, whose
# driver gets a buffer, or load pins, which get one buffer ahead of them.
set resizes [expr {[info exists ::env(ECO_RESIZE)] ? $::env(ECO_RESIZE) : {}}]
set buffers [expr {[info exists ::env(ECO_BUFFER)] ? $::env(ECO_BUFFER) : {}}]
if {![llength $failing] && ![llength $resizes] && ![llength $buffers]} {
  puts "eco: nothing to fix"
  write_db $build/5_3_eco.odb
  exit
}

# EDITS
# Threshold voltage swaps come first, because ASAP7's L, R and SL cells of one
# function and size share their layout, so a swap needs no new placement. The
# global router's incremental mode still drops the wires of every net on a
# swapped cell (19 nets for 4 swaps on release 1.1's second layout), so those
# nets are routed again below like any other that lost its wire. Cells are
# resized or added only for what the swaps leave failing, and for the
# requested edits.
# The swaps drop the extracted parasitics of the nets that they touch, so the
# unchanged wires are read again afterwards.
set db [ord::get_db]
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins_before [connections $block]
set wires_before [wire_signatures $block]

# A cell swap marks its nets for the global router, which crashes (signal 11)
# unless its incremental mode is open.
global_route -start_incremental
if {[llength $failing]} {
  repair_timing -setup -sequence vt_swap -setup_margin 5
}

# HOLD
# A hold miss left after routing is mended in the same way: cells on its data
# path move to a slower threshold voltage (SL to L, L to R) where their setup
# slack at the slow corner is at least 40 ps. The wires are read again after
# each round, because a swap leaves its nets without parasitics.
set slower {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R}
read_spef -corner slow $build/5_2_route.spef
read_spef -corner fast $build/5_2_route.spef
for {set round 1} {$round <= 6} {incr round} {
  set ends [find_timing_paths -path_delay min -corner fast -slack_max 0 -group_path_count 500 -endpoint_path_count 1]
  if {![llength $ends]} {
    break
  }
  # The paths are read out before any slack is asked for, since a new timing
  # query frees them.
  set pins {}
  foreach end $ends {
    foreach pin [[$end path] pins] {
      if {[string match */CLK [get_full_name $pin]]} {
        break
      }
      lappend pins $pin
    }
  }
  set chosen {}
  foreach pin $pins {
    if {[get_property $pin direction] ne "output" || [get_property $pin slack_max] < 40} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set master [[$inst getMaster] getName]
    foreach {from to} $slower {
      if {[string match *$from $master]} {
        set target [$db findMaster [string range $master 0 end-[string length $from]]$to]
        if {$target ne "NULL"} {
          dict set chosen [$inst getName] [list $inst $target]
        }
        break
      }
    }
  }
  if {![dict size $chosen]} {
    break
  }
  dict for {name item} $chosen {
    [lindex $item 0] swapMaster [lindex $item 1]
  }
  read_spef -corner slow $build/5_2_route.spef
  read_spef -corner fast $build/5_2_route.spef
  puts "eco: hold round $round, [llength $ends] endpoints, [dict size $chosen] cells to a slower threshold voltage"
}

# SLEW
# A pin over its slew limit gets the driver of its net moved to a faster
# threshold voltage (R to L, L to SL), whose stronger output takes the slew
# down. On the second routed layout 22 clock gate test enables on the scan_en
# tree were at most 7.1 ps over the 320 ps limit at FF.
set faster {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL}
for {set round 1} {$round <= 3} {incr round} {
  sta::with_output_to_variable report {
    report_check_types -max_slew -violators
  }
  set chosen {}
  set pins 0
  foreach line [split $report "\n"] {
    if {![regexp {^\s*(\S+)\s.*VIOLATED} $line - name]} {
      continue
    }
    incr pins
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      set master [[$inst getMaster] getName]
      foreach {from to} $faster {
        if {[string match *$from $master]} {
          set target [$db findMaster [string range $master 0 end-[string length $from]]$to]
          if {$target ne "NULL"} {
            dict set chosen [$inst getName] [list $inst $target]
          }
          break
        }
      }
    }
  }
  if {![dict size $chosen]} {
    break
  }
  dict for {name item} $chosen {
    [lindex $item 0] swapMaster [lindex $item 1]
  }
  read_spef -corner slow $build/5_2_route.spef
  read_spef -corner fast $build/5_2_route.spef
  puts "eco: slew round $round, $pins pins over the limit, [dict size $chosen] drivers to a faster threshold voltage"
}

# LOAD SPLIT
# A net whose pins stay over the slew limit at its fastest driver has the half
# of its loads furthest from the driver moved behind a new buffer of their own.
# repair_design cannot do it here: it builds the parasitics of the nets that it
# changes from global routes, which a routed database read back lacks, and on
# the fourth layout it stopped with RSZ-0074. The 57 clock gate test enables of
# one scan_en net, 55 um across, were still 10 ps over after the swaps.
sta::with_output_to_variable report {
  report_check_types -max_slew -violators
}
set slow_nets {}
foreach line [split $report "\n"] {
  if {[regexp {^\s*(\S+)\s.*VIOLATED} $line - name] && [llength [set pin [get_pins -quiet $name]]]} {
    dict set slow_nets [get_full_name [get_nets -of_objects $pin]] 1
  }
}
set splits 0
foreach name [dict keys $slow_nets] {
  set net [$block findNet [string map {\\ ""} $name]]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] < 2} {
    continue
  }
  lassign [$driver getAvgXY] - dx dy
  set ranked [lsort -integer -index 0 [lmap iterm $loads {
    lassign [$iterm getAvgXY] - x y
    list [expr {abs($x - $dx) + abs($y - $dy)}] $iterm
  }]]
  set far [lrange $ranked [expr {[llength $ranked] / 2}] end]
  set pins [lmap item $far {
    set iterm [lindex $item 1]
    get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }]
  incr splits
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_SL -buffer_name eco_split$splits -net_name eco_split_net$splits \
    -load_pins $pins
  puts "eco: $name split, [llength $far] of [llength $loads] loads behind eco_split$splits"
}

# SETUP AND HOLD
# A setup or hold miss that the swaps leave is repaired on placement estimates,
# for the reason above. Nets that these repairs create have no parasitics until
# the result is extracted.
set remaining [failures]
if {[lsearch -glob $remaining "* setup *"] >= 0 || [lsearch -glob $remaining "* hold *"] >= 0} {
  estimate_parasitics -placement
  if {[lsearch -glob $remaining "* setup *"] >= 0} {
    repair_timing -setup -setup_margin 5
  }
  if {[lsearch -glob $remaining "* hold *"] >= 0} {
    repair_timing -hold -hold_margin 5 -max_buffer_percent 1
  }
}

foreach {name master} $resizes {
  replace_cell $name $master
}
set count 0
foreach target $buffers {
  incr count
  set options [list -buffer_cell BUFx2_ASAP7_75t_R -buffer_name eco_buffer$count -net_name eco_net$count]
  if {[llength [get_pins -quiet $target]]} {
    insert_buffer {*}$options -load_pins [get_pins $target]
  } else {
    insert_buffer {*}$options -net [get_nets $target]
  }
}

# WHAT CHANGED
proc footprint {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {}
}
set swaps 0
set resized 0
set added 0
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $before $name]} {
    incr added
    lappend moved $inst
    continue
  }
  set old [lindex [dict get $before $name] 0]
  if {[footprint $master] ne [footprint $old]} {
    incr resized
    lappend moved $inst
  } elseif {$master ne $old} {
    incr swaps
  }
}
set removed [expr {[dict size $before] + $added - [llength [$block getInsts]]}]
set edits "$swaps threshold voltage swaps, $resized resized, $added added, $removed removed"
puts "eco: $edits"

# WIRES LOST IN THE EDITS
# Every net that had a wire before the edits and has none now.
set lost {}
dict for {name data} $wires_before {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] eq "NULL"} {
    lappend lost $name
  }
}
puts "eco: [llength $lost] nets lost their wires in the edits"

# SWAPS ALONE
# When the edits are threshold voltage swaps and nothing else, no wire needs to
# change. flow/eco_swaps.tcl then applies the same swaps to the routed database
# in a session of its own and writes 5_3_eco.odb, and stops unless every wire
# is exactly as routed. Nothing is routed again. On release 1.1's second layout
# the reroute of the 19 nets that four swaps had lost stopped three times on
# DRT-1231 at test enables far from any swap, and each retry added violations
# (147 in the third).
set apart [expr {$swaps && !$resized && !$added && !$removed}]
if {$apart} {
  set list [open $build/eco_swaps.txt w]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[lindex [dict get $before $name] 0] ne $master} {
      puts $list [list $name $master]
    }
  }
  close $list
  set ::env(ECO_SWAPS) $build/eco_swaps.txt
  set ::env(ECO_OUT) $build/5_3_eco.odb
  exec openroad -no_init -no_splash -threads 1 -exit $flow_dir/eco_swaps.tcl >@ stdout 2>@ stderr
  set lost {}
}

# PLACEMENT
# Cells that kept their footprint are locked, so that the detailed placer
# moves only new and resized cells.
set touched {}
if {$resized || $added || $removed} {
  set locked {}
  foreach inst [$block getInsts] {
    if {$inst ni $moved && [$inst getPlacementStatus] eq "PLACED"} {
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
  global_connect
}

# REROUTE
# The nets whose pins changed, whose cells were added, resized or moved, or
# that lost their wires in the edits, are routed again. Every other net keeps
# its wire, and the detailed router reads it as initial routing, which its
# first passes leave alone.
if {!$apart && ($resized || $added || $removed || [llength $lost])} {
  foreach name $lost {
    dict set touched $name 1
  }
  set pins_after [connections $block]
  dict for {name pins} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      dict set touched $name 1
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {$inst ni $moved && [lrange [dict get $before $name] 1 2] eq [list [$inst getLocation] [$inst getOrient]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
      }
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
      puts "eco: attempt $attempt releases [$net getName]"
      dict set touched [$net getName] 1
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}

# OPENS AND VIOLATIONS
# Checked after every run of the stage, whatever it edited. Only nets without
# wires stop the stage. The router's own count can hold markers on shapes that
# it never writes to the database: 12 of them, all between a rerouted net and
# kept wires, stayed after 60 iterations of a one-buffer ECO whose database
# then passed signoff's routing check. Swaps alone were checked in their own
# session.
if {!$apart} {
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
}

# RESULT
# New wires are extracted only once the database is written, because
# extraction rewrites every wire and drops the router's patches.
set spef $build/5_2_route.spef
if {[dict size $touched]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
  set spef $build/5_3_eco.spef
  write_spef $spef
}
read_spef -corner slow $spef
read_spef -corner fast $spef
set failing [failures]
set out [open $reports/eco.txt a]
puts $out "after $edits: [expr {[llength $failing] ? [join $failing {, }] : {nothing fails}}]"
close $out
puts [read [open $reports/eco.txt]]
