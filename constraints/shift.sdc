source /opt/signoff/sdc.tcl

# CLOCKS
# The tester drives one scan clock into all six clock pins, so it is one clock with six sources.
set clock_ports [get_ports {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 apb_clk}]
create_clock -name scan_clk -period 5000 $clock_ports
set_clock_uncertainty -setup 150 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have typical views only, so their delays take 10% each way.
set sram_cells [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# MODE
# Shift mode: every flop takes its scan input, and every reset is held released so that nothing clears a chain.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports {core_rst_n por_n apb_rst_n rx_rst_n*}]

# PORTS
set scan [at_mean_arrival scan_clk]
set inputs [get_ports {rx?_* cmd_ready hw_req_* apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot* scan_in*}]
set_input_delay {*}$scan -max 2000 $inputs
set_input_delay {*}$scan -min 0 $inputs
set_output_delay {*}$scan -max 2000 [all_outputs]
set_output_delay {*}$scan -min 0 [all_outputs]

# FUNCTIONAL CROSSINGS
# The six clocks are one here, so these are exceptions inside one clock. Each ends on the D pin of a scan flop whose
# SE is buffered from scan_en, and with scan_en = 1 the SDFH cell takes SI alone, so no D input is captured while the
# chains shift and these paths carry nothing. The scan check (make check-scan) resolves every exception below and
# fails on any endpoint that is not such a flop on a traced chain. The six trees are balanced apart, so these paths
# keep the functional mode's 700 ps bound and have no hold check. Every shift path into SI and every path to a scan
# output keeps its setup and hold checks.
proc data_pins {cells} {
    return [get_pins -of_objects $cells -filter "name == D"]
}

foreach lane {0 1 2 3} {
    set rx u_rx$lane

    # Gray write and read pointers
    set_max_delay 700 -ignore_clock_latency -from [get_cells $rx/wr_gray*] -to [data_pins [get_cells $rx/g_wr_sync*stage1*]]
    set_false_path -hold -from [get_cells $rx/wr_gray*] -to [data_pins [get_cells $rx/g_wr_sync*stage1*]]
    set_max_delay 700 -ignore_clock_latency -from [get_cells $rx/rd_gray*] -to [data_pins [get_cells $rx/g_rd_sync*stage1*]]
    set_false_path -hold -from [get_cells $rx/rd_gray*] -to [data_pins [get_cells $rx/g_rd_sync*stage1*]]

    # Receive status, flush and reset state synchronizers
    set status_capture [data_pins [get_cells [list $rx/u_clear_sync*stage1* $rx/u_dropping_sync*stage1* \
        $rx/u_overflow_sync*stage1* $rx/u_flush_sync*stage1* $rx/u_core_seen*stage1* $rx/u_rx_seen*stage1*]]]
    set_max_delay 700 -ignore_clock_latency -to $status_capture
    set_false_path -hold -to $status_capture

    # Elastic buffer words into the deskew register
    set_max_delay 700 -ignore_clock_latency -from [get_cells $rx/buffer*] -to [data_pins [all_registers]]
    set_false_path -hold -from [get_cells $rx/buffer*] -to [data_pins [all_registers]]
}

# APB toggles, levels and held request and response
set bridge u_apb/u_bridge
set apb_capture [data_pins [get_cells [list $bridge*u_req_sync*stage1* $bridge*u_ack_sync*stage1* \
    $bridge*u_core_up_sync*stage1* $bridge*u_irq_sync*stage1*]]]
set_max_delay 700 -ignore_clock_latency -to $apb_capture
set_false_path -hold -to $apb_capture
set_max_delay 700 -ignore_clock_latency -from [get_cells [list $bridge*hold_* $bridge*resp_*]] -to [data_pins [all_registers]]
set_false_path -hold -from [get_cells [list $bridge*hold_* $bridge*resp_*]] -to [data_pins [all_registers]]
