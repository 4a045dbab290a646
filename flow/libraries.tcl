source $::env(FLOW_BUILD)/platform.tcl
source $PLATFORM_DIR/liberty_suppressions.tcl

# SLOW CORNER
foreach lib $LIB_FILES {
  read_liberty $lib
}

# DATABASE AND PARASITIC ESTIMATES
# M8 and M9 have no resistance in the platform, which stops the grid analysis (PSM-0021).
if {[info exists ::flow_input]} {
  read_db $::env(FLOW_BUILD)/$::flow_input
  source $PLATFORM_DIR/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-01
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-01
  set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock M4-$MAX_ROUTING_LAYER

  # Synthesis keeps off these cells. Repair may still size the scan flops.
  foreach pattern $DONT_USE_CELLS {
    if {$pattern ne "SDF*"} {
      set_dont_use [get_lib_cells $pattern]
    }
  }
}
