# ASYNCHRONOUS RESETS
# core_rst_n and ts_rst_n assert at once and are released through synchronizers, so they keep only a
# bound of one ck_a period to the synchronizers and no hold check.
set_max_delay 941 -ignore_clock_latency -from [get_ports {core_rst_n ts_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ts_rst_n}]

# CLOCK CROSSINGS
# Every crossing between unrelated clocks ends in a two-flop synchronizer or in held data that one
# qualifies. Each keeps a bound of the faster clock's period, so the data settles before its qualifier
# is seen, and no hold check.
proc bound_crossing {from to limit} {
  set_max_delay $limit -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
  set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}

if {$core_master ne "ck_scan"} {
  # AHB requests, config sets and their acknowledgements
  bound_crossing hclk ck_core 941
  bound_crossing ck_core hclk 941

  # TS FIFO pointers, ts_tready and the reset states
  bound_crossing ts_clk ck_core 941
  bound_crossing ck_core ts_clk 941

  # plan bit into the mux synchronizers on both PLL clocks
  bound_crossing hclk ck_a 941
  bound_crossing hclk ck_b 1254
} else {
  # In shift the plan bit's register runs on ck_scan, and the PLLs keep running.
  bound_crossing ck_scan ck_a 941
  bound_crossing ck_scan ck_b 1254
}

# gate handshake between the PLL sides of the mux
bound_crossing ck_a ck_b 941
bound_crossing ck_b ck_a 941

# open gates of the PLL sides seen from the core
if {$core_master ne "ck_a"} {
  # Gate A's state reaches the core through a synchronizer on ck_core, so it keeps only a bound.
  bound_crossing ck_a ck_core 941
}
if {$core_master ne "ck_b"} {
  # Gate B's state reaches the core through a synchronizer on ck_core, so it keeps only a bound.
  bound_crossing ck_b ck_core 941
}
