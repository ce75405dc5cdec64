name,figure,value
qfe,bench_cycles,847376
qfe,bench_eq_cycles_per_sample,9
qfe,cell_area_um2,20591.2
qfe,core_area_um2,88690.8
qfe,die_area_um2,91282.5
qfe,excepted_endpoints,6100
qfe,exceptions,40
qfe,hold_slack_ns,0.012119
qfe,max_delays_ns,2.195
qfe,period_ns,0.9412
qfe,power_mw,103.271
qfe,setup_slack_ns,0.032164
qfe,synth_cells,126216
qfe,timed_endpoints,162704
qfe,wire_length_um,911306
