source [file join [file dirname [info script]] .. .. scripts checks setup.tcl]

# The first synchronizer flop of lane 0's write pointer bit 0, an endpoint of the shift exceptions, taken off its
# chain. The next flop's scan input takes this flop's scan input net, and this flop's own scan input is left open,
# so the chain stays whole without it.
set block [check_open [check_database]]
set prefix {u_rx0/g_wr_sync\[0\].u_sync.stage1}
set flops {}
foreach inst [$block getInsts] {
  if {[string first $prefix [$inst getName]] == 0} {
    lappend flops $inst
  }
}
if {[llength $flops] != 1} {
  error "[llength $flops] instances are named $prefix*, not one"
}
set flop [lindex $flops 0]

# Next flop on the chain, through buffers and inverters
set next {}
set queue [list [[$flop findITerm QN] getNet]]
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend next $iterm
    } elseif {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      lappend queue [[$inst findITerm Y] getNet]
    }
  }
}
if {[llength $next] != 1} {
  error "[$flop getName] feeds [llength $next] scan inputs, not one"
}

set input [$flop findITerm SI]
set net [$input getNet]
$input disconnect
$next disconnect
$next connect $net
puts "planted: [$flop getName] taken off its chain, [[$next getInst] getName] now shifts from net [$net getName]"
file mkdir $check_build/faults
write_db $check_build/faults/scan_exception.odb
