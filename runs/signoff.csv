name,figure,value
mqa_slice,bench_egress_updates_per_cycle,1
mqa_slice,bench_entry_to_egress_cycles,9
mqa_slice,bench_single_port_updates_per_cycle,1
mqa_slice,cell_area_um2,4117.74
mqa_slice,core_area_um2,21749.7
mqa_slice,die_area_um2,22411.6
mqa_slice,excepted_endpoints,0
mqa_slice,exceptions,4
mqa_slice,hold_slack_ns,0.008936
mqa_slice,period_ns,1.176
mqa_slice,power_mw,50.9057
mqa_slice,setup_slack_ns,0.085783
mqa_slice,synth_cells,19575
mqa_slice,timed_endpoints,26606
mqa_slice,wire_length_um,239794
