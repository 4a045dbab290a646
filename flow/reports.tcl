# CLOCK REPORT
# For each clock and corner: the earliest and latest arrival at its registers,
# their spread, the worst slew at their clock pins, the port register furthest
# from the mean arrival (with the number of port registers) and the latest
# register. Arrivals carry the SDC's derates.
proc clock_report {file} {
  set out [open $file w]
  puts $out [format "%-9s %-5s %8s %8s %8s %8s %6s %6s %12s %s" clock corner min max mean skew slew sinks "port worst" \
    latest]
  set port_registers {}
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set name [get_full_name $port]
    if {[string match scan* $name] || [string match *rst* $name] || $name eq "por_n"} {
      continue
    }
    if {[get_property $port direction] eq "input"} {
      set pins [get_fanout -from $port -endpoints_only -flat]
    } else {
      set pins [get_fanin -to $port -startpoints_only -flat]
    }
    foreach pin $pins {
      if {[get_property $pin is_port]} {
        continue
      }
      dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach {corner property slew_property} {slow arrival_max_rise slew_max_rise fast arrival_min_rise slew_min_rise} {
      set arrivals {}
      set ports {}
      set slew 0.0
      set latest {}
      foreach pin [all_registers -clock $name -clock_pins] {
        set cell [get_cells -of_objects $pin]
        set instance [get_full_name $cell]
        if {[[[ord::get_db] findMaster [get_property $cell ref_name]] isBlock]} {
          continue
        }
        set arrival [get_property $pin $property]
        lappend arrivals $arrival
        if {$latest eq "" || $arrival > [lindex $latest 0]} {
          set latest [list $arrival [get_full_name $pin]]
        }
        set slew [expr {max($slew, [get_property $pin $slew_property])}]
        if {[dict exists $port_registers $instance]} {
          lappend ports $arrival
        }
      }
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      set worst 0.0
      foreach arrival $ports {
        set worst [expr {max($worst, abs($arrival - $mean))}]
      }
      set low [tcl::mathfunc::min {*}$arrivals]
      set high [tcl::mathfunc::max {*}$arrivals]
      puts $out [format "%-9s %-5s %8.1f %8.1f %8.1f %8.1f %6.1f %6d %6.1f (%d) %s" $name $corner $low $high $mean \
        [expr {$high - $low}] $slew [llength $arrivals] $worst [llength $ports] [lindex $latest 1]]
    }
  }
  # The SRAMs are left out of the rows above, so their clock pins get lines of their own.
  puts $out ""
  puts $out [format "%-36s %8s %8s" "SRAM clock pin" slow fast]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        puts $out [format "%-36s %8.1f %8.1f" [get_full_name $pin] [get_property $pin arrival_max_rise] \
          [get_property $pin arrival_min_rise]]
      }
    }
  }
  close $out
  puts [read [open $file]]
}

# timing_summary writes the worst slack and total negative slack of setup and
# hold at each corner, in the functional mode.
proc timing_summary {file} {
  set_case_analysis 0 [get_ports {scan_en scan_in*}]
  set out [open $file w]
  puts $out [format "%-6s %-6s %10s %12s" corner check "WNS (ps)" "TNS (ps)"]
  foreach corner {slow fast} {
    foreach {check side} {setup max hold min} {
      set scene [sta::find_scene $corner]
      puts $out [format "%-6s %-6s %10.1f %12.1f" $corner $check [expr {1e12 * [sta::worst_slack_scene $scene $side]}] \
        [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $side]}]]
    }
  }
  close $out
  puts [read [open $file]]
  unset_case_analysis [get_ports {scan_en scan_in*}]
}

