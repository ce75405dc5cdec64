source flow/setup.tcl
set_thread_count $::env(QFE_THREADS)
set views $::env(QFE_VIEWS_DIR)
read_db $::env(QFE_VIEWS_DB)

# ABSTRACT
# Every routed layer is blocked over the block, so the chip routes over it only from M8 up.
write_abstract_lef -bloat_occupied_layers $views/qfe.lef

# NETLIST WITH FILL AND TAP CELLS
write_verilog $views/qfe_physical.v
puts "abstract: $views/qfe.lef and $views/qfe_physical.v written"
