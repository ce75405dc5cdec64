read_db $::env(QFE_CHECK_DB)
set database [ord::get_db]

# SWAP TO SLVT
# Every other RVT and LVT cell that is free to change takes its SLVT twin, which lifts the share well
# over the limit. The clock group and the spare gates are dont_touch.
set index 0
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[$inst isDoNotTouch]} {
    continue
  }
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem]} {
    continue
  }
  if {[incr index] % 2} {
    continue
  }
  set twin [$database findMaster ${stem}SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "damage: $swapped cells swapped to SLVT"

write_db $::env(QFE_DAMAGED_DB)
