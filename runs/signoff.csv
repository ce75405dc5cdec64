name,figure,value
qfe,bench_cycles,847376
qfe,bench_eq_cycles_per_sample,9
qfe,cell_area_um2,20713.2
qfe,core_area_um2,88690.8
qfe,die_area_um2,91282.5
qfe,hold_slack_ns,0.008804
qfe,period_ns,0.9412
qfe,setup_slack_ns,0.023327
qfe,synth_cells,126216
qfe,wire_length_um,896001
