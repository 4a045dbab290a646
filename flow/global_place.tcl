set ::flow_input 2_3_scan.odb
set flow_dir [file dirname [info script]]
source $flow_dir/libraries.tcl
source $flow_dir/fences.tcl
read_sdc $::env(FLOW_SDC)

# PLACEMENT
# CI's own placement (make ci-place) sets FLOW_LEAN and places without timing
# drive, which takes about 90 s instead of over 1,000 s. Its placement differs
# from the real flow's, and no slack is judged on it.
set lean [expr {[info exists ::env(FLOW_LEAN)] && [string is true -strict $::env(FLOW_LEAN)]}]
if {$lean} {
  global_placement -routability_driven -density 0.60
} else {
  global_placement -timing_driven -routability_driven -density 0.60
}

# TIE CELLS
# Synthesis leaves one tie cell of each kind for the whole block, and its net
# would span the die. Each load gets its own, placed beside it.
repair_tie_fanout -separation 0 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 0 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]
join_fences

write_db $::env(FLOW_BUILD)/3_1_gpl.odb
