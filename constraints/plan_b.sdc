# MODE
set core_master ck_b
set core_mux_output u_clock_control.u_mux.u_mux/Y

# CASE ANALYSIS
# Scan is off and PLL A's gate in the core clock mux is closed, so ck_core is ck_b alone.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_pins u_clock_control.u_gate_a.u_icg/ENA]

source constraints/qfe_clocks.sdc
source constraints/qfe_ports.sdc

# SCAN PORTS
# The chains carry no functional data in this mode, and scan_en holds every SI input off.
# scan_in is an asynchronous input here: a bound of one ck_a period, the shorter PLL period, and no
# hold check.
set_max_delay 941 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set scan_side [at_mean_arrival ck_scan]
set_output_delay {*}$scan_side -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_side -min 0 [get_ports {scan_out[*]}]
# The last flop of a chain runs on a functional clock with no fixed relation to ck_scan, so setup to
# scan_out is cut and its hold check stays.
set_false_path -setup -to [get_ports {scan_out[*]}]

source constraints/qfe_crossings.sdc
