source [file join [file dirname [info script]] setup.tcl]

set name util
set start_pct 54.0
set start_tolerance 2.5

proc area {box} {
  return [expr {double([$box dx]) * [$box dy]}]
}

proc cell_areas {block core scale} {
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
    error "no standard cells in [$block getName]"
  }
  return [list $areas $counts]
}

check_run $name {
  set database [check_database]
  set block [check_open $database]
  set scale [expr {double([$block getDbUnitsPerMicron]) ** 2}]
  set core [$block getCoreArea]
  set core_area [expr {[area $core] / $scale}]
  if {$core_area <= 0} {
    error "the database has no core area"
  }
  lassign [cell_areas $block $core $scale] areas counts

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

  # STARTING UTILISATION
  # The floorplan database of the same build holds the synthesized netlist before scan, tree and repair cells.
  if {[info exists ::env(CHECK_FLOORPLAN_DB)] && $::env(CHECK_FLOORPLAN_DB) ne ""} {
    set floorplan_database [file join [pwd] $::env(CHECK_FLOORPLAN_DB)]
  } else {
    set floorplan_database [file join [file dirname $database] 2_1_floorplan.odb]
  }
  if {![file exists $floorplan_database]} {
    error "no floorplan database at $floorplan_database"
  }
  set floorplan_db [odb::dbDatabase_create]
  odb::read_db $floorplan_db $floorplan_database
  set floorplan_block [[$floorplan_db getChip] getBlock]
  set floorplan_core [$floorplan_block getCoreArea]
  set floorplan_core_area [expr {[area $floorplan_core] / $scale}]
  if {$floorplan_core_area <= 0} {
    error "the floorplan database has no core area"
  }
  lassign [cell_areas $floorplan_block $floorplan_core $scale] start_areas start_counts
  set start_used [expr {[dict get $start_areas cells] + [dict get $start_areas taps] + [dict get $start_areas macros]}]
  set start [expr {100.0 * $start_used / $floorplan_core_area}]
  set start_ok [expr {abs($start - $start_pct) <= $start_tolerance}]
  puts [format "starting utilisation %.1f%% at the floorplan (%d cells), specification %.0f%% within %.1f points: %s" \
    $start [dict get $start_counts cells] $start_pct $start_tolerance [expr {$start_ok ? "met" : "missed"}]]
  set same_core [expr {[$floorplan_core xMin] == [$core xMin] && [$floorplan_core yMin] == [$core yMin] \
    && [$floorplan_core xMax] == [$core xMax] && [$floorplan_core yMax] == [$core yMax]}]
  puts "floorplan core equal to the checked database's: [expr {$same_core ? "yes" : "no"}]"
  check_end $name [expr {$start_ok && $same_core}]
}
