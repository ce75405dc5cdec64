# Makes a bad copy of a placed database for the floorplan check to fail on: one bank turned to R0 and
# one cell moved into a bank channel.
source flow/setup.tcl
read_db $::env(QFE_CHECK_DB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_2048x39"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
    break
  }
}
set channel [$block getBlockages]
set box [[lindex $channel 0] getBBox]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {[$box xMin] + 540}] [expr {[$box yMin] + 2700}]
    break
  }
}

# and a buffer into the clock control group's keep-out
lassign [[odb::dbStringProperty_find $block clock_group_keepout] getValue] left bottom right top
foreach inst [$block getInsts] {
  if {[string match BUFx2_* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
    $inst setLocation $left $bottom
    break
  }
}
write_db $::env(QFE_DAMAGED_DB)
