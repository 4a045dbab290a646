source [file join [file dirname [info script]] setup.tcl]

# CHECK_BUILD moves the logs, the extracted wires and the report out of build/checks.
if {[info exists ::env(CHECK_BUILD)] && $::env(CHECK_BUILD) ne ""} {
  set check_build [file normalize $::env(CHECK_BUILD)]
  file mkdir $check_build
}

set name gray
set limit_delay 700.0
set limit_spread 100.0
set corners {slow typical fast}

# BUSES
# lane pointer launch capture: the pattern pairs of the set_max_delay bounds in constraints/func.sdc.
proc gray_buses {} {
  set buses {}
  foreach lane {0 1 2 3} {
    lappend buses $lane write u_rx$lane/wr_gray* u_rx$lane/g_wr_sync*stage1*
    lappend buses $lane read u_rx$lane/rd_gray* u_rx$lane/g_rd_sync*stage1*
  }
  return $buses
}

# The pointer width is read from the RTL, so that a bit lost in synthesis is missed rather than passed.
proc gray_width {} {
  set file [open $::check_root/rtl/rx_channel.sv]
  set text [read $file]
  close $file
  foreach pointer {wr_gray rd_gray} {
    if {![regexp "logic \\\[(\\d+):0\\\]\\s+$pointer;" $text -> top]} {
      error "no declaration of $pointer in rtl/rx_channel.sv"
    }
    dict set width $pointer [expr {$top + 1}]
  }
  if {[dict get $width wr_gray] != [dict get $width rd_gray]} {
    error "the two pointers differ in width in rtl/rx_channel.sv"
  }
  return [dict get $width wr_gray]
}

# bits_of returns {index cell} pairs of the cells that match pattern, indexed by the number after key.
proc bits_of {pattern key} {
  set found {}
  foreach cell [get_cells -quiet $pattern] {
    if {[regexp "$key\\\[(\\d+)\\\]" [get_full_name $cell] -> index]} {
      dict set found $index $cell
    }
  }
  return $found
}

# ONE CORNER
# Prints one line a bit: "bit CORNER LANE POINTER INDEX DELAY_PS LAUNCH CAPTURE", or "miss ..." with the reason.
proc gray_corner {corner} {
  set database $::env(CHECK_DB_CHOSEN)
  set block [check_corner $corner $database]
  uplevel #0 [list source $::check_root/constraints/func.sdc]
  set parasitics [check_parasitics $block $database $corner gray]
  puts "parasitics $corner $parasitics"

  foreach {lane pointer launch_pattern capture_pattern} [gray_buses] {
    set key [expr {$pointer eq "write" ? "wr_gray" : "rd_gray"}]
    set launch [bits_of $launch_pattern $key]
    set capture [bits_of $capture_pattern [expr {$pointer eq "write" ? "g_wr_sync" : "g_rd_sync"}]]
    for {set index 0} {$index < $::gray_bits} {incr index} {
      if {![dict exists $launch $index] || ![dict exists $capture $index]} {
        puts "miss $corner $lane $pointer $index no launch or capture cell for this bit"
        continue
      }
      set from [dict get $launch $index]
      set to [dict get $capture $index]
      set ends [find_timing_paths -from $from -to $to -path_delay max]
      if {[llength $ends] != 1} {
        puts "miss $corner $lane $pointer $index no timed path from [get_full_name $from] to [get_full_name $to]"
        continue
      }
      set end [lindex $ends 0]
      if {![$end is_path_delay]} {
        puts "miss $corner $lane $pointer $index the path is not under a set_max_delay of the SDC"
        continue
      }
      # With -ignore_clock_latency the data arrival holds the data path alone, from the launch clock pin.
      puts "bit $corner $lane $pointer $index [ps [$end data_arrival_time]] [get_full_name $from] [get_full_name $to]"
    }
  }
  puts "corner done $corner"
}

if {[info exists ::env(CHECK_CORNER)]} {
  check_run $name {
    set gray_bits [gray_width]
    gray_corner $::env(CHECK_CORNER)
  }
  exit 0
}

