source [file join [file dirname [info script]] setup.tcl]

set name slvt
set limit_pct 25.0

check_run $name {
  set block [check_open [check_database]]

  # COUNT
  # Only standard cells with a function count. SRAMs, taps, fill and decap are left out and listed.
  set excluded [dict create sram 0 tap 0 fill 0 decap 0]
  set flavours [dict create L 0 R 0 SL 0]
  set other 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell [$master getName]
    if {[$master isBlock]} {
      dict incr excluded sram
    } elseif {[string match TAPCELL* $cell]} {
      dict incr excluded tap
    } elseif {[string match FILLER* $cell]} {
      dict incr excluded fill
    } elseif {[string match DECAP* $cell]} {
      dict incr excluded decap
    } elseif {[regexp {_ASAP7_75t_(L|R|SL)$} $cell -> flavour]} {
      dict incr flavours $flavour
    } else {
      puts "unknown cell $cell ([$inst getName])"
      incr other
    }
  }
  set total [tcl::mathop::+ {*}[dict values $flavours]]
  if {$total == 0} {
    error "no standard cells in the database"
  }

  # SHARE
  dict for {flavour count} $flavours {
    puts [format "%-3s %7d cells  %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
  }
  puts "excluded: [dict get $excluded sram] SRAMs, [dict get $excluded tap] taps, [dict get $excluded fill] fill, [dict get $excluded decap] decap"
  set share [expr {100.0 * [dict get $flavours SL] / $total}]
  set pass [expr {$share <= $limit_pct && $other == 0}]
  puts [format "SLVT share %.1f%% of %d standard cells, limit %.0f%%: %s" $share $total $limit_pct \
    [expr {$pass ? "pass" : "FAIL"}]]
  check_end $name $pass
}
