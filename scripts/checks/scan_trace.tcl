source [file join [file dirname [info script]] setup.tcl]

# Writes the netlist of the chosen database for the shift simulation (or to CHECK_NETLIST_OUT), and follows each chain
# from its scan input to its scan output. Each line "trace K FLOPS INVERSIONS END" gives the flops passed, the inversions on the way (QN
# outputs and inverters) and where the walk ended. The simulation takes its parity of inversions from here.
set name scan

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

check_run $name {
  set database [check_database]
  set block [check_open $database]
  set netlist $check_build/scan/netlist.v
  if {[info exists ::env(CHECK_NETLIST_OUT)]} {
    set netlist $::env(CHECK_NETLIST_OUT)
  }
  file mkdir [file dirname $netlist]
  write_verilog $netlist
  puts "netlist $netlist"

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
    puts "trace $k $flops $inversions {$end}"
  }
  puts "trace done"
}
