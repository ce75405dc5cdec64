source flow/setup.tcl
source flow/clock_group_check.tcl
set_thread_count $::env(QFE_THREADS)
set build $::env(QFE_BUILD)
read_db $build/5_2_hold_shift.odb
read_sdc constraints/plan_a.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7 -clock M4-M7

# GLOBAL ROUTE
# A third of each layer is held back for the detailed router, which kept the trial's overflow at 12.
set_global_routing_layer_adjustment M2-M7 0.3
global_route -congestion_report_file $build/reports/6_congestion.rpt
set ::clock_tree_built 1
read_sdc constraints/plan_a.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
puts "route: global setup [format %.1f [worst_slack -max]] hold [format %.1f [worst_slack -min]]"
write_db $build/6_1_global_route.odb

# DETAILED ROUTE
detailed_route -output_drc $build/reports/6_route_drc.rpt
clock_group_check route
write_db $build/6_route.odb
write_def $build/6_route.def
