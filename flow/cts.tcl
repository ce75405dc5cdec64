set ::env(QFE_CORNERS) "slow fast"
source flow/setup.tcl
source flow/clock_group_check.tcl
set build $::env(QFE_BUILD)
read_db $build/4_place.odb
read_sdc constraints/plan_a.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# CLOCK TREE
# Clock wires are estimated on M5, where the trunk runs. The tree's nets keep the default rule,
# because the router's tapers of the wide rule left M4 pieces below the deck's 44 nm width.
set_wire_rc -clock -layer M5
clock_tree_synthesis -apply_ndr none -root_buf BUFx16f_ASAP7_75t_SL -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}

# FORWARDED SAMPLE CLOCK
# smp_clk leaves through a buffer of its own, moved to the leaf that clocks the smp_valid register,
# so the neighbour's clock and the block's capture leave the tree together. Behind the fixed root
# buffer the placement stage leaves the port on the root net unbuffered, so that buffer is made here.
set block [ord::get_db_block]
set port_term [$block findBTerm smp_clk]
set port_net [$port_term getNet]
set port_buffer ""
foreach iterm [$port_net getITerms] {
  if {[$iterm isOutputSignal] && [llength [$port_net getITerms]] == 1} {
    set port_buffer [$iterm getInst]
  }
}
# The port keeps a net of its own name, and the tree's root net, which had the port's name, becomes
# ck_core_tree. A port on a net of another name is read back from the parasitics as partly annotated.
if {$port_buffer eq ""} {
  set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx3_ASAP7_75t_SL] smp_clk_port]
  $port_net rename ck_core_tree
  set buffer_net [odb::dbNet_create $block smp_clk]
  $port_term disconnect
  $port_term connect $buffer_net
  [$port_buffer findITerm Y] connect $buffer_net
  [$port_buffer findITerm A] connect $port_net
}
set capture ""
set frontier [list [[$block findBTerm smp_valid] getNet]]
while {$capture eq "" && [llength $frontier] > 0} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[$inst findITerm CLK] ne "NULL"} {
        set capture $inst
        break
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend next [$out getNet]
        }
      }
    }
  }
  set frontier $next
}
set capture_clock [[$capture findITerm CLK] getNet]
[$port_buffer findITerm A] disconnect
[$port_buffer findITerm A] connect $capture_clock
if {[$port_buffer getPlacementStatus] eq "NONE"} {
  $port_buffer setLocation {*}[$capture getLocation]
  $port_buffer setPlacementStatus PLACED
}
set_dont_touch [get_cells [$port_buffer getName]]
puts "cts: smp_clk buffer [$port_buffer getName] on [$capture_clock getName] beside [$capture getName]"

set ::clock_tree_built 1
read_sdc constraints/plan_a.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > $build/reports/5_cts_skew.rpt
report_clock_latency > $build/reports/5_cts_latency.rpt
report_checks -from [get_ports smp_valid] -format full_clock_expanded > $build/reports/5_cts_smp_clk.rpt

# HOLD AT THE FAST CORNER
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
clock_group_check cts
puts "cts: setup [format %.1f [worst_slack -max]] hold [format %.1f [worst_slack -min]]"

write_db $build/5_cts.odb
