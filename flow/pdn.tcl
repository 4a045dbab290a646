set ::flow_input 2_1_floorplan.odb
set flow_dir [file dirname [info script]]
source $flow_dir/libraries.tcl

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0

# Via arrays between M6 and M7, and between M8 and M9, need wider cut pitches than
# pdngen's defaults to meet the via spacing rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM GRIDS
# The SRAM supply pins are M4 bars across each macro, and each macro draws its
# whole current from their middle. Over the macros the M5 straps are twice as
# dense as in the core, so that every bar meets a strap within 1.35 um. The log
# SRAM is 6 um tall in the north-west corner, where one M6 strap of each net and
# the M7 straps at its edges carried all of its current (5.3% static drop), so
# its grid also doubles M6 and puts M7 straps across it. M8 and M9 carry no
# signals, so they are dense everywhere: M8 at 5.4 um puts a strap of each net
# along the north edge as well.
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend masters [[$inst getMaster] getName]
  }
}
set masters [lsort -unique $masters]
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [lsearch -all -inline -not $masters fakeram7_64x28] \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

define_pdn_grid -name log_sram -voltage_domains CORE -macro -cells fakeram7_64x28 -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid log_sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_stripe -grid log_sram -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.6
add_pdn_stripe -grid log_sram -layer M7 -width 0.544 -spacing 0.256 -pitch 2.7 -offset 0.4
add_pdn_connect -grid log_sram -layers {M4 M5}
add_pdn_connect -grid log_sram -layers {M5 M6}
add_pdn_connect -grid log_sram -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid log_sram -layers {M7 M8}

pdngen

# SUPPLY PINS
# The block is fed from M9 alone. The SRAM grids' M5 and M7 straps of the
# macros along the north edge run through their halo to the die edge, and
# pdngen gave the supply pins a shape at each end there. A supply has one pin
# holding all of its shapes, so the pin is made again from its M9 shapes alone;
# the straps stay.
set removed 0
foreach supply {VDD VSS} {
  foreach bterm [[[ord::get_db_block] findNet $supply] getBTerms] {
    foreach bpin [$bterm getBPins] {
      set kept {}
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq "M9"} {
          lappend kept [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } else {
          incr removed
        }
      }
      if {![llength $kept]} {
        error "supply pins: a pin of $supply has no M9 shape"
      }
      set status [$bpin getPlacementStatus]
      odb::dbBPin_destroy $bpin
      set bpin [odb::dbBPin_create $bterm]
      foreach box $kept {
        odb::dbBox_create $bpin {*}$box
      }
      $bpin setPlacementStatus $status
    }
  }
}
puts "pdn: $removed pin shapes below M9 removed"

check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(FLOW_BUILD)/2_2_pdn.odb
