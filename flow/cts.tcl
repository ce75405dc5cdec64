set ::env(QFE_CORNERS) "slow fast"
source flow/setup.tcl
set build $::env(QFE_BUILD)
read_db $build/4_place.odb
read_sdc constraints/plan_a.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# CLOCK PATH CELLS
# The PLL clock gates and the mux cells sit in every register's insertion, so they take the SLVT flavour
# of the same drive, as the tree's buffers do. That keeps ck_core under 350 ps from the PLL pins.
set clock_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[regexp {_ASAP7_75t_[RL]$} $master] && ([string match ICG* $master] || [string match u_clock_control.u_mux.* $name])} {
    regsub {_ASAP7_75t_[RL]$} $master _ASAP7_75t_SL fast_master
    $inst swapMaster [[ord::get_db] findMaster $fast_master]
    incr clock_cells
  }
}
puts "cts: $clock_cells clock path cells in SLVT"

# The mux cells keep the drive that the RTL gives them, because their rise and fall delays are
# matched to hold ck_core's duty cycle. The tree and the repairs would otherwise resize them.
set_dont_touch [get_cells u_clock_control.u_mux.*]

# CLOCK TREE
# Clock wires are estimated on M5, where the trunk runs. The tree's nets keep the default rule,
# because the router's tapers of the wide rule left M4 pieces below the deck's 44 nm width.
set_wire_rc -clock -layer M5
clock_tree_synthesis -apply_ndr none -root_buf BUFx16f_ASAP7_75t_SL -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}

# FORWARDED SAMPLE CLOCK
# The tree builder leaves the port buffer of smp_clk on its root net. It moves to the leaf that clocks
# the smp_valid register, so the neighbour's clock and the block's capture leave the tree together.
set block [ord::get_db_block]
set port_net [[$block findBTerm smp_clk] getNet]
foreach iterm [$port_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set port_buffer [$iterm getInst]
  }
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
foreach iterm [$port_buffer getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $capture_clock
  }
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
puts "cts: setup [format %.1f [worst_slack -max]] hold [format %.1f [worst_slack -min]]"

write_db $build/5_cts.odb
