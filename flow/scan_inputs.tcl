# SCAN INPUT HOLD
# The functional constraints hold the scan inputs at 0, so the flow would never
# pad them. In shift each one counts from the mean arrival over all six trees,
# about 50 ps below the core tree's at the slow corner because the receive trees
# are short. The core and APB chain inputs are therefore taken 100 ps ahead of
# their own tree's mean arrival, and the receive chain inputs at it.
set chain_clocks {core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk apb_clk
  rx_clk0 rx_clk1 rx_clk2 rx_clk3}
foreach clock $chain_clocks index [lsearch -all $chain_clocks *] {
  set lead [expr {[string match rx_clk* $clock] ? 0 : -100}]
  set_input_delay -min $lead {*}[at_mean_arrival $clock] [get_ports "scan_in\[$index\]"]
}
