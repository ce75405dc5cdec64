# PLL AND PORT CLOCKS
# Times are in ps. Both PLLs run in every mode, since the mux synchronizers sit on both.
create_clock -name ck_a -period 941.2 [get_ports ck_a]
create_clock -name ck_b -period 1254.9 [get_ports ck_b]
create_clock -name ck_scan -period 10000 [get_ports ck_scan]
create_clock -name hclk -period 4000 [get_ports hclk]
create_clock -name ts_clk -period 6400 [get_ports ts_clk]

# CORE CLOCK
# ck_core is defined at the output of the glitch-free mux, after the ICG of the PLL that the mode selects.
# The master follows the mode; the other PLL's gate is held closed by case analysis in the mode file.
create_generated_clock -name ck_core -source [get_ports $core_master] -master_clock $core_master \
  -divide_by 1 [get_pins $core_mux_output]

# FORWARDED SAMPLE CLOCK
# smp_clk leaves on the west edge from a leaf of the ck_core tree and clocks the DDC neighbour.
create_generated_clock -name smp_clk -source [get_pins $core_mux_output] -master_clock ck_core \
  -divide_by 1 [get_ports smp_clk]

# UNCERTAINTY
set_clock_uncertainty -setup 30 [get_clocks {ck_a ck_b ck_scan ck_core smp_clk}]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -setup 200 [get_clocks ts_clk]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
# Cells and nets get 5% either way. The fakeram views are typical only, so the macros get 10%.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_cells -hierarchical -filter "ref_name =~ fakeram7_*"]
set_timing_derate -cell_delay -late 1.10 [get_cells -hierarchical -filter "ref_name =~ fakeram7_*"]
