source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name core_clk -period 941.18 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

foreach lane {0 1 2 3} {
    create_clock -name rx_clk$lane -period 1250 [get_ports rx_clk$lane]
}
set_clock_uncertainty -setup 40 [get_clocks rx_clk*]
set_clock_uncertainty -hold 8 [get_clocks rx_clk*]

create_clock -name apb_clk -period 5000 [get_ports apb_clk]
set_clock_uncertainty -setup 150 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks apb_clk]

# VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have typical views only, so their delays take 10% each way.
set sram_cells [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells

# PORT DRIVERS AND LOADS
# With VIEW_SDC set to 1 the inputs get no driving cell, because write_timing_model would add the driver's delay to
# every arc of the block's timing views.
if {![info exists ::env(VIEW_SDC)] || !$::env(VIEW_SDC)} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# SCAN
# Scan is idle in functional operation: the enable is low, the chain inputs carry nothing and each scan output is
# held low by its gate.
set_case_analysis 0 [get_ports {scan_en scan_in*}]

# RECEIVE CHANNELS
# The PHY launches against rx_clkN at the pin, so these budgets count from the clock edge at the port.
foreach lane {0 1 2 3} {
    set_input_delay -clock rx_clk$lane -max 500 [get_ports rx${lane}_*]
    set_input_delay -clock rx_clk$lane -min 200 [get_ports rx${lane}_*]
}

# MEDIA COMMAND PORT
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -max 380 [get_ports cmd_ready]
set_input_delay {*}$core -min 0 [get_ports cmd_ready]
set_output_delay {*}$core -max 420 [get_ports {cmd_valid cmd_last cmd_data*}]
set_output_delay {*}$core -min 0 [get_ports {cmd_valid cmd_last cmd_data*}]

# HOST-WRITE HOLD PORT
set_input_delay {*}$core -max 470 [get_ports hw_req_*]
set_input_delay {*}$core -min 0 [get_ports hw_req_*]
set_output_delay {*}$core -max 500 [get_ports hw_rsp_*]
set_output_delay {*}$core -min 0 [get_ports hw_rsp_*]

# APB
set apb [at_mean_arrival apb_clk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr ras_irq}]
set_input_delay {*}$apb -max 2250 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 2250 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# RESETS
# Every reset input is asynchronous and reaches only reset synchronizers, which release it in their own domain.
# The bound holds the assertion to the same 700 ps as the other crossings. Removal is left to the synchronizers.
set resets [get_ports {core_rst_n por_n apb_rst_n rx_rst_n*}]
set_max_delay 700 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# RECEIVE CROSSINGS
foreach lane {0 1 2 3} {
    set rx u_rx$lane

    # Gray write pointer into core_clk. Only one bit changes per write, and the bound keeps the bits within one
    # core period of each other, so the synchronized value is always a pointer that was really written.
    set_max_delay 700 -ignore_clock_latency -from [get_cells $rx/wr_gray*] -to [get_cells $rx/g_wr_sync*stage1*]
    set_false_path -hold -from [get_cells $rx/wr_gray*] -to [get_cells $rx/g_wr_sync*stage1*]

    # Gray read pointer into rx_clkN, bounded for the same reason.
    set_max_delay 700 -ignore_clock_latency -from [get_cells $rx/rd_gray*] -to [get_cells $rx/g_rd_sync*stage1*]
    set_false_path -hold -from [get_cells $rx/rd_gray*] -to [get_cells $rx/g_rd_sync*stage1*]

    # Receive status into core_clk (clear done, dropping, overflow), each a level held for many cycles and
    # taken through its own two-flop synchronizer.
    set status_launch [get_cells [list $rx/rx_clear* $rx/rx_dropping* $rx/rx_overflow*]]
    set status_capture [get_cells [list $rx/u_clear_sync*stage1* $rx/u_dropping_sync*stage1* $rx/u_overflow_sync*stage1*]]
    set_max_delay 700 -ignore_clock_latency -from $status_launch -to $status_capture
    set_false_path -hold -from $status_launch -to $status_capture

    # Flush request into rx_clkN, a level held until the core sees the clear.
    set_max_delay 700 -ignore_clock_latency -from [get_cells $rx/flush_q*] -to [get_cells $rx/u_flush_sync*stage1*]
    set_false_path -hold -from [get_cells $rx/flush_q*] -to [get_cells $rx/u_flush_sync*stage1*]

    # Reset state of each side as seen by the other, through a synchronizer, so that the elastic buffer is cleared
    # while either domain is in reset. The launching reset synchronizer lies outside the channel.
    set_max_delay 700 -ignore_clock_latency -from [get_clocks core_clk] -to [get_cells $rx/u_core_seen*stage1*]
    set_false_path -hold -from [get_clocks core_clk] -to [get_cells $rx/u_core_seen*stage1*]
    set_max_delay 700 -ignore_clock_latency -from [get_clocks rx_clk$lane] -to [get_cells $rx/u_rx_seen*stage1*]
    set_false_path -hold -from [get_clocks rx_clk$lane] -to [get_cells $rx/u_rx_seen*stage1*]

    # Elastic buffer words, read in core_clk only after the synchronized write pointer shows them written, so they
    # are stable when the deskew register takes them.
    set_max_delay 700 -ignore_clock_latency -from [get_cells $rx/buffer*] -to [get_clocks core_clk]
    set_false_path -hold -from [get_cells $rx/buffer*] -to [get_clocks core_clk]
}

# APB CROSSINGS
set bridge u_apb/u_bridge

# Request toggle into core_clk and acknowledge toggle into apb_clk, each through its own synchronizer.
set_max_delay 700 -ignore_clock_latency -from [get_cells $bridge*req_toggle*] -to [get_cells $bridge*u_req_sync*stage1*]
set_false_path -hold -from [get_cells $bridge*req_toggle*] -to [get_cells $bridge*u_req_sync*stage1*]
set_max_delay 700 -ignore_clock_latency -from [get_cells $bridge*ack_toggle*] -to [get_cells $bridge*u_ack_sync*stage1*]
set_false_path -hold -from [get_cells $bridge*ack_toggle*] -to [get_cells $bridge*u_ack_sync*stage1*]

# Core reset state and interrupt level into apb_clk, each a level through its own synchronizer. Their launching
# registers lie outside the bridge.
set apb_levels [get_cells [list $bridge*u_core_up_sync*stage1* $bridge*u_irq_sync*stage1*]]
set_max_delay 700 -ignore_clock_latency -from [get_clocks core_clk] -to $apb_levels
set_false_path -hold -from [get_clocks core_clk] -to $apb_levels

# The request is held from before its toggle until the acknowledge, and the response from before the acknowledge
# until the next request, so each is stable when the other side takes it.
set_max_delay 700 -ignore_clock_latency -from [get_cells $bridge*hold_*] -to [get_clocks core_clk]
set_false_path -hold -from [get_cells $bridge*hold_*] -to [get_clocks core_clk]
set_max_delay 700 -ignore_clock_latency -from [get_cells $bridge*resp_*] -to [get_clocks apb_clk]
set_false_path -hold -from [get_cells $bridge*resp_*] -to [get_clocks apb_clk]
