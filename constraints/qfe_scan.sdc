# SCAN PORTS
set scan_side [at_mean_arrival ck_scan]
set_input_delay {*}$scan_side -max 4000 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_side -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_side -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_side -min 0 [get_ports {scan_out[*]}]

# SCAN ENABLE
# The tester changes scan_en on the falling edge of ck_scan, within 2 ns either side, so the window is
# 3 to 7 ns after the rising edge. It counts from the mean arrival at the registers, as the other
# scan ports do, and leaves 3 ns for the scan_en tree before either rising edge.
set_input_delay {*}$scan_side -max 7000 [get_ports scan_en]
set_input_delay {*}$scan_side -min 3000 [get_ports scan_en]
