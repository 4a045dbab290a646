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

# SCAN OUTPUT HOLD
# The functional constraints give the scan outputs no delay, so the flow never
# padded them, and in shift the receive chain outputs missed hold by up to 33 ps
# at the fast corner: they launch from a receive tree whose mean arrival is far
# below the mean over all six trees that the shift budgets count from. Each scan
# output is therefore held here until that shift mean, plus 20 ps, at both
# corners: the shift mean is the mean over every register of the six trees,
# and each output counts from its own tree's register nearest its mean.
set measured {}
foreach clock [lsort -unique $chain_clocks] {
  lassign [::clock_arrival::measure $clock] - pins means
  dict set measured $clock [list [dict size $pins] $means]
}
set shift_lead {}
foreach corner {slow fast} {
  set count 0
  set sum 0.0
  dict for {clock entry} $measured {
    lassign $entry registers means
    set count [expr {$count + $registers}]
    set sum [expr {$sum + $registers * [sta::time_sta_ui [dict get $means $corner]]}]
  }
  set shift_mean [expr {$sum / $count}]
  dict for {clock entry} $measured {
    set lead [expr {$shift_mean - [sta::time_sta_ui [dict get [lindex $entry 1] $corner]] + 20}]
    if {![dict exists $shift_lead $clock] || $lead > [dict get $shift_lead $clock]} {
      dict set shift_lead $clock $lead
    }
  }
}
foreach clock $chain_clocks index [lsearch -all $chain_clocks *] {
  set lead [dict get $shift_lead $clock]
  set_output_delay -min [expr {-$lead}] {*}[at_mean_arrival $clock] [get_ports "scan_out\[$index\]"]
  puts [format "scan ports: scan_out\[%d\] held %.1f ps past the mean arrival of %s" $index $lead $clock]
}
