source flow/setup.tcl
source tests/scan/trace.tcl
read_db $::env(QFE_SCAN_DB)
set block [ord::get_db_block]

if {[info exists ::env(QFE_SCAN_NETLIST)]} {
  write_verilog $::env(QFE_SCAN_NETLIST)
}

set out [open $::env(QFE_SCAN_CHAINS) w]
write_chains $block $out
close $out
