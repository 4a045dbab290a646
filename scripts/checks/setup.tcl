set check_root [file normalize [file join [file dirname [info script]] .. ..]]
set check_build $check_root/build/checks
file mkdir $check_build

proc check_end {name pass} {
  if {$pass} {
    puts "CHECK PASS $name"
    exit 0
  }
  puts "CHECK FAIL $name"
  exit 1
}

proc check_fail {name reason} {
  puts "error: $reason"
  check_end $name 0
}

# check_run runs a check's body and turns any Tcl error into a failure of that check.
proc check_run {name body} {
  if {[catch {uplevel #0 $body} message]} {
    puts $::errorInfo
    check_fail $name $message
  }
}

# DATABASE CHOICE
# CHECK_DB names a database. Otherwise the routed 6_final.odb is taken when it exists, else the furthest of
# route, tree and placement. A later stage's file that is older than an earlier one's is stale and left out.
proc check_database {} {
  if {[info exists ::env(CHECK_DB)] && $::env(CHECK_DB) ne ""} {
    return [file join [pwd] $::env(CHECK_DB)]
  }
  set flow $::check_root/build/flow
  if {[file exists $flow/6_final.odb]} {
    return $flow/6_final.odb
  }
  set found ""
  set newest 0
  foreach name {3_place.odb 4_cts.odb 5_2_route.odb} {
    if {![file exists $flow/$name]} {
      continue
    }
    if {[file mtime $flow/$name] < $newest} {
      puts "note: $name is older than [file tail $found] and is left out as stale"
      continue
    }
    set found $flow/$name
    set newest [file mtime $found]
  }
  if {$found eq ""} {
    error "no database: none of 6_final.odb, 5_2_route.odb, 4_cts.odb, 3_place.odb in $flow"
  }
  if {[file exists $flow/1_synth.v] && [file mtime $found] < [file mtime $flow/1_synth.v]} {
    puts "note: [file tail $found] is older than 1_synth.v and may come from an earlier netlist"
  }
  return $found
}

proc check_stage {path} {
  set tail [file tail $path]
  foreach {pattern stage} {6_* final 5_* route 4_* cts 3_* place 2_* floorplan} {
    if {[string match $pattern $tail]} {
      return $stage
    }
  }
  return "not a flow stage"
}

proc check_platform {} {
  set platform $::check_root/build/flow/platform.tcl
  if {![file exists $platform]} {
    error "$platform is missing (make synth writes it)"
  }
  uplevel #0 [list source $platform]
}

# check_open reads the database alone, for checks that need no timing.
proc check_open {database} {
  if {![file exists $database]} {
    error "database $database does not exist"
  }
  read_db $database
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    error "database $database holds no block"
  }
  puts "database: $database (stage: [check_stage $database], [check_routed $block] routed nets)"
  return $block
}

proc check_routed {block} {
  set count 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      incr count
    }
  }
  return $count
}

# CORNERS
# One corner a session: with several corners loaded some figures mix. The typical corner takes the TT files beside the
# slow corner's SS files. The SRAMs have one view, which serves every corner.
proc check_corner {corner database} {
  check_platform
  source $::PLATFORM_DIR/liberty_suppressions.tcl
  switch $corner {
    slow {
      set libraries $::LIB_FILES
    }
    typical {
      set libraries {}
      foreach library $::LIB_FILES {
        if {[string match *_SS_* [file tail $library]]} {
          set library [file join [file dirname $library] [string map {_SS_ _TT_} [file tail $library]]]
          if {![file exists $library]} {
            error "no typical view $library"
          }
        }
        lappend libraries $library
      }
    }
    fast {
      set libraries [concat $::BC_NLDM_LIB_FILES $::ADDITIONAL_LIBS]
    }
    default {
      error "unknown corner $corner"
    }
  }
  foreach library $libraries {
    read_liberty $library
  }
  set block [check_open $database]
  source $::PLATFORM_DIR/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-01
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-01
  return $block
}

# PARASITICS
# A routed database is extracted with the platform's rules, or takes sign-off's SPEF when one is newer than the
# database. CHECK_SIGNOFF names the one sign-off run folder to take it from. Otherwise the placement estimate is used, and every figure is marked as an estimate.
proc check_parasitics {block database corner name} {
  set unplaced 0
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      incr unplaced
    }
  }
  if {$unplaced > 0} {
    error "$unplaced instances are not placed, so no wire can be estimated"
  }
  if {[check_routed $block] == 0} {
    estimate_parasitics -placement
    return "estimate"
  }
  # Sign-off names its extractions by corner (SS, TT, FF).
  set spef ""
  set tag [dict get {slow SS typical TT fast FF} $corner]
  set runs $::check_root/build/signoff/*
  if {[info exists ::env(CHECK_SIGNOFF)] && $::env(CHECK_SIGNOFF) ne ""} {
    set runs [file join [pwd] $::env(CHECK_SIGNOFF)]
  }
  foreach candidate [lsort [glob -nocomplain $runs/parasitics/*.spef]] {
    if {[file mtime $candidate] > [file mtime $database]} {
      set spef $candidate
      if {[file tail $candidate] eq "$tag.spef"} {
        break
      }
    }
  }
  if {$spef eq ""} {
    set spef $::check_build/${name}_$corner.spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::PLATFORM_DIR/rcx_patterns.rules
    write_spef $spef
  }
  read_spef $spef
  return "extracted ([file tail $spef])"
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}
