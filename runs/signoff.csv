name,figure,value
cordoba_mqa-base,bench_egress_updates_per_cycle,1
cordoba_mqa-base,bench_entry_to_egress_cycles,9
cordoba_mqa-base,bench_single_port_updates_per_cycle,1
cordoba_mqa-base,cell_area_um2,4375.72
cordoba_mqa-base,core_area_um2,127664
cordoba_mqa-base,die_area_um2,129140
cordoba_mqa-base,excepted_endpoints,328
cordoba_mqa-base,exceptions,17
cordoba_mqa-base,hold_slack_ns,0.0122
cordoba_mqa-base,max_delays_ns,13.676
cordoba_mqa-base,period_ns,1.176
cordoba_mqa-base,power_mw,226.886
cordoba_mqa-base,setup_slack_ns,0.111495
cordoba_mqa-base,synth_cells,15655
cordoba_mqa-base,timed_endpoints,32828
cordoba_mqa-base,wire_length_um,511970
cordoba_mqa-late,bench_egress_updates_per_cycle,1
cordoba_mqa-late,bench_entry_to_egress_cycles,9
cordoba_mqa-late,bench_single_port_updates_per_cycle,1
cordoba_mqa-late,cell_area_um2,4398.89
cordoba_mqa-late,core_area_um2,119855
cordoba_mqa-late,die_area_um2,121392
cordoba_mqa-late,excepted_endpoints,328
cordoba_mqa-late,exceptions,17
cordoba_mqa-late,hold_slack_ns,0.011357
cordoba_mqa-late,max_delays_ns,13.676
cordoba_mqa-late,period_ns,1.176
cordoba_mqa-late,power_mw,228.151
cordoba_mqa-late,setup_slack_ns,0.092821
cordoba_mqa-late,synth_cells,15654
cordoba_mqa-late,timed_endpoints,32828
cordoba_mqa-late,wire_length_um,514491
mqa_slice-base,bench_egress_updates_per_cycle,1
mqa_slice-base,bench_entry_to_egress_cycles,9
mqa_slice-base,bench_single_port_updates_per_cycle,1
mqa_slice-base,cell_area_um2,4117.74
mqa_slice-base,core_area_um2,21749.7
mqa_slice-base,die_area_um2,22411.6
mqa_slice-base,excepted_endpoints,0
mqa_slice-base,exceptions,4
mqa_slice-base,hold_slack_ns,0.008936
mqa_slice-base,period_ns,1.176
mqa_slice-base,power_mw,50.9057
mqa_slice-base,setup_slack_ns,0.085783
mqa_slice-base,synth_cells,19575
mqa_slice-base,timed_endpoints,26606
mqa_slice-base,wire_length_um,239794
mqa_slice-late,bench_egress_updates_per_cycle,1
mqa_slice-late,bench_entry_to_egress_cycles,9
mqa_slice-late,bench_single_port_updates_per_cycle,1
mqa_slice-late,cell_area_um2,4118.09
mqa_slice-late,core_area_um2,20112.1
mqa_slice-late,die_area_um2,20755.4
mqa_slice-late,excepted_endpoints,0
mqa_slice-late,exceptions,4
mqa_slice-late,hold_slack_ns,0.007598
mqa_slice-late,period_ns,1.176
mqa_slice-late,power_mw,51.192
mqa_slice-late,setup_slack_ns,0.096275
mqa_slice-late,synth_cells,19575
mqa_slice-late,timed_endpoints,26606
mqa_slice-late,wire_length_um,252137
