set ::flow_input 3_2_stitch.odb
set flow_dir [file dirname [info script]]
source $flow_dir/libraries.tcl
source $flow_dir/fences.tcl
read_sdc $::env(FLOW_SDC)

# The functional constraints hold the scan ports at 0. Repair runs with them free,
# so that the scan enable tree and the shift paths are buffered too.
set scan_ports [get_ports {scan_en scan_in*}]
unset_case_analysis $scan_ports

# REPAIR
estimate_parasitics -placement
buffer_ports
repair_design
join_fences

# LEGALIZATION
detailed_placement
estimate_parasitics -placement

# CI's lean placement skips setup repair, which after a placement without timing
# drive runs far beyond CI's time. Legalization and design repair stay.
set lean [expr {[info exists ::env(FLOW_LEAN)] && [string is true -strict $::env(FLOW_LEAN)]}]
if {!$lean} {
  repair_timing -setup -setup_margin 0
}
repair_design
join_fences
detailed_placement
global_connect
check_placement -verbose

write_db $::env(FLOW_BUILD)/3_place.odb
write_def $::env(FLOW_BUILD)/3_place.def

# REPORTS
set_case_analysis 0 $scan_ports
estimate_parasitics -placement
set reports $::env(FLOW_BUILD)/reports
source $flow_dir/timing_report.tcl

# PICTURE
set fences {}
foreach region [[ord::get_db_block] getRegions] {
  foreach box [$region getBoundaries] {
    lappend fences [join [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / 1000.0}}]]
  }
}
exec klayout -zz -r $flow_dir/picture.py -rd def_file=$::env(FLOW_BUILD)/3_place.def \
  -rd lefs=[join [concat $TECH_LEF $SC_LEF $ADDITIONAL_LEFS]] -rd lyt=$PLATFORM_DIR/KLayout/asap7.lyt \
  -rd lyp=$PLATFORM_DIR/KLayout/asap7.lyp -rd png=$reports/place.png -rd width=3000 -rd height=700 -rd fences=[join $fences {;}] >@ stdout 2>@ stderr
