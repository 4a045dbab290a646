# CELLS AND NETS OF EACH DATABASE
proc footprint {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {}
}

proc load_block {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

proc cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    dict set cells [$inst getName] [list [footprint [[$inst getMaster] getName]] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    set pins [lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]]
    set data {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      for {set index 0} {$index < [$wire length]} {incr index} {
        lappend data [$wire getOpcode $index] [$wire getData $index]
      }
    }
    dict set nets [$net getName] [list $pins $data]
  }
  return $nets
}

set before_block [load_block $::env(ECO_BEFORE)]
set after_block [load_block $::env(ECO_AFTER)]
set cells_before [cells $before_block]
set cells_after [cells $after_block]
set nets_before [nets $before_block]
set nets_after [nets $after_block]

# EDITED CELLS AND NETS
# A net is edited when its pins differ, or when one of its cells was added,
# removed, resized or moved.
set edited_cells {}
foreach name [lsort -unique [concat [dict keys $cells_before] [dict keys $cells_after]]] {
  if {![dict exists $cells_before $name] || ![dict exists $cells_after $name]
      || [dict get $cells_before $name] ne [dict get $cells_after $name]} {
    dict set edited_cells $name 1
  }
}
# ECO_RELEASED names the nets that the stage released after the router
# stopped on them. They may change, and are counted apart.
# Names are split at white space and keep their backslashes.
set released [expr {[info exists ::env(ECO_RELEASED)] ? [regexp -all -inline {\S+} $::env(ECO_RELEASED)] : {}}]
set edited 0
set kept 0
set changed {}
dict for {name item} $nets_before {
  lassign $item pins data
  set touched [expr {![dict exists $nets_after $name] || [lindex [dict get $nets_after $name] 0] ne $pins}]
  foreach pin $pins {
    if {[dict exists $edited_cells [file dirname $pin]]} {
      set touched 1
    }
  }
  if {$touched} {
    incr edited
  } elseif {$name in $released} {
    continue
  } elseif {[lindex [dict get $nets_after $name] 1] eq $data} {
    incr kept
  } else {
    lappend changed $name
  }
}
set added 0
foreach name [dict keys $nets_after] {
  if {![dict exists $nets_before $name]} {
    incr added
  }
}

puts "cells added, removed, resized or moved: [dict size $edited_cells] ([lrange [dict keys $edited_cells] 0 9])"
puts "nets: [dict size $nets_before] before, [dict size $nets_after] after, $added new"
puts "edited nets: $edited"
puts "nets released by the stage: [llength $released] ($released)"
puts "untouched nets with the same wire: $kept"
puts "untouched nets whose wire changed: [llength $changed] ([lrange $changed 0 9])"
if {[llength $changed]} {
  exit 1
}
