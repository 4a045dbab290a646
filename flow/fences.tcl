# join_fences puts each new cell into an rx fence when its name carries the
# fence's u_rxN/ prefix (buffers from timing-driven placement), or when its signal
# nets reach only that fence's cells and its lane's ports (port and repair
# buffers). New cells join no group by themselves, and would be legalized outside.
proc join_fences {} {
  set block [ord::get_db_block]
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] eq "NULL" && [regexp {^u_rx(\d)/} [$inst getName] - lane]} {
      [$block findGroup rx_fence$lane] addInst $inst
      incr joined
    }
  }
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
        continue
      }
      set fences {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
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
      }
    }
  }
  puts "join_fences: $joined cells joined an rx fence"
}
