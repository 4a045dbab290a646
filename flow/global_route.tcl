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
read_db $::env(FLOW_BUILD)/4_cts.odb
foreach pattern $DONT_USE_CELLS {
  if {$pattern ne "SDF*"} {
    set_dont_use [get_lib_cells $pattern]
  }
}

source $PLATFORM_DIR/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-01

source $flow_dir/fences.tcl
source $flow_dir/reports.tcl
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set scan_ports [get_ports {scan_en scan_in*}]
unset_case_analysis $scan_ports

set block [ord::get_db_block]
set reports $::env(FLOW_BUILD)/reports

# TEST ENABLE NETS
# A scan_en net of 57 clock gate test enables, 55 um across, passed this
# stage's slew repair and read 330 ps at its far pins once extracted, against
# the 320 ps limit. Splitting every net at 32 loads instead buffered 843 nets and
# left setup 24 ps short after routing. So each net that reaches more than 32
# clock gate test enables has the half of its loads furthest from its driver
# moved behind a new buffer at their centre, before the nets are routed. Both
# halves are split again until none reaches more than 32: a single split of a
# net of 189 left a half of 95 that read 343 ps once routed. Within the
# incremental route below, insert_buffer stopped on signal 8.
set test_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm SE] getNet]
    if {$net ne "NULL"} {
      dict set test_nets [$net getName] $net
    }
  }
}
set split_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
set splits 0
set pending [dict values $test_nets]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set name [$net getName]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] <= 32} {
    continue
  }
  lassign [$driver getAvgXY] - dx dy
  set ranked [lsort -integer -index 0 [lmap iterm $loads {
    lassign [$iterm getAvgXY] - x y
    list [expr {abs($x - $dx) + abs($y - $dy)}] $iterm $x $y
  }]]
  set far [lrange $ranked [expr {[llength $ranked] / 2}] end]
  incr splits
  set buffer [odb::dbInst_create $block $split_master test_enable_split$splits]
  set split_net [odb::dbNet_create $block test_enable_net$splits]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $split_net
  set x_sum 0
  set y_sum 0
  foreach item $far {
    lassign $item - iterm x y
    $iterm disconnect
    $iterm connect $split_net
    incr x_sum $x
    incr y_sum $y
  }
  $buffer setLocation [expr {$x_sum / [llength $far]}] [expr {$y_sum / [llength $far]}]
  $buffer setPlacementStatus PLACED
  puts [format "grt: %s split, %d of %d test enables behind test_enable_split%d" $name [llength $far] \
    [llength $loads] $splits]
  lappend pending $net $split_net
}
if {$splits} {
  global_connect
  join_fences
  detailed_placement
  check_placement -verbose
}

# LAYERS
# M8 and M9 carry only the grid. The clock trees were built for M5 and M6.
# With the platform's 25% reserve on every layer, the channels at the SRAM pin
# edges overflowed on M4 and M6. With 15% on every layer, 795 of the 885
# overflowing edges were on M6, which is the only free horizontal layer over the
# SRAMs, while M7 was 4% used. M5 to M7 keep no reserve. M2 keeps a larger one
# for pin access.
set_routing_layers -signal M2-M7 -clock M5-M6
set_global_routing_layer_adjustment M2-M4 0.15
set_global_routing_layer_adjustment M5-M7 0.0
set_global_routing_layer_adjustment M2 0.4

# ROUTE
# Routing stops here with overflow, after the congestion map is written.
pin_access
set congestion $reports/grt_congestion.rpt
if {[catch {global_route -congestion_iterations 100 -congestion_report_file $congestion -verbose} message]} {
  puts "global_route: $message"
  save_image -width 3000 -display_option {"Heat Maps/Routing Congestion" true} $reports/grt_congestion.png
  write_db $::env(FLOW_BUILD)/5_1_grt-failed.odb
  exit 1
}

# INCREMENTAL REPAIR
# Repair with global-route parasitics, then legalize and route the changed nets again.
# On the first routed layout the extracted slews were up to 48% above these
# estimates and setup lost 52 ps, and a repair after detailed routing costs an
# incremental route, so slew, capacitance and setup are repaired here with
# margins.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# The scan port constraints count from the mean arrivals, so they are set once
# the wires are estimated.
source $flow_dir/scan_inputs.tcl
timing_summary $reports/grt_timing_before_repair.txt

global_route -start_incremental

repair_design -slew_margin 30 -cap_margin 30
repair_timing -setup -setup_margin 30 -repair_tns 100
repair_timing -hold -hold_margin 10 -max_buffer_percent 30
join_fences
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/grt_congestion_repair.rpt

# ANTENNAS
# The ASAP7 technology LEF has no antenna rules, so check_antennas has nothing
# to find and no diodes are inserted. It runs so that a rule would be seen.
check_antennas -report_file $reports/grt_antennas.txt

estimate_parasitics -global_routing
write_guides $::env(FLOW_BUILD)/5_1_grt.guide
write_db $::env(FLOW_BUILD)/5_1_grt.odb

# REPORTS
clock_report $reports/grt_clocks.txt
timing_summary $reports/grt_timing.txt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $reports/grt_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $reports/grt_paths.txt
