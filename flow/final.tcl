source flow/setup.tcl
set_thread_count $::env(QFE_THREADS)
set build $::env(QFE_BUILD)
read_db $build/$::env(QFE_FROM).odb

# FILL
# Decaps take the wide gaps, so the rows fill with about a tenth of the cells that fillers alone need.
set fillers {}
foreach vt {R L SL} {
  foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${size}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

write_db $build/6_final.odb
write_def $build/6_final.def
# The netlist for simulation leaves out the cells that have no logic.
write_verilog -remove_cells [concat $fillers {TAPCELL_ASAP7_75t_R TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_SL}] $build/6_final.v
