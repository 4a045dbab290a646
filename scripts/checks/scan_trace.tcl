source [file join [file dirname [info script]] setup.tcl]

# Writes the netlist of the chosen database for the shift simulation (or to CHECK_NETLIST_OUT), and follows each chain
# from its scan input to its scan output. Each line "trace K FLOPS INVERSIONS END" gives the flops passed, the inversions on the way (QN
# outputs and inverters) and where the walk ended. The simulation takes its parity of inversions from here.
# The path exceptions of the shift constraints are then resolved by the timer, and each of their endpoints that is not
# the D pin of a flop on a whole chain, with its scan enable buffered from scan_en, is listed by name.
set name scan
set shift_sdc $check_root/constraints/shift.sdc

# next_stage searches from a net through buffers, inverters and the scan output gate (its A input, which passes while
# scan_en is high) for scan inputs and for the chain's scan output.
proc next_stage {net port} {
  set found {}
  set queue [list [list $net 0 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net inversions depth
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        lappend found [list port $bterm $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend found [list flop $inst $inversions]
      } elseif {$depth < 64 && ([regexp {^(BUF|HB|INV)} $master] || ([string match scan_out_gate_* [$inst getName]] && $pin eq "A"))} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          set step [expr {[string match INV* $master] ? 1 : 0}]
          lappend queue [list [$output getNet] [expr {$inversions + $step}] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}

# enable_source follows a scan enable net back through buffers to the input port that drives it, and otherwise names
# what stopped the walk.
proc enable_source {net} {
  for {set depth 0} {$depth <= 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "port [$bterm getName]"
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return "undriven net [$net getName]"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set input [$inst findITerm A]
    if {![regexp {^(BUF|HB)} $master] || $input eq "NULL" || [$input getNet] eq "NULL"} {
      return "[$inst getName] ($master)"
    }
    set net [$input getNet]
  }
  return "more than 64 buffers from net [$net getName]"
}

# selects_scan_input reads the flop's next state from its Liberty file and tells whether, with SE at 1, it follows SI
# and never D. An expression that does not read as products and sums of D, SE and SI is an error.
proc selects_scan_input {master} {
  foreach path $::LIB_FILES {
    if {![info exists ::liberty_text($path)]} {
      set file [open $path rb]
      set text [read $file]
      close $file
      if {[string match *.gz $path]} {
        set text [zlib gunzip $text]
      }
      set ::liberty_text($path) $text
    }
    set text $::liberty_text($path)
    set start [string first "cell ($master)" $text]
    if {$start < 0} {
      continue
    }
    set end [string first "cell (" $text [expr {$start + 1}]]
    if {$end < 0} {
      set end [string length $text]
    }
    if {![regexp {\mff\s*\([^)]*\)\s*\{[^\}]*next_state\s*:\s*"([^"]*)"} [string range $text $start $end] -> state]} {
      error "$master in [file tail $path] has no flop with a next state"
    }
    set tokens [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|\S} $state]
    set values {}
    foreach d {0 1} {
      foreach si {0 1} {
        set words [lmap token $tokens {
          switch -- $token {
            D {set d} SE {string cat 1} SI {set si} * {string cat &&} + {string cat ||}
            ! - ( - ) - ^ {set token}
            default {error "$master: next state \"$state\" holds $token"}
          }
        }]
        dict set values $d,$si [expr [join $words " "] ? 1 : 0]
      }
    }
    set follows [expr {[dict get $values 0,0] == [dict get $values 1,0] && [dict get $values 0,1] == [dict get $values 1,1]
        && [dict get $values 0,0] != [dict get $values 0,1]}]
    return [list $follows $state]
  }
  error "no Liberty file of the slow corner holds $master"
}

check_run $name {
  set database [check_database]
  set block [check_corner slow $database]
  set netlist $check_build/scan/netlist.v
  if {[info exists ::env(CHECK_NETLIST_OUT)]} {
    set netlist $::env(CHECK_NETLIST_OUT)
  }
  file mkdir [file dirname $netlist]
  write_verilog $netlist
  puts "netlist $netlist"

  set on_chain [dict create]
  for {set k 0} {[$block findBTerm "scan_in\[$k\]"] ne "NULL"} {incr k} {
    set input [$block findBTerm "scan_in\[$k\]"]
    set port "scan_out\[$k\]"
    set net [$input getNet]
    set flops 0
    set inversions 0
    set end "open at scan_in\[$k\]"
    set seen [dict create]
    while {$net ne "NULL"} {
      set found [next_stage $net $port]
      if {[llength $found] != 1} {
        set end "[llength $found] branches after $flops flops, at net [$net getName]"
        break
      }
      lassign [lindex $found 0] kind object steps
      incr inversions $steps
      if {$kind eq "port"} {
        set end "scan_out\[$k\]"
        break
      }
      if {[dict exists $seen [$object getName]]} {
        set end "loop at [$object getName]"
        break
      }
      dict set seen [$object getName] 1
      incr flops
      set output [$object findITerm QN]
      if {$output eq "NULL"} {
        set output [$object findITerm Q]
      } else {
        incr inversions
      }
      set net [$output getNet]
      set end "open at [$object getName]"
    }
    if {$end eq "scan_out\[$k\]"} {
      foreach flop [dict keys $seen] {
        dict set on_chain $flop $k
      }
    }
    puts "trace $k $flops $inversions {$end}"
  }
  puts "trace done"

  # SHIFT EXCEPTIONS
  # The constraints are read in a namespace of their own, where each path exception is recorded with its line and
  # the objects that the timer resolved, and is then set as usual.
  namespace eval ::shift_exceptions {
    variable calls {}
    foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path} {
      proc $command {args} {
        variable calls
        set frame [info frame -1]
        set site "[file tail $::shift_sdc] (in a procedure)"
        if {[dict exists $frame file]} {
          set site "[file tail [dict get $frame file]]:[dict get $frame line]"
        }
        set command [namespace tail [lindex [info level 0] 0]]
        lappend calls [list $command $site $args]
        tailcall ::$command {*}$args
      }
    }
    source $::shift_sdc
  }
  if {[llength $::shift_exceptions::calls] == 0} {
    error "$shift_sdc sets no path exception"
  }

  set site_command {}
  set site_calls {}
  set site_pins {}
  set endpoints {}
  foreach call $::shift_exceptions::calls {
    lassign $call command site arguments
    set filter {}
    for {set at 0} {$at < [llength $arguments]} {incr at} {
      if {[regexp {^-(rise_|fall_)?(from|to|through)$} [lindex $arguments $at]]} {
        lappend filter [lindex $arguments $at] [lindex $arguments [incr at]]
      }
    }
    set ends [find_timing_paths -path_delay min_max -unconstrained -group_path_count 10000000 -endpoint_path_count 1 {*}$filter]
    set pins {}
    foreach end $ends {
      dict set pins [$end pin] 1
    }
    dict set site_command $site $command
    dict incr site_calls $site
    dict lappend site_pins $site {*}[dict keys $pins]
    foreach pin [dict keys $pins] {
      dict lappend endpoints $pin $site
    }
  }

  # Each endpoint must be the D pin of a flop on a whole chain whose SE comes from scan_en through buffers only and
  # is held at 1 by the shift constraints, and the flop's Liberty function must take SI, not D, while SE is 1.
  set masters {}
  set sources {}
  set unproved {}
  foreach pin [dict keys $endpoints] {
    if {[$pin is_top_level_port]} {
      dict set unproved $pin "a port, not the D pin of a scan flop"
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [[$inst getMaster] getName]
    set enable [$inst findITerm SE]
    if {[get_property $pin lib_pin_name] ne "D" || [$inst findITerm SI] eq "NULL" || $enable eq "NULL"} {
      dict set unproved $pin "not the D pin of a scan flop ($master)"
      continue
    }
    if {![dict exists $masters $master]} {
      dict set masters $master [selects_scan_input $master]
    }
    if {![lindex [dict get $masters $master] 0]} {
      dict set unproved $pin "$master does not take SI alone with SE at 1"
      continue
    }
    if {![dict exists $on_chain [$inst getName]]} {
      dict set unproved $pin "on no chain traced to its scan output"
      continue
    }
    set net [$enable getNet]
    if {$net eq "NULL"} {
      dict set unproved $pin "its SE is not connected"
      continue
    }
    if {![dict exists $sources [$net getName]]} {
      dict set sources [$net getName] [enable_source $net]
    }
    set source [dict get $sources [$net getName]]
    if {$source ne "port scan_en"} {
      dict set unproved $pin "its SE is driven from $source, not from scan_en through buffers"
      continue
    }
    set value [sta::pin_sim_logic_value [[$pin instance] find_pin SE]]
    if {$value ne "1"} {
      dict set unproved $pin "its SE is at $value, not held at 1, under the shift constraints"
    }
  }

  dict for {master facts} $masters {
    puts "scan_cell $master [lindex $facts 0] {[lindex $facts 1]}"
  }
  dict for {site pins} $site_pins {
    set pins [lsort -unique $pins]
    set count 0
    set chains {}
    foreach pin $pins {
      if {[dict exists $unproved $pin]} {
        incr count
      } else {
        dict set chains [dict get $on_chain [[sta::sta_to_db_inst [$pin instance]] getName]] 1
      }
    }
    puts "exception [dict get $site_command $site] [dict get $site_calls $site] [llength $pins] $count {[lsort -integer [dict keys $chains]]} {$site}"
  }
  dict for {pin reason} $unproved {
    puts "unproved {[get_full_name $pin]} {[join [lsort -unique [dict get $endpoints $pin]] {, }]} {$reason}"
  }
  puts "exceptions done [llength $::shift_exceptions::calls] [dict size $endpoints]"
}
