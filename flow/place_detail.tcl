source flow/setup.tcl
set build $::env(QFE_BUILD)
read_db $build/4_1_global.odb
read_sdc constraints/plan_a.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7 -clock M4-M7

# PORT BUFFERS
# Every switching port gets a buffer of its own, so that no port meets logic directly.
buffer_ports -inputs -outputs

# REPAIR AND LEGALIZE
# The scan ports are constants in plan_a, and repair passes constant nets by. Their case analysis is
# lifted for the slew and load repair, so that the scan_en tree is sized like any other net.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
check_placement -verbose

write_db $build/4_place.odb
write_def $build/4_place.def
write_verilog $build/4_place.v
