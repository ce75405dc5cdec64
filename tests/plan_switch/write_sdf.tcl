source flow/setup.tcl
set_thread_count $::env(QFE_THREADS)
read_db $::env(PLAN_SWITCH_DB)
read_spef $::env(PLAN_SWITCH_SPEF)

# DELAYS
# No mode constraints are read, so every clock net carries its real slew and no case analysis drops
# an arc of the mux. The inputs see the driver of the port constraints. The timer leaves out the
# arcs of asynchronous set and reset, so they are computed for the file alone.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
write_sdf -divider . -digits 4 -no_timestamp -compute_unused_arcs $::env(PLAN_SWITCH_SDF)
puts "sdf [lindex $corners 0]: wrote $::env(PLAN_SWITCH_SDF)"
