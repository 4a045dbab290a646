source [file join [file dirname [info script]] setup.tcl]

set name clocks

# clock {skew insertion} in ps; apb_clk has no target and is reported only
set limits {
  core_clk {80 350}
  rx_clk0 {30 120}
  rx_clk1 {30 120}
  rx_clk2 {30 120}
  rx_clk3 {30 120}
  apb_clk {}
}

# clock_network walks the clock net from its port through buffers, inverters and clock gates, and counts what it
# finds. A sink on the port's own net means that no tree was built.
proc clock_network {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no clock port $port"
  }
  set root [$bterm getNet]
  set found [dict create buffers 0 gates 0 sinks 0 root_sinks 0]
  set queue [list $root]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
        dict incr found buffers
        set output [$inst findITerm Y]
      } elseif {[string match ICG* $master]} {
        dict incr found gates
        set output [$inst findITerm GCLK]
      } else {
        dict incr found sinks
        if {$net eq $root} {
          dict incr found root_sinks
        }
        continue
      }
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
  return $found
}

proc latency_of {pin clock port_arrival} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [expr {[$path arrival] - [$clock time rise] - $port_arrival}]
}

check_run $name {
  set database [check_database]
  set stage [check_stage $database]
  set block [check_corner slow $database]

  # TREE
  set built {}
  dict for {clock -} $limits {
    set network [clock_network $block $clock]
    set reason ""
    if {$stage in {floorplan place}} {
      set reason "the database is from stage $stage"
    } elseif {[dict get $network root_sinks] > 0} {
      set reason "[dict get $network root_sinks] sinks hang on the port's own net"
    } elseif {[dict get $network buffers] == 0} {
      set reason "no buffer between the port and its sinks"
    }
    puts [format "%-9s network: %d buffers and inverters, %d clock gates, %d sinks" $clock \
      [dict get $network buffers] [dict get $network gates] [dict get $network sinks]]
    if {$reason ne ""} {
      puts "$clock: no clock tree ($reason)"
    } else {
      lappend built $clock
    }
  }

  if {[llength $built] == 0} {
    puts "no clock has a tree, so no latency is measured"
    check_end $name 0
  }

  # TIMING
  uplevel #0 [list set ::clock_tree_built 1]
  uplevel #0 [list source $check_root/constraints/func.sdc]
  set_propagated_clock [all_clocks]
  set parasitics [check_parasitics $block $database slow clocks]
  puts "slow corner, parasitics: $parasitics, clocks propagated, late arrivals with the SDC's derates"

  # The arrival paths below are read from the timer's store, which only a full update fills.
  sta::find_timing -full_update

  # LATENCY AT EACH SINK
  # Insertion is the latest arrival of the rising edge at a register or SRAM clock pin, counted from the clock port.
  # Skew is the latest less the earliest of those arrivals over every sink of the clock, on the same late arrivals,
  # so it carries no derate or common-path pessimism between launch and capture.
  set pass 1
  set estimate [expr {$parasitics eq "estimate"}]
  puts [format "%-9s %6s %9s %9s %9s %9s %9s  %s" clock sinks min mean max skew flops-skew verdict]
  dict for {name_clock limit} $limits {
    set clock [sta::find_clock $name_clock]
    if {$clock eq "NULL"} {
      puts "$name_clock: no such clock in the SDC"
      set pass 0
      continue
    }
    if {$name_clock ni $built} {
      puts [format "%-9s %6s %9s %9s %9s %9s %9s  %s" $name_clock - - - - - - "FAIL no clock tree"]
      if {[llength $limit] > 0} {
        set pass 0
      }
      continue
    }
    set port_pin [sta::get_port_pin [get_ports $name_clock]]
    set port_path [sta::vertex_worst_arrival_path_rf [lindex [$port_pin vertices] 0] rise max]
    set port_arrival [expr {$port_path eq "NULL" ? 0.0 : [$port_path arrival]}]

    set all {}
    set flops {}
    set missing 0
    set latest ""
    set earliest ""
    foreach pin [all_registers -clock $name_clock -clock_pins] {
      set latency [latency_of $pin $clock $port_arrival]
      if {$latency eq ""} {
        incr missing
        continue
      }
      lappend all $latency
      if {![string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend flops $latency
      }
      if {$latest eq "" || $latency > [lindex $latest 0]} {
        set latest [list $latency [get_full_name $pin]]
      }
      if {$earliest eq "" || $latency < [lindex $earliest 0]} {
        set earliest [list $latency [get_full_name $pin]]
      }
    }
    if {[llength $all] == 0 || $missing > 0} {
      puts "$name_clock: [llength $all] sinks with an arrival, $missing without"
      set pass 0
      continue
    }
    set max [tcl::mathfunc::max {*}$all]
    set min [tcl::mathfunc::min {*}$all]
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    set skew [expr {$max - $min}]
    set flop_skew [expr {[llength $flops] ? [tcl::mathfunc::max {*}$flops] - [tcl::mathfunc::min {*}$flops] : 0.0}]
    set verdict "report only"
    if {[llength $limit] > 0} {
      lassign $limit skew_limit insertion_limit
      set verdict "pass (skew <= $skew_limit, insertion <= $insertion_limit)"
      if {[ps $skew] > $skew_limit || [ps $max] > $insertion_limit} {
        set verdict "FAIL (skew <= $skew_limit, insertion <= $insertion_limit)"
        set pass 0
      }
    }
    puts [format "%-9s %6d %9s %9s %9s %9s %9s  %s" $name_clock [llength $all] [ps $min] [ps $mean] [ps $max] \
      [ps $skew] [ps $flop_skew] $verdict]
    puts "          latest [lindex $latest 1], earliest [lindex $earliest 1]"
  }
  if {$estimate} {
    puts "note: placement estimates of the wires, not extracted parasitics; the figures are estimates"
  }

  check_end $name $pass
}
