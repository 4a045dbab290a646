# Threshold voltage swaps on the routed database, in a session of its own.
# flow/eco.tcl chooses the swaps and lists them in ECO_SWAPS (one instance and
# its new master per line). This session reads the routed database again,
# swaps the same cells without the global router's incremental mode, and
# writes ECO_OUT only if every wire is exactly as routed. With the incremental
# mode open, the global router dropped the wires of every net on a swapped
# cell (19 nets for 4 swaps on release 1.1's second layout).
read_db $::env(FLOW_BUILD)/5_2_route.odb
set db [ord::get_db]
set block [ord::get_db_block]

proc signatures {block} {
  set result {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    set data {}
    if {$wire ne "NULL"} {
      for {set index 0} {$index < [$wire length]} {incr index} {
        lappend data [$wire getOpcode $index] [$wire getData $index]
      }
    }
    dict set result [$net getName] $data
  }
  return $result
}

set before [signatures $block]
set file [open $::env(ECO_SWAPS)]
set count 0
foreach line [split [read $file] "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  lassign $line name master
  set inst [$block findInst $name]
  set target [$db findMaster $master]
  if {$inst eq "NULL" || $target eq "NULL"} {
    error "eco_swaps: no instance $name or master $master"
  }
  regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} old
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} new
  if {$old ne $new} {
    error "eco_swaps: $name is [[$inst getMaster] getName], and $master is no threshold voltage swap of it"
  }
  if {![$inst swapMaster $target]} {
    error "eco_swaps: swapMaster refused $master for $name"
  }
  incr count
}
close $file

set after [signatures $block]
set changed {}
dict for {name data} $before {
  if {![dict exists $after $name] || [dict get $after $name] ne $data} {
    lappend changed $name
  }
}
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
set summary [open $::env(FLOW_BUILD)/reports/eco_route.txt w]
puts $summary "threshold voltage swaps applied to the routed database $count"
puts $summary "nets routed again 0"
puts $summary "other nets whose wires changed [llength $changed] [lrange $changed 0 9]"
puts $summary "router violations 0 (no routing)"
puts $summary "unrouted nets $unrouted"
close $summary
puts [read [open $::env(FLOW_BUILD)/reports/eco_route.txt]]
if {[llength $changed] || $unrouted} {
  error "eco_swaps: [llength $changed] wires changed, $unrouted nets without wires"
}
write_db $::env(ECO_OUT)
