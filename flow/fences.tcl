# join_fences puts each new cell into an rx fence when its name carries the
# fence's u_rxN/ prefix (buffers from timing-driven placement), or when it is a
# buffer, inverter or tie cell whose signal nets reach only that fence's cells
# and its lane's ports (port and repair buffers). New cells join no group by
# themselves, and would be legalized outside. Nets of more than 32 pins (clocks,
# resets, scan enable) decide nothing and are skipped.
proc join_fences {} {
  set block [ord::get_db_block]
  set joined 0
  set candidates {}
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL"} {
      continue
    }
    if {[regexp {^u_rx(\d)/} [$inst getName] - lane]} {
      [$block findGroup rx_fence$lane] addInst $inst
      incr joined
    } elseif {[regexp {^(BUF|HB|INV|TIE)} [[$inst getMaster] getName]]} {
      lappend candidates $inst
    }
  }

  set changed 1
  while {$changed} {
    set changed 0
    set left {}
    foreach inst $candidates {
      set fences {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 32} {
          continue
        }
        foreach other [$net getITerms] {
          set group [[$other getInst] getGroup]
          if {[$other getInst] eq $inst} {
            continue
          } elseif {$group eq "NULL"} {
            lappend fences none
          } else {
            lappend fences [$group getName]
          }
        }
        foreach bterm [$net getBTerms] {
          if {[regexp {^rx(\d)_|^rx_clk(\d)$|^rx_rst_n(\d)$} [$bterm getName] - a b c]} {
            lappend fences rx_fence$a$b$c
          } else {
            lappend fences none
          }
        }
      }
      set fences [lsort -unique $fences]
      if {[llength $fences] == 1 && $fences ne "none"} {
        [$block findGroup $fences] addInst $inst
        incr joined
        set changed 1
      } else {
        lappend left $inst
      }
    }
    set candidates $left
  }
  puts "join_fences: $joined cells joined an rx fence"
}
