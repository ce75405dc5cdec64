name,figure,value
qfe,bench_cycles,847376
qfe,bench_eq_cycles_per_sample,9
qfe,cell_area_um2,21286.7
qfe,core_area_um2,89658.3
qfe,die_area_um2,92264.1
qfe,excepted_endpoints,6100
qfe,exceptions,39
qfe,hold_slack_ns,0.003705
qfe,max_delays_ns,2.195
qfe,period_ns,0.9412
qfe,power_mw,105.224
qfe,setup_slack_ns,0.03023
qfe,synth_cells,129668
qfe,timed_endpoints,192693
qfe,wire_length_um,920206
