# TIMING BY CLOCK
set summary [open $reports/place_timing.txt w]
puts $summary [format "%-10s %10s %12s %10s" clock "WNS (ps)" "TNS (ps)" failing]
foreach clock [lsort [lmap c [all_clocks] {get_property $c name}]] {
  set worst 1e9
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -path_delay max -to [get_clocks $clock] -group_path_count 100000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set slack [get_property $path slack]
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  puts $summary [format "%-10s %10.1f %12.1f %10d" $clock $worst $total $failing]
}
close $summary
puts [read [open $reports/place_timing.txt]]

report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $reports/place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt

# CELLS
set classes {}
set vt {}
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr classes sram
    continue
  }
  if {[string match TAPCELL* $name]} {
    dict incr classes tap
    continue
  }
  switch -glob $name {
    SDF* - DFF* - ICG* {dict incr classes sequential}
    BUF* - HB* {dict incr classes buffer}
    INV* {dict incr classes inverter}
    TIE* {dict incr classes tie}
    default {dict incr classes logic}
  }
  regexp {_([A-Z]+)$} $name - flavour
  dict incr vt $flavour
  incr count
}
set cells [open $reports/place_cells.txt w]
dict for {class number} $classes {
  puts $cells [format "%-12s %7d" $class $number]
}
dict for {flavour number} $vt {
  puts $cells [format "Vt %-4s %7d  %5.1f%%" $flavour $number [expr {100.0 * $number / $count}]]
}
close $cells
puts [read [open $reports/place_cells.txt]]
