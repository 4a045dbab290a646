set flow_dir [file dirname [info script]]
source $::env(FLOW_BUILD)/platform.tcl
read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef $ADDITIONAL_LEFS {
  read_lef $lef
}
source $flow_dir/libraries.tcl
read_verilog $::env(FLOW_BUILD)/1_synth.v
link_design pawnee_ras

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc snap {value grid {offset 0.0}} {
  return [format %.3f [expr {$offset + $grid * round(($value - $offset) / $grid)}]]
}

# CELL AREA
set cell_area 0.0
set sram_area 0.0
set rx_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[string match u_rx0/* [$inst getName]]} {
    set rx_area [expr {$rx_area + $area}]
  }
}

# OUTLINE
# The height is a multiple of 2.16 um, the common multiple of the 0.27 um row and
# the 0.048 um M4 pitch, so that macros flush with the north edge keep their M4
# pins on track.
set core_area [expr {($cell_area + $sram_area) / 0.54}]
set height [snap [expr {sqrt($core_area / 5.0)}] 2.16]
set width [format %.3f [expr {5 * $height}]]

# The core is one row inside the die at the south and north, and ten sites
# inside at the west and east, so that no rail or strap reaches the die edge and
# becomes a supply pin there. The macros reach the north die edge.
set core_x0 0.54
set core_x1 [expr {$width - 0.54}]
initialize_floorplan -die_area "0 0 $width $height" -core_area "$core_x0 0.27 $core_x1 [expr {$height - 0.27}]" \
  -site $PLACE_SITE
source $PLATFORM_DIR/openRoad/make_tracks.tcl

set scale [expr {$width / 290.0}]

# MACROS AND FENCES
# Positions are the plan's, to scale at a width of 290 um. R0 puts the pins on the
# west edge and MY on the east edge. Each macro is found by its master and a
# pattern of its hierarchical name.
set macros {
  log     fakeram7_64x28     *             0    MY
  cwbuf0  fakeram7_256x32    *cwbuf0[./]*  52   R0
  retire0 fakeram_256x64     *retire0[./]* 65   MY
  cwbuf1  fakeram7_256x32    *cwbuf1[./]*  85   MY
  acc01   fakeregfile_128x64 *acc01[./]*   98   MY
  acc23   fakeregfile_128x64 *acc23[./]*   170  R0
  cwbuf2  fakeram7_256x32    *cwbuf2[./]*  197  R0
  retire1 fakeram_256x64     *retire1[./]* 210  R0
  cursor  fakeram7_256x34    *             232  R0
  cwbuf3  fakeram7_256x32    *cwbuf3[./]*  270  R0
}

# A fence is filled to 55% by its rx_channel as synthesized, which leaves room
# for the scan flops and buffers. It is 18 um tall, or 21.6 um where it would
# otherwise be wider than 26 um, stays 2 um below the accumulators above it, and
# is at least 22 um wide.
set fence_height 18.09
if {$rx_area / 0.55 / $fence_height > 26.0} {
  set fence_height 21.6
}
set fence_height [expr {min($fence_height, 0.27 * floor(($height - 33.6 - 2.0) / 0.27))}]
set fence_width [snap [expr {max(22.0, $rx_area / 0.55 / $fence_height)}] 0.054]
set lanes {36 109 181 254}

set objects {}
foreach {role master pattern x orient} $macros {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro $role: [llength $found] instances of $master match $pattern"
  }
  set inst [lindex $found 0]
  set macro_width [microns [[$inst getMaster] getWidth]]
  set macro_height [microns [[$inst getMaster] getHeight]]
  set pins [expr {$orient eq "R0" ? "west" : "east"}]
  lappend objects [list $role $inst [expr {$x * $scale}] $macro_width [expr {$height - $macro_height}] $height $pins $orient]
}
foreach lane {0 1 2 3} centre $lanes {
  set x [expr {$centre * $scale - $fence_width / 2.0}]
  lappend objects [list fence$lane {} $x $fence_width 0.0 $fence_height none {}]
}
set objects [lsort -real -index 2 $objects]

# Objects that share part of the height keep 5 um before a pin edge and 2 um
# behind a back edge. Each object takes its plan position, held between the
# positions it has when everything is packed to the west and to the east.
proc gap {west east} {
  if {[lindex $west 6] eq "east" || [lindex $east 6] eq "west" || [string match fence* [lindex $west 0][lindex $east 0]]} {
    return 5.0
  }
  return 2.0
}

proc conflict {a b} {
  return [expr {[lindex $a 4] < [lindex $b 5] + 1.0 && [lindex $b 4] < [lindex $a 5] + 1.0}]
}

proc ceil_site {x} {
  return [expr {0.054 * ceil($x / 0.054 - 1e-6)}]
}

proc floor_site {x} {
  return [expr {0.054 * floor($x / 0.054 + 1e-6)}]
}

set count [llength $objects]
for {set i 0} {$i < $count} {incr i} {
  set object [lindex $objects $i]
  set west_limit($i) $core_x0
  for {set j 0} {$j < $i} {incr j} {
    set other [lindex $objects $j]
    if {[conflict $object $other]} {
      set west_limit($i) [ceil_site [expr {max($west_limit($i), $west_limit($j) + [lindex $other 3] + [gap $other $object])}]]
    }
  }
}
for {set i [expr {$count - 1}]} {$i >= 0} {incr i -1} {
  set object [lindex $objects $i]
  set east_limit($i) [floor_site [expr {$core_x1 - [lindex $object 3]}]]
  for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
    set other [lindex $objects $j]
    if {[conflict $object $other]} {
      set east_limit($i) [floor_site [expr {min($east_limit($i), $east_limit($j) - [gap $object $other] - [lindex $object 3])}]]
    }
  }
  if {$east_limit($i) < $west_limit($i)} {
    error "[lindex $object 0] does not fit in a die $width um wide"
  }
}

set placed {}
for {set i 0} {$i < $count} {incr i} {
  lassign [lindex $objects $i] role inst x object_width bottom top pins orient
  set x [ceil_site [expr {min(max($x, $west_limit($i)), $east_limit($i))}]]
  foreach other $placed {
    if {[conflict [lindex $objects $i] $other]} {
      set x [ceil_site [expr {max($x, [lindex $other 2] + [lindex $other 3] + [gap $other [lindex $objects $i]])}]]
    }
  }
  lappend placed [list $role $inst $x $object_width $bottom $top $pins $orient]
}

set fences {}
foreach object $placed {
  lassign $object role inst x object_width bottom top pins orient
  if {$inst ne ""} {
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($bottom * $dbu)}]
    $inst setPlacementStatus FIRM
    dict set macro_box $role [list $x $bottom [expr {$x + $object_width}] $top]
  } else {
    dict set fences $role [list $x $bottom [expr {$x + $object_width}] $top]
  }
}

# RX FENCES
foreach lane {0 1 2 3} {
  lassign [dict get $fences fence$lane] x0 y0 x1 y1
  set region [odb::dbRegion_create $block rx_fence$lane]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region rx_fence$lane]
  foreach inst [$block getInsts] {
    if {[string match u_rx$lane/* [$inst getName]]} {
      $group addInst $inst
    }
  }
}

# PINS
# place_pin_row puts a list of pins on one edge, the first at position and the
# rest at pitch, each on a track of its layer.
proc place_pin_row {pins edge position pitch} {
  global width height
  foreach pin $pins {
    switch $edge {
      south {place_pin -pin_name $pin -layer M5 -location "[snap $position 0.048 0.012] 0" -pin_size {0.024 0.2} -force_to_die_boundary}
      north {place_pin -pin_name $pin -layer M5 -location "[snap $position 0.048 0.012] $height" -pin_size {0.024 0.2} -force_to_die_boundary}
      west  {place_pin -pin_name $pin -layer M4 -location "0 [snap $position 0.048 0.012]" -pin_size {0.2 0.024} -force_to_die_boundary}
    }
    set position [expr {$position + $pitch}]
  }
}

proc bus {name count} {
  set bits {}
  for {set i 0} {$i < $count} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Receive lanes, in PHY order with rx_clkN at the centre
foreach lane {0 1 2 3} centre $lanes {
  set data [bus rx${lane}_data 32]
  set pins [concat [lrange $data 0 16] rx_clk$lane [lrange $data 17 31] rx${lane}_valid rx_rst_n$lane]
  place_pin_row $pins south [expr {$centre * $scale - 17 * 0.48}] 0.48
}

# Command and hold ports, with core_clk at the die centre between the accumulators
set pins [concat [bus cmd_data 128] cmd_last cmd_valid cmd_ready core_clk core_rst_n por_n \
  hw_req_valid [bus hw_req_stripe 32] hw_rsp_valid hw_rsp_hold]
set clock_index [lsearch $pins core_clk]
set west_room [expr {$width / 2.0 - [lindex [dict get $macro_box acc01] 2] - 5.0}]
set east_room [expr {[lindex [dict get $macro_box acc23] 0] - 5.0 - $width / 2.0}]
set pitch [expr {0.048 * floor(min($west_room / $clock_index, $east_room / ([llength $pins] - 1 - $clock_index)) / 0.048)}]
set pitch [expr {min($pitch, 0.48)}]
if {$pitch < 0.096} {
  error "north pins need a pitch of $pitch um between the accumulators"
}
place_pin_row $pins north [expr {$width / 2.0 - $clock_index * $pitch}] $pitch

# APB and scan ports on the west edge, below the error log
set pins [concat scan_en]
for {set k 0} {$k < 14} {incr k} {
  lappend pins "scan_in\[$k\]" "scan_out\[$k\]"
}
lappend pins apb_clk apb_rst_n apb_psel apb_penable apb_pwrite {*}[bus apb_paddr 12] {*}[bus apb_pstrb 4] \
  {*}[bus apb_pprot 3] {*}[bus apb_pwdata 32] {*}[bus apb_prdata 32] apb_pready apb_pslverr ras_irq
set top [expr {[lindex [dict get $macro_box log] 1] - 2.0}]
set pitch [expr {min(0.48, 0.048 * floor(($top - 2.0) / [llength $pins] / 0.048))}]
place_pin_row $pins west 2.0 $pitch

foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no pin"
  }
}

# ROWS AND TAPS
# Rows beside a macro that are shorter than 14 um would get no tap, so they are
# removed with a 1 um halo round each macro.
tapcell -distance 25 -tapcell_master $TAP_CELL_NAME -endcap_master $TAP_CELL_NAME \
  -halo_width_x 1.0 -halo_width_y 1.0 -row_min_width 14.0

# REPORT
set report [open $::env(FLOW_BUILD)/reports/floorplan.txt w]
puts $report [format "die %.3f x %.3f um, core %.3f x %.3f um" $width $height [expr {$core_x1 - $core_x0}] [expr {$height - 0.54}]]
puts $report [format "cell area %.1f um2, SRAM area %.1f um2, utilization %.1f%%" $cell_area $sram_area \
  [expr {100.0 * ($cell_area + $sram_area) / (($core_x1 - $core_x0) * ($height - 0.54))}]]
puts $report [format "rx_channel area %.1f um2, fence %.3f x %.3f um" $rx_area $fence_width $fence_height]
foreach object $placed {
  lassign $object role inst x object_width bottom top pins orient
  puts $report [format "%-8s x %8.3f to %8.3f  y %7.3f to %7.3f  %s" $role $x [expr {$x + $object_width}] $bottom $top $orient]
}
close $report
puts [read [open $::env(FLOW_BUILD)/reports/floorplan.txt]]

write_db $::env(FLOW_BUILD)/2_1_floorplan.odb
