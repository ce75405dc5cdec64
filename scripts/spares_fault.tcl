# Makes a bad copy of a placed database for the spare check to fail on: a spare gate without
# dont_touch, a spare flop with it, a spare input cut from its tie, a spare flop off the clock and a
# hole of 70 um without spares.
source flow/setup.tcl
read_db $::env(QFE_CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# DONT_TOUCH
[$block findInst spare_nand2_0000] setDoNotTouch 0
[$block findInst spare_sdff_0000] setDoNotTouch 1

# CUT INPUT
set inst [$block findInst spare_nor2_0001]
set pin [$inst findITerm A]
set net [$pin getNet]
$inst setDoNotTouch 0
$net setDoNotTouch 0
$pin disconnect
$inst setDoNotTouch 1
$net setDoNotTouch 1

# UNCLOCKED FLOP
[[$block findInst spare_sdff_0001] findITerm CLK] disconnect

# HOLE
# Every spare within 35 um of group 0050's tie cell goes, with its tie nets.
lassign [[$block findInst spare_tielo_0050] getLocation] centre_x centre_y
set reach [expr {35 * $dbu}]
set removed 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {abs($x - $centre_x) > $reach || abs($y - $centre_y) > $reach} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match spare_tie_* [$net getName]]} {
      $net setDoNotTouch 0
    }
  }
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  incr removed
}
foreach net [$block getNets] {
  if {[string match spare_tie_* [$net getName]] && [llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "damage: $removed spares removed around [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}] um"
write_db $::env(QFE_DAMAGED_DB)
