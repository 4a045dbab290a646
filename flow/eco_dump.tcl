# Netlist dump of the open database for flow/eco_cones.py: one line per instance
# (I name master x y status, x and y the centre in database units), one per
# connected pin (P pin direction net) and one per port (B name direction net).
# Power and ground pins are left out.
proc eco_dump {path} {
  set block [ord::get_db_block]
  set out [open $path w]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    puts $out "I [$inst getName] [$master getName] $x $y [$inst getPlacementStatus]"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      puts $out "P [[$iterm getMTerm] getName] [$iterm getIoType] [$net getName]"
    }
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    puts $out "B [$bterm getName] [$bterm getIoType] [$net getName]"
  }
  close $out
}