# ALL CORNERS
# Each corner runs in an openroad session of its own, both at once.
check_run $name {
  set database [check_database]
  if {![file exists $database]} {
    error "database $database does not exist"
  }
  puts "database: $database (stage: [check_stage $database])"
  file delete $check_build/gray_report.txt
  set gray_bits [gray_width]
  puts "pointer width from rtl/rx_channel.sv: $gray_bits bits"

  set sessions {}
  foreach corner $corners {
    set log $check_build/gray_$corner.log
    set command [list env CHECK_CORNER=$corner CHECK_DB_CHOSEN=$database \
      openroad -no_init -no_splash -threads 4 -exit [info script] >& $log]
    dict set sessions $corner [open "|$command" w]
  }
  set failed_sessions {}
  dict for {corner channel} $sessions {
    if {[catch {close $channel} message]} {
      lappend failed_sessions $corner
    }
  }

  set delays {}
  set misses {}
  set parasitics {}
  foreach corner $corners {
    set file [open $check_build/gray_$corner.log]
    set done 0
    while {[gets $file line] >= 0} {
      switch -glob -- $line {
        "bit *" {
          lassign $line - - lane pointer index delay launch capture
          dict set delays $corner $lane $pointer $index $delay
        }
        "miss *" {
          lappend misses [lrange $line 1 end]
        }
        "parasitics *" {
          dict set parasitics $corner [lrange $line 2 end]
        }
        "corner done *" {
          set done 1
        }
        "error: *" {
          lappend misses "$corner [string range $line 7 end]"
        }
      }
    }
    close $file
    if {!$done || $corner in $failed_sessions} {
      lappend misses "$corner session did not finish, see $check_build/gray_$corner.log"
    }
  }

  # TABLE
  # One block a bus, one row a corner, so that a bit can be followed across the corners.
  set corner_names {slow "slow (SS)" typical "typical (TT)" fast "fast (FF)"}
  set estimate 0
  set lines {}
  lappend lines "# Generated by scripts/checks/gray.tcl (make gray-report) from [file tail $database], do not edit"
  lappend lines ""
  lappend lines "Gray pointer crossings of pawnee_ras: launch register to first synchronizer flop, data path in ps"
  lappend lines ""
  set relative [string map [list $check_root/ ""] $database]
  lappend lines "database: $relative (stage [check_stage $database])"
  foreach corner $corners {
    set source [expr {[dict exists $parasitics $corner] ? [dict get $parasitics $corner] : "unknown"}]
    if {$source eq "estimate"} {
      set estimate 1
    }
    lappend lines [format "%-13s parasitics %s" "[dict get $corner_names $corner]:" $source]
  }
  lappend lines "The kit has one set of extraction rules, so every corner reads the same wires."
  lappend lines "limits (specification): at most $limit_delay ps from launch to first flop, at most $limit_spread ps between the bits of a bus"
  lappend lines ""

  set header [format "%-5s %-8s %-8s" lane pointer corner]
  for {set index 0} {$index < $gray_bits} {incr index} {
    append header [format " %7s" "bit $index"]
  }
  append header [format " %7s %7s %7s  %s" max min spread verdict]
  lappend lines $header

  set pass [expr {[llength $misses] == 0}]
  set failed_buses 0
  foreach {lane pointer - -} [gray_buses] {
    set bus_pass 1
    foreach corner $corners {
      set row [format "%-5s %-8s %-8s" $lane $pointer $corner]
      if {![dict exists $delays $corner $lane $pointer]} {
        lappend lines "$row  FAIL no figure"
        set bus_pass 0
        continue
      }
      set bits [dict get $delays $corner $lane $pointer]
      for {set index 0} {$index < $gray_bits} {incr index} {
        append row [format " %7s" [expr {[dict exists $bits $index] ? [format %.1f [dict get $bits $index]] : "-"}]]
      }
      set values [dict values $bits]
      set max [tcl::mathfunc::max {*}$values]
      set min [tcl::mathfunc::min {*}$values]
      set spread [expr {$max - $min}]
      set faults {}
      if {[dict size $bits] != $gray_bits} {
        lappend faults "[dict size $bits] of $gray_bits bits"
      }
      if {$max > $limit_delay} {
        lappend faults delay
      }
      if {$spread > $limit_spread} {
        lappend faults spread
      }
      set verdict pass
      if {[llength $faults] > 0} {
        set verdict "FAIL [join $faults {, }]"
        set bus_pass 0
      }
      lappend lines [format "%s %7.1f %7.1f %7.1f  %s" $row $max $min $spread $verdict]
    }
    if {!$bus_pass} {
      incr failed_buses
      set pass 0
    }
    lappend lines ""
  }
  lappend lines "write pointer: u_rxN/wr_gray on rx_clkN to u_rxN/g_wr_sync stage1 on core_clk"
  lappend lines "read pointer: u_rxN/rd_gray on core_clk to u_rxN/g_rd_sync stage1 on rx_clkN"
  if {$estimate} {
    lappend lines "note: placement estimates of the wires, not extracted parasitics, so the figures are estimates"
  }
  foreach miss $misses {
    lappend lines "miss: $miss"
  }
  set buses [expr {[llength [gray_buses]] / 4}]
  lappend lines "verdict: [expr {$pass ? "pass" : "FAIL"}], [expr {$buses - $failed_buses}] of $buses buses within both limits at every corner"

  set report [open $check_build/gray_report.txt w]
  puts $report [join $lines \n]
  close $report
  puts [join $lines \n]
  puts "report written to $check_build/gray_report.txt"
  check_end $name $pass
}
