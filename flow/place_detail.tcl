source flow/setup.tcl
set build $::env(QFE_BUILD)
read_db $build/4_1_global.odb
read_sdc constraints/plan_a.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7 -clock M4-M7

# PORT BUFFERS
# Every switching port gets a buffer of its own, so that no port meets logic directly. buffer_ports
# passes constant nets by and will not drive a dont_touch load, so the scan ports' case analysis is
# lifted around it (scan_en switches in shift), and so is dont_touch on the clock group's reset
# synchronizers, which hang on core_rst_n.
unset_case_analysis [get_ports {scan_en scan_mode}]
set block [ord::get_db_block]

# Timing-driven global placement can leave a buffer of its own as the only load of an input port.
# buffer_ports takes that for the port's buffer, and repair_timing may later remove it, so that the
# port meets logic after all. Such buffers go before the port buffers are inserted.
set port_rebuffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {[$inst getSourceType] eq "TIMING" && [string match "BUF*" [[$inst getMaster] getName]]} {
    lappend port_rebuffers [$inst getName]
  }
}
puts "port buffers: [llength $port_rebuffers] placement buffers on input ports removed"
if {[llength $port_rebuffers] > 0} {
  remove_buffers [get_cells $port_rebuffers]
}

set held {}
foreach iterm [[$block findNet core_rst_n] getITerms] {
  if {[[$iterm getInst] isDoNotTouch]} {
    lappend held [$iterm getInst]
    [$iterm getInst] setDoNotTouch 0
  }
}
buffer_ports -inputs -outputs
foreach inst $held {
  $inst setDoNotTouch 1
}
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# REPAIR AND LEGALIZE
# The scan ports are constants in plan_a, and repair passes constant nets by. Their case analysis is
# lifted for the slew and load repair, after the parasitics are estimated with it in place. The
# scan_en tree then keeps the buffering of global placement, which reaches the SE pins in about
# 0.95 ns at SS. Estimated on the tree's long wires, repair_design added repeaters until it took
# 2.8 ns.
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
