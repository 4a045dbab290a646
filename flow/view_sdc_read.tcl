source $::env(FLOW_BUILD)/platform.tcl
source $PLATFORM_DIR/liberty_suppressions.tcl

foreach lib $LIB_FILES {
  read_liberty $lib
}
read_db $::env(FLOW_BUILD)/6_final.odb
set views $::env(VIEW_DIR)
read_spef $views/pawnee_ras_slow.spef

# Stop on any warning while the view is read, such as a name that matches nothing on the routed netlist
set sdc $views/pawnee_ras_$::env(VIEW_MODE).sdc
utl::teeStringBegin
read_sdc $sdc
set said [utl::teeStringEnd]
set warnings [regexp -all -inline -line {^.*\[(?:WARNING|ERROR) [^\]]*\].*$} $said]
if {[llength $warnings] > 0} {
  error "reading $sdc gave [llength $warnings] warnings, the first: [lindex $warnings 0]"
}

report_worst_slack -max
report_worst_slack -min
puts "read $sdc with no warning"
