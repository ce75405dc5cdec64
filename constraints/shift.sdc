# MODE
set core_master ck_scan
set core_mux_output u_clock_control.u_mux.u_mux/Y

# CASE ANALYSIS
# scan_mode passes ck_scan through the core mux and the hclk and ts_clk root muxes, so every chain
# shifts on ck_scan. scan_en is left free, so shift and capture are both timed on the same 10 ns clock
# and its own path to the SE pins is checked against the tester's window (qfe_scan.sdc).
set_case_analysis 1 [get_ports scan_mode]

source constraints/qfe_clocks.sdc
source constraints/qfe_ports.sdc
source constraints/qfe_scan.sdc
source constraints/qfe_crossings.sdc
