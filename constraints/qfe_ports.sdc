source /opt/signoff/sdc.tcl

# DRIVERS AND LOADS
# A session that writes timing views sets timing_view, since the view would count the clock port's
# driver into every arc.
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# SAMPLES
# The DDC neighbour launches its samples on smp_clk, so they count from that port.
set_input_delay -clock smp_clk -max 420 [get_ports {smp_i[*] smp_q[*] smp_valid}]
set_input_delay -clock smp_clk -min 0 [get_ports {smp_i[*] smp_q[*] smp_valid}]

# PORT CLOCKS
# In shift every register runs on ck_scan, so the bus and stream ports count from it.
set bus_clock hclk
set stream_clock ts_clk
if {$core_master eq "ck_scan"} {
  set bus_clock ck_scan
  set stream_clock ck_scan
}

# AHB
set bus_side [at_mean_arrival $bus_clock]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready ahb_hresetn}]
set_input_delay {*}$bus_side -max 1800 $ahb_inputs
set_input_delay {*}$bus_side -min 0 $ahb_inputs
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_output_delay {*}$bus_side -max 2000 $ahb_outputs
set_output_delay {*}$bus_side -min 0 $ahb_outputs

# TRANSPORT STREAM
set stream_side [at_mean_arrival $stream_clock]
set_input_delay {*}$stream_side -max 3200 [get_ports ts_tready]
set_input_delay {*}$stream_side -min 0 [get_ports ts_tready]
set ts_outputs [get_ports {ts_tdata[*] ts_tid[*] ts_tlast ts_tuser ts_tvalid}]
set_output_delay {*}$stream_side -max 3200 $ts_outputs
set_output_delay {*}$stream_side -min 0 $ts_outputs
