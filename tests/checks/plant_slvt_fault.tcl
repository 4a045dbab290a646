source [file join [file dirname [info script]] .. .. scripts checks setup.tcl]

# Every LVT and RVT cell swapped for its SLVT twin
set block [check_open [check_database]]
set db [ord::get_db]
set swapped 0
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {[string match TAPCELL* $cell] || ![regexp {^(.*_ASAP7_75t_)(L|R)$} $cell -> base]} {
    continue
  }
  set twin [$db findMaster ${base}SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "planted: $swapped cells swapped to SLVT"
file mkdir $check_build/faults
write_db $check_build/faults/slvt.odb
