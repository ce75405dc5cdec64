source flow/setup.tcl
read_db $::env(QFE_CHECK_DB)
read_sdc constraints/plan_a.sdc
set block [ord::get_db_block]
set database [ord::get_db]
set buffer [$database findMaster BUFx2_ASAP7_75t_R]

proc add_buffer {name x y input} {
  global block buffer
  set inst [odb::dbInst_create $block $buffer $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_out]
  [$inst findITerm Y] connect $output
  return $output
}

# LATE REGISTER
# One ck_core flop is hung behind a chain of small buffers placed on top of it.
set registers {}
foreach inst [all_registers -clock ck_core -cells] {
  if {![string match fakeram7_* [get_property $inst ref_name]]} {
    lappend registers [get_full_name $inst]
  }
}
set victim [$block findInst [lindex [lsort $registers] 0]]
set clock_pin [$victim findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect
lassign [$victim getLocation] x y
for {set stage 0} {$stage < 24} {incr stage} {
  set net [add_buffer clock_fault_chain_$stage $x $y $net]
}
$clock_pin connect $net
puts "damage: [$victim getName] behind 24 buffers"

# WEAK SRAM DRIVER
# One SRAM clock pin is fed by a small buffer at the far corner of the core, so its wire is long.
set memory [$block findInst u_rs_decoder.u_buffer.u_macro]
set clock_pin [$memory findITerm clk]
set net [$clock_pin getNet]
$clock_pin disconnect
set core [$block getCoreArea]
set net [add_buffer clock_fault_far [$core xMin] [expr {[$core yMax] - 1080}] $net]
$clock_pin connect $net
puts "damage: [$memory getName] clock from the far corner"

write_db $::env(QFE_DAMAGED_DB)
