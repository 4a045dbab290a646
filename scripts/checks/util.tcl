source [file join [file dirname [info script]] setup.tcl]

set name util
set start_pct 54.0

proc area {box} {
  return [expr {double([$box dx]) * [$box dy]}]
}

check_run $name {
  set block [check_open [check_database]]
  set scale [expr {double([$block getDbUnitsPerMicron]) ** 2}]
  set core [$block getCoreArea]
  set core_area [expr {[area $core] / $scale}]
  if {$core_area <= 0} {
    error "the database has no core area"
  }

  # AREAS
  # Decap and fill count nowhere, as in sign-off's utilisation. A macro counts for its part inside the core.
  set areas [dict create cells 0.0 taps 0.0 macros 0.0 decap 0.0 fill 0.0]
  set counts [dict create cells 0 taps 0 macros 0 decap 0 fill 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell [$master getName]
    if {[$master isBlock]} {
      set kind macros
      set box [$inst getBBox]
      set width [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
      set height [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
      set size [expr {$width > 0 && $height > 0 ? double($width) * $height / $scale : 0.0}]
    } else {
      if {[string match TAPCELL* $cell]} {
        set kind taps
      } elseif {[string match DECAP* $cell]} {
        set kind decap
      } elseif {[string match FILLER* $cell]} {
        set kind fill
      } else {
        set kind cells
      }
      set size [expr {double([$master getWidth]) * [$master getHeight] / $scale}]
    }
    dict set areas $kind [expr {[dict get $areas $kind] + $size}]
    dict incr counts $kind
  }
  if {[dict get $counts cells] == 0} {
    error "no standard cells in the database"
  }

  # FIGURES
  puts [format "core %.1f x %.1f um, %.1f um2" [expr {[$core dx] / sqrt($scale)}] [expr {[$core dy] / sqrt($scale)}] $core_area]
  foreach kind {cells taps macros decap fill} {
    puts [format "%-7s %7d  %10.1f um2" $kind [dict get $counts $kind] [dict get $areas $kind]]
  }
  set used [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]}]
  set free [expr {$core_area - [dict get $areas macros]}]
  set utilisation [expr {100.0 * $used / $core_area}]
  set free_utilisation [expr {100.0 * ([dict get $areas cells] + [dict get $areas taps]) / $free}]
  puts [format "utilisation (cells, taps and macros over the core) %.1f%%" $utilisation]
  puts [format "standard-cell utilisation of the area free of macros %.1f%%" $free_utilisation]
  puts [format "starting utilisation at the floorplan %.0f%% (specification), reported only: the tree and repair add cells" $start_pct]
  check_end $name 1
}
