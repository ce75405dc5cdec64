set ::env(QFE_CORNERS) "slow fast"
source flow/setup.tcl
set_thread_count $::env(QFE_THREADS)
set build $::env(QFE_BUILD)
set mode $::env(QFE_MODE)
read_db $build/$::env(QFE_FROM).odb
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# HOLD IN ONE MODE
# The tree is shared by every mode, so each mode's hold is repaired on it in turn. Setup of the
# mode in hand is kept by the repair; plan_a's is checked again after the last mode. Every mode
# takes 10 ps, which covers what routing takes from 99% of the links; the ECO stages repair the rest
# on extracted parasitics.
repair_timing -hold -hold_margin $::env(QFE_HOLD_MARGIN)
detailed_placement
check_placement -verbose
puts "hold $mode: setup [format %.1f [worst_slack -max]] hold [format %.1f [worst_slack -min]]"

write_db $build/$::env(QFE_TO).odb
