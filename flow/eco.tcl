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

set block [ord::get_db_block]
set build $::env(FLOW_BUILD)
set reports $build/reports

# PARASITICS
# The route stage's extraction of these same wires is read. Extracting here
# would drop the detailed router's patches from the database that this stage
# writes, and the GDS streamed from it then missed M2 patches and opened four
# nets (signoff lvs).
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

set failing [failures]
set out [open $reports/eco.txt w]
puts $out "before: [expr {[llength $failing] ? [join $failing {, }] : {nothing fails}}]"
close $out
if {![llength $failing]} {
  puts "eco: nothing to fix"
  write_db $build/5_3_eco.odb
  exit
}

# EDITS
# The detailed router could not take an incremental ECO on this block. On the
# first routed layout its first pass dropped the wires of about 14,000 nets
# that no edit had touched, and it then stopped on signal 11. So this round
# changes no wire and no place: it only swaps cells on failing setup paths to a
# faster threshold voltage, whose layout, pins and obstructions are the same.
# Slew, capacitance and hold are repaired before detailed routing, with margins;
# what is left of hold and slew is mended by swaps below.
# The swaps drop the extracted parasitics of the nets that they touch, so the
# unchanged wires are read again afterwards.
set db [ord::get_db]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
# A cell swap marks its nets for the global router, which crashes (signal 11)
# unless its incremental mode is open. The mode is never closed, so nothing is
# routed again.
global_route -start_incremental
repair_timing -setup -sequence vt_swap -setup_margin 5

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

set swaps 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $before $name]} {
    error "eco: $name was added, but this round changes no wire"
  }
  set old [dict get $before $name]
  if {$master ne $old} {
    if {[regsub {_ASAP7_75t_(L|R|SL)$} $master {}] ne [regsub {_ASAP7_75t_(L|R|SL)$} $old {}]} {
      error "eco: $name changed from $old to $master, which is not a threshold voltage swap"
    }
    incr swaps
  }
}
if {[dict size $before] != [llength [$block getInsts]]} {
  error "eco: cells were removed, but this round changes no wire"
}
puts "eco: $swaps cells swapped to another threshold voltage"
write_db $build/5_3_eco.odb

# RESULT
read_spef -corner slow $build/5_2_route.spef
read_spef -corner fast $build/5_2_route.spef
set failing [failures]
set out [open $reports/eco.txt a]
puts $out "after $swaps threshold voltage swaps: [expr {[llength $failing] ? [join $failing {, }] : {nothing fails}}]"
close $out
puts [read [open $reports/eco.txt]]
