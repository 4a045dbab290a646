set ::flow_input 2_3_scan.odb
set flow_dir [file dirname [info script]]
source $flow_dir/libraries.tcl
source $flow_dir/fences.tcl
read_sdc $::env(FLOW_SDC)

# PLACEMENT
global_placement -timing_driven -routability_driven -density 0.60
join_fences

write_db $::env(FLOW_BUILD)/3_1_gpl.odb
