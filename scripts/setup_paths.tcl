# Worst functional setup paths at the slow corner on a routed database, each put in one class: SRAM (launched or
# captured at a macro), port, crossing the strip (launch and capture more than a quarter of the strip apart) or local.
# Run from the repository root:
#   PATHS_DB=build/flow/6_final.odb PATHS_SPEF=build/signoff/full/parasitics/SS.spef \
#     openroad -no_init -no_splash -exit scripts/setup_paths.tcl
source build/flow/platform.tcl
source $PLATFORM_DIR/liberty_suppressions.tcl
suppress_message STA 1140
foreach lib $LIB_FILES {
  read_liberty $lib
}
read_db $::env(PATHS_DB)
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
source constraints/func.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set quarter [expr {[[$block getDieArea] dx] / 4.0 / $dbu}]
set count [expr {[info exists ::env(PATHS_COUNT)] ? $::env(PATHS_COUNT) : 20}]

# place returns {x y is_macro is_port} of a path's start or end pin, in um.
proc place {pin} {
  upvar block block dbu dbu
  if {[get_property $pin is_port]} {
    set bterm [$block findBTerm [string map {\\ ""} [get_full_name $pin]]]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}] 0 1]
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  lassign [$inst getLocation] x y
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [[$inst getMaster] isBlock] 0]
}

set ends [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
set rows {}
foreach end $ends {
  set start_pin [get_property $end startpoint]
  set end_pin [get_property $end endpoint]
  lassign [place $start_pin] x1 y1 macro1 port1
  lassign [place $end_pin] x2 y2 macro2 port2
  set distance [expr {abs($x2 - $x1)}]
  if {$macro1 || $macro2} {
    set class SRAM
  } elseif {$port1 || $port2} {
    set class port
  } elseif {abs($x2 - $x1) > $quarter} {
    set class crossing
  } else {
    set class local
  }
  lappend rows [list [get_property $end slack] $class $distance [get_full_name $start_pin] \
    [get_full_name $end_pin]]
}
set rows [lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]]

puts [format "%9s  %-8s  %8s  %s" "slack ps" class "dx um" "startpoint -> endpoint"]
set classes {}
foreach row $rows {
  lassign $row slack class distance start end
  puts [format "%9.1f  %-8s  %8.1f  %s -> %s" $slack $class $distance $start $end]
  dict incr classes $class
}
puts "classes: $classes (a quarter of the strip is [format %.1f $quarter] um)"
