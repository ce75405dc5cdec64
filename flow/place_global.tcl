source flow/setup.tcl
set build $::env(QFE_BUILD)
read_db $build/3_pdn.odb
read_sdc constraints/plan_a.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7 -clock M4-M7

# GLOBAL PLACEMENT
global_placement -timing_driven -density $::env(QFE_PLACE_DENSITY) -random_seed 1

# SCAN CHAINS
source flow/scan_stitch.tcl

# SPARE CELLS
# They come after the stitch, so no spare flop joins a chain.
source flow/spares.tcl

# LEGALIZE
# The checks after this stage judge legal places, so the cells go onto rows before repair starts.
detailed_placement

write_db $build/4_1_global.odb
write_def $build/4_1_global.def
write_verilog $build/4_1_global.v
