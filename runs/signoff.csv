name,figure,value
cordoba_mqa-base,bench_egress_updates_per_cycle,1
cordoba_mqa-base,bench_entry_to_egress_cycles,9
cordoba_mqa-base,bench_single_port_updates_per_cycle,1
cordoba_mqa-base,cell_area_um2,4343.8
cordoba_mqa-base,core_area_um2,123074
cordoba_mqa-base,die_area_um2,124524
cordoba_mqa-base,excepted_endpoints,328
cordoba_mqa-base,exceptions,17
cordoba_mqa-base,hold_slack_ns,0.01156
cordoba_mqa-base,max_delays_ns,13.676
cordoba_mqa-base,period_ns,1.176
cordoba_mqa-base,power_mw,227.596
cordoba_mqa-base,setup_slack_ns,0.101374
cordoba_mqa-base,synth_cells,15587
cordoba_mqa-base,timed_endpoints,32828
cordoba_mqa-base,wire_length_um,506175
cordoba_mqa-late,bench_egress_updates_per_cycle,1
cordoba_mqa-late,bench_entry_to_egress_cycles,9
cordoba_mqa-late,bench_single_port_updates_per_cycle,1
cordoba_mqa-late,cell_area_um2,4415.98
cordoba_mqa-late,core_area_um2,115636
cordoba_mqa-late,die_area_um2,117055
cordoba_mqa-late,excepted_endpoints,328
cordoba_mqa-late,exceptions,17
cordoba_mqa-late,hold_slack_ns,0.01425
cordoba_mqa-late,max_delays_ns,13.676
cordoba_mqa-late,period_ns,1.176
cordoba_mqa-late,power_mw,226.31
cordoba_mqa-late,setup_slack_ns,0.119545
cordoba_mqa-late,synth_cells,15580
cordoba_mqa-late,timed_endpoints,32828
cordoba_mqa-late,wire_length_um,504428
cordoba_mqa_1ghz,bench_egress_updates_per_cycle,1
cordoba_mqa_1ghz,bench_entry_to_egress_cycles,9
cordoba_mqa_1ghz,bench_single_port_updates_per_cycle,1
cordoba_mqa_1ghz,cell_area_um2,4145.63
cordoba_mqa_1ghz,core_area_um2,123074
cordoba_mqa_1ghz,die_area_um2,124524
cordoba_mqa_1ghz,excepted_endpoints,328
cordoba_mqa_1ghz,exceptions,17
cordoba_mqa_1ghz,hold_slack_ns,0.005056
cordoba_mqa_1ghz,max_delays_ns,13.5
cordoba_mqa_1ghz,period_ns,1
cordoba_mqa_1ghz,power_mw,250.051
cordoba_mqa_1ghz,setup_slack_ns,0.087754
cordoba_mqa_1ghz,synth_cells,15476
cordoba_mqa_1ghz,timed_endpoints,32828
cordoba_mqa_1ghz,wire_length_um,511206
cordoba_mqa_1ghz_eco1,bench_egress_updates_per_cycle,1
cordoba_mqa_1ghz_eco1,bench_entry_to_egress_cycles,9
cordoba_mqa_1ghz_eco1,bench_single_port_updates_per_cycle,1
cordoba_mqa_1ghz_eco1,cell_area_um2,4145.63
cordoba_mqa_1ghz_eco1,core_area_um2,123074
cordoba_mqa_1ghz_eco1,die_area_um2,124524
cordoba_mqa_1ghz_eco1,excepted_endpoints,328
cordoba_mqa_1ghz_eco1,exceptions,17
cordoba_mqa_1ghz_eco1,hold_slack_ns,0.005092
cordoba_mqa_1ghz_eco1,max_delays_ns,13.5
cordoba_mqa_1ghz_eco1,period_ns,1
cordoba_mqa_1ghz_eco1,power_mw,249.987
cordoba_mqa_1ghz_eco1,setup_slack_ns,0.087754
cordoba_mqa_1ghz_eco1,synth_cells,15476
cordoba_mqa_1ghz_eco1,timed_endpoints,32828
cordoba_mqa_1ghz_eco1,wire_length_um,511206
cordoba_mqa_1ghz_eco2,bench_egress_updates_per_cycle,1
cordoba_mqa_1ghz_eco2,bench_entry_to_egress_cycles,9
cordoba_mqa_1ghz_eco2,bench_single_port_updates_per_cycle,1
cordoba_mqa_1ghz_eco2,cell_area_um2,4144.7
cordoba_mqa_1ghz_eco2,core_area_um2,123074
cordoba_mqa_1ghz_eco2,die_area_um2,124524
cordoba_mqa_1ghz_eco2,excepted_endpoints,530
cordoba_mqa_1ghz_eco2,exceptions,16
cordoba_mqa_1ghz_eco2,hold_slack_ns,0.00971
cordoba_mqa_1ghz_eco2,max_delays_ns,13.5
cordoba_mqa_1ghz_eco2,period_ns,1
cordoba_mqa_1ghz_eco2,power_mw,250.655
cordoba_mqa_1ghz_eco2,setup_slack_ns,0.045203
cordoba_mqa_1ghz_eco2,synth_cells,15608
cordoba_mqa_1ghz_eco2,timed_endpoints,40108
cordoba_mqa_1ghz_eco2,wire_length_um,503080
cordoba_mqa_1ghz_spare,bench_egress_updates_per_cycle,1
cordoba_mqa_1ghz_spare,bench_entry_to_egress_cycles,9
cordoba_mqa_1ghz_spare,bench_single_port_updates_per_cycle,1
cordoba_mqa_1ghz_spare,cell_area_um2,4204.3
cordoba_mqa_1ghz_spare,core_area_um2,123074
cordoba_mqa_1ghz_spare,die_area_um2,124524
cordoba_mqa_1ghz_spare,excepted_endpoints,328
cordoba_mqa_1ghz_spare,exceptions,17
cordoba_mqa_1ghz_spare,hold_slack_ns,0.005094
cordoba_mqa_1ghz_spare,max_delays_ns,13.5
cordoba_mqa_1ghz_spare,period_ns,1
cordoba_mqa_1ghz_spare,power_mw,249.99
cordoba_mqa_1ghz_spare,setup_slack_ns,0.087998
cordoba_mqa_1ghz_spare,synth_cells,15476
cordoba_mqa_1ghz_spare,timed_endpoints,32828
cordoba_mqa_1ghz_spare,wire_length_um,511464
cordoba_mqa_eco1-base,bench_egress_updates_per_cycle,1
cordoba_mqa_eco1-base,bench_entry_to_egress_cycles,9
cordoba_mqa_eco1-base,bench_single_port_updates_per_cycle,1
cordoba_mqa_eco1-base,cell_area_um2,4343.8
cordoba_mqa_eco1-base,core_area_um2,123074
cordoba_mqa_eco1-base,die_area_um2,124524
cordoba_mqa_eco1-base,excepted_endpoints,328
cordoba_mqa_eco1-base,exceptions,17
cordoba_mqa_eco1-base,hold_slack_ns,0.01156
cordoba_mqa_eco1-base,max_delays_ns,13.676
cordoba_mqa_eco1-base,period_ns,1.176
cordoba_mqa_eco1-base,power_mw,227.519
cordoba_mqa_eco1-base,setup_slack_ns,0.101374
cordoba_mqa_eco1-base,synth_cells,15587
cordoba_mqa_eco1-base,timed_endpoints,32828
cordoba_mqa_eco1-base,wire_length_um,506175
cordoba_mqa_eco1-late,bench_egress_updates_per_cycle,1
cordoba_mqa_eco1-late,bench_entry_to_egress_cycles,9
cordoba_mqa_eco1-late,bench_single_port_updates_per_cycle,1
cordoba_mqa_eco1-late,cell_area_um2,4415.98
cordoba_mqa_eco1-late,core_area_um2,115636
cordoba_mqa_eco1-late,die_area_um2,117055
cordoba_mqa_eco1-late,excepted_endpoints,328
cordoba_mqa_eco1-late,exceptions,17
cordoba_mqa_eco1-late,hold_slack_ns,0.01425
cordoba_mqa_eco1-late,max_delays_ns,13.676
cordoba_mqa_eco1-late,period_ns,1.176
cordoba_mqa_eco1-late,power_mw,226.238
cordoba_mqa_eco1-late,setup_slack_ns,0.119545
cordoba_mqa_eco1-late,synth_cells,15580
cordoba_mqa_eco1-late,timed_endpoints,32828
cordoba_mqa_eco1-late,wire_length_um,504428
cordoba_mqa_eco2-base,bench_egress_updates_per_cycle,1
cordoba_mqa_eco2-base,bench_entry_to_egress_cycles,9
cordoba_mqa_eco2-base,bench_single_port_updates_per_cycle,1
cordoba_mqa_eco2-base,cell_area_um2,4476.66
cordoba_mqa_eco2-base,core_area_um2,123074
cordoba_mqa_eco2-base,die_area_um2,124524
cordoba_mqa_eco2-base,excepted_endpoints,530
cordoba_mqa_eco2-base,exceptions,16
cordoba_mqa_eco2-base,hold_slack_ns,0.00731
cordoba_mqa_eco2-base,max_delays_ns,13.676
cordoba_mqa_eco2-base,period_ns,1.176
cordoba_mqa_eco2-base,power_mw,227.259
cordoba_mqa_eco2-base,setup_slack_ns,0.101565
cordoba_mqa_eco2-base,synth_cells,16425
cordoba_mqa_eco2-base,timed_endpoints,40108
cordoba_mqa_eco2-base,wire_length_um,513487
cordoba_mqa_eco2-late,bench_egress_updates_per_cycle,1
cordoba_mqa_eco2-late,bench_entry_to_egress_cycles,9
cordoba_mqa_eco2-late,bench_single_port_updates_per_cycle,1
cordoba_mqa_eco2-late,cell_area_um2,4459.69
cordoba_mqa_eco2-late,core_area_um2,115636
cordoba_mqa_eco2-late,die_area_um2,117055
cordoba_mqa_eco2-late,excepted_endpoints,530
cordoba_mqa_eco2-late,exceptions,16
cordoba_mqa_eco2-late,hold_slack_ns,0.009921
cordoba_mqa_eco2-late,max_delays_ns,13.676
cordoba_mqa_eco2-late,period_ns,1.176
cordoba_mqa_eco2-late,power_mw,228.164
cordoba_mqa_eco2-late,setup_slack_ns,0.124534
cordoba_mqa_eco2-late,synth_cells,16357
cordoba_mqa_eco2-late,timed_endpoints,40108
cordoba_mqa_eco2-late,wire_length_um,505882
cordoba_mqa_spare-base,bench_egress_updates_per_cycle,1
cordoba_mqa_spare-base,bench_entry_to_egress_cycles,9
cordoba_mqa_spare-base,bench_single_port_updates_per_cycle,1
cordoba_mqa_spare-base,cell_area_um2,4404.22
cordoba_mqa_spare-base,core_area_um2,123074
cordoba_mqa_spare-base,die_area_um2,124524
cordoba_mqa_spare-base,excepted_endpoints,328
cordoba_mqa_spare-base,exceptions,17
cordoba_mqa_spare-base,hold_slack_ns,0.01156
cordoba_mqa_spare-base,max_delays_ns,13.676
cordoba_mqa_spare-base,period_ns,1.176
cordoba_mqa_spare-base,power_mw,227.523
cordoba_mqa_spare-base,setup_slack_ns,0.101801
cordoba_mqa_spare-base,synth_cells,15587
cordoba_mqa_spare-base,timed_endpoints,32828
cordoba_mqa_spare-base,wire_length_um,506445
cordoba_mqa_spare-late,bench_egress_updates_per_cycle,1
cordoba_mqa_spare-late,bench_entry_to_egress_cycles,9
cordoba_mqa_spare-late,bench_single_port_updates_per_cycle,1
cordoba_mqa_spare-late,cell_area_um2,4479.89
cordoba_mqa_spare-late,core_area_um2,115636
cordoba_mqa_spare-late,die_area_um2,117055
cordoba_mqa_spare-late,excepted_endpoints,328
cordoba_mqa_spare-late,exceptions,17
cordoba_mqa_spare-late,hold_slack_ns,0.01425
cordoba_mqa_spare-late,max_delays_ns,13.676
cordoba_mqa_spare-late,period_ns,1.176
cordoba_mqa_spare-late,power_mw,226.241
cordoba_mqa_spare-late,setup_slack_ns,0.119545
cordoba_mqa_spare-late,synth_cells,15580
cordoba_mqa_spare-late,timed_endpoints,32828
cordoba_mqa_spare-late,wire_length_um,504728
mqa_slice-base,bench_egress_updates_per_cycle,1
mqa_slice-base,bench_entry_to_egress_cycles,9
mqa_slice-base,bench_single_port_updates_per_cycle,1
mqa_slice-base,cell_area_um2,3926.76
mqa_slice-base,core_area_um2,20802.3
mqa_slice-base,die_area_um2,21450
mqa_slice-base,excepted_endpoints,0
mqa_slice-base,exceptions,4
mqa_slice-base,hold_slack_ns,0.010634
mqa_slice-base,period_ns,1.176
mqa_slice-base,power_mw,51.0553
mqa_slice-base,setup_slack_ns,0.114598
mqa_slice-base,synth_cells,19575
mqa_slice-base,timed_endpoints,26606
mqa_slice-base,wire_length_um,252619
mqa_slice-late,bench_egress_updates_per_cycle,1
mqa_slice-late,bench_entry_to_egress_cycles,9
mqa_slice-late,bench_single_port_updates_per_cycle,1
mqa_slice-late,cell_area_um2,3896.53
mqa_slice-late,core_area_um2,19549.2
mqa_slice-late,die_area_um2,20182.3
mqa_slice-late,excepted_endpoints,0
mqa_slice-late,exceptions,4
mqa_slice-late,hold_slack_ns,0.005074
mqa_slice-late,period_ns,1.176
mqa_slice-late,power_mw,50.7512
mqa_slice-late,setup_slack_ns,0.092168
mqa_slice-late,synth_cells,19575
mqa_slice-late,timed_endpoints,26606
mqa_slice-late,wire_length_um,253531
mqa_slice_1ghz,bench_egress_updates_per_cycle,1
mqa_slice_1ghz,bench_entry_to_egress_cycles,9
mqa_slice_1ghz,bench_single_port_updates_per_cycle,1
mqa_slice_1ghz,cell_area_um2,3920.23
mqa_slice_1ghz,core_area_um2,20802.3
mqa_slice_1ghz,die_area_um2,21450
mqa_slice_1ghz,excepted_endpoints,0
mqa_slice_1ghz,exceptions,4
mqa_slice_1ghz,hold_slack_ns,0.00851
mqa_slice_1ghz,period_ns,1
mqa_slice_1ghz,power_mw,56.311
mqa_slice_1ghz,setup_slack_ns,0.054795
mqa_slice_1ghz,synth_cells,19909
mqa_slice_1ghz,timed_endpoints,26606
mqa_slice_1ghz,wire_length_um,254413
mqa_slice_1ghz_eco1,bench_egress_updates_per_cycle,1
mqa_slice_1ghz_eco1,bench_entry_to_egress_cycles,9
mqa_slice_1ghz_eco1,bench_single_port_updates_per_cycle,1
mqa_slice_1ghz_eco1,cell_area_um2,3929.92
mqa_slice_1ghz_eco1,core_area_um2,20802.3
mqa_slice_1ghz_eco1,die_area_um2,21450
mqa_slice_1ghz_eco1,excepted_endpoints,0
mqa_slice_1ghz_eco1,exceptions,4
mqa_slice_1ghz_eco1,hold_slack_ns,0.00851
mqa_slice_1ghz_eco1,period_ns,1
mqa_slice_1ghz_eco1,power_mw,56.3044
mqa_slice_1ghz_eco1,setup_slack_ns,0.054796
mqa_slice_1ghz_eco1,synth_cells,19903
mqa_slice_1ghz_eco1,timed_endpoints,26610
mqa_slice_1ghz_eco1,wire_length_um,256670
mqa_slice_1ghz_eco2,bench_egress_updates_per_cycle,1
mqa_slice_1ghz_eco2,bench_entry_to_egress_cycles,9
mqa_slice_1ghz_eco2,bench_single_port_updates_per_cycle,1
mqa_slice_1ghz_eco2,cell_area_um2,3977.19
mqa_slice_1ghz_eco2,core_area_um2,20802.3
mqa_slice_1ghz_eco2,die_area_um2,21450
mqa_slice_1ghz_eco2,excepted_endpoints,0
mqa_slice_1ghz_eco2,exceptions,3
mqa_slice_1ghz_eco2,hold_slack_ns,0.010217
mqa_slice_1ghz_eco2,period_ns,1
mqa_slice_1ghz_eco2,power_mw,56.4531
mqa_slice_1ghz_eco2,setup_slack_ns,0.062618
mqa_slice_1ghz_eco2,synth_cells,19591
mqa_slice_1ghz_eco2,timed_endpoints,32662
mqa_slice_1ghz_eco2,wire_length_um,256612
mqa_slice_1ghz_spare,bench_egress_updates_per_cycle,1
mqa_slice_1ghz_spare,bench_entry_to_egress_cycles,9
mqa_slice_1ghz_spare,bench_single_port_updates_per_cycle,1
mqa_slice_1ghz_spare,cell_area_um2,3972.44
mqa_slice_1ghz_spare,core_area_um2,20802.3
mqa_slice_1ghz_spare,die_area_um2,21450
mqa_slice_1ghz_spare,excepted_endpoints,0
mqa_slice_1ghz_spare,exceptions,4
mqa_slice_1ghz_spare,hold_slack_ns,0.00851
mqa_slice_1ghz_spare,period_ns,1
mqa_slice_1ghz_spare,power_mw,56.3049
mqa_slice_1ghz_spare,setup_slack_ns,0.054796
mqa_slice_1ghz_spare,synth_cells,19903
mqa_slice_1ghz_spare,timed_endpoints,26610
mqa_slice_1ghz_spare,wire_length_um,256889
mqa_slice_eco1-base,bench_egress_updates_per_cycle,1
mqa_slice_eco1-base,bench_entry_to_egress_cycles,9
mqa_slice_eco1-base,bench_single_port_updates_per_cycle,1
mqa_slice_eco1-base,cell_area_um2,3936.16
mqa_slice_eco1-base,core_area_um2,20802.3
mqa_slice_eco1-base,die_area_um2,21450
mqa_slice_eco1-base,excepted_endpoints,0
mqa_slice_eco1-base,exceptions,4
mqa_slice_eco1-base,hold_slack_ns,0.010667
mqa_slice_eco1-base,period_ns,1.176
mqa_slice_eco1-base,power_mw,51.0461
mqa_slice_eco1-base,setup_slack_ns,0.04828
mqa_slice_eco1-base,synth_cells,19635
mqa_slice_eco1-base,timed_endpoints,26610
mqa_slice_eco1-base,wire_length_um,254988
mqa_slice_eco1-late,bench_egress_updates_per_cycle,1
mqa_slice_eco1-late,bench_entry_to_egress_cycles,9
mqa_slice_eco1-late,bench_single_port_updates_per_cycle,1
mqa_slice_eco1-late,cell_area_um2,3905.94
mqa_slice_eco1-late,core_area_um2,19549.2
mqa_slice_eco1-late,die_area_um2,20182.3
mqa_slice_eco1-late,excepted_endpoints,0
mqa_slice_eco1-late,exceptions,4
mqa_slice_eco1-late,hold_slack_ns,0.004287
mqa_slice_eco1-late,period_ns,1.176
mqa_slice_eco1-late,power_mw,50.7424
mqa_slice_eco1-late,setup_slack_ns,0.058501
mqa_slice_eco1-late,synth_cells,19635
mqa_slice_eco1-late,timed_endpoints,26610
mqa_slice_eco1-late,wire_length_um,255996
mqa_slice_eco2-base,bench_egress_updates_per_cycle,1
mqa_slice_eco2-base,bench_entry_to_egress_cycles,9
mqa_slice_eco2-base,bench_single_port_updates_per_cycle,1
mqa_slice_eco2-base,cell_area_um2,3967.2
mqa_slice_eco2-base,core_area_um2,20802.3
mqa_slice_eco2-base,die_area_um2,21450
mqa_slice_eco2-base,excepted_endpoints,0
mqa_slice_eco2-base,exceptions,3
mqa_slice_eco2-base,hold_slack_ns,0.006459
mqa_slice_eco2-base,period_ns,1.176
mqa_slice_eco2-base,power_mw,50.9787
mqa_slice_eco2-base,setup_slack_ns,0.107985
mqa_slice_eco2-base,synth_cells,19454
mqa_slice_eco2-base,timed_endpoints,32662
mqa_slice_eco2-base,wire_length_um,250923
mqa_slice_eco2-late,bench_egress_updates_per_cycle,1
mqa_slice_eco2-late,bench_entry_to_egress_cycles,9
mqa_slice_eco2-late,bench_single_port_updates_per_cycle,1
mqa_slice_eco2-late,cell_area_um2,4051.2
mqa_slice_eco2-late,core_area_um2,19549.2
mqa_slice_eco2-late,die_area_um2,20182.3
mqa_slice_eco2-late,excepted_endpoints,0
mqa_slice_eco2-late,exceptions,3
mqa_slice_eco2-late,hold_slack_ns,0.009686
mqa_slice_eco2-late,period_ns,1.176
mqa_slice_eco2-late,power_mw,51.1739
mqa_slice_eco2-late,setup_slack_ns,0.054221
mqa_slice_eco2-late,synth_cells,19454
mqa_slice_eco2-late,timed_endpoints,32662
mqa_slice_eco2-late,wire_length_um,266500
mqa_slice_spare-base,bench_egress_updates_per_cycle,1
mqa_slice_spare-base,bench_entry_to_egress_cycles,9
mqa_slice_spare-base,bench_single_port_updates_per_cycle,1
mqa_slice_spare-base,cell_area_um2,3982.18
mqa_slice_spare-base,core_area_um2,20802.3
mqa_slice_spare-base,die_area_um2,21450
mqa_slice_spare-base,excepted_endpoints,0
mqa_slice_spare-base,exceptions,4
mqa_slice_spare-base,hold_slack_ns,0.010658
mqa_slice_spare-base,period_ns,1.176
mqa_slice_spare-base,power_mw,51.0468
mqa_slice_spare-base,setup_slack_ns,0.048295
mqa_slice_spare-base,synth_cells,19635
mqa_slice_spare-base,timed_endpoints,26610
mqa_slice_spare-base,wire_length_um,255201
mqa_slice_spare-late,bench_egress_updates_per_cycle,1
mqa_slice_spare-late,bench_entry_to_egress_cycles,9
mqa_slice_spare-late,bench_single_port_updates_per_cycle,1
mqa_slice_spare-late,cell_area_um2,3948.45
mqa_slice_spare-late,core_area_um2,19549.2
mqa_slice_spare-late,die_area_um2,20182.3
mqa_slice_spare-late,excepted_endpoints,0
mqa_slice_spare-late,exceptions,4
mqa_slice_spare-late,hold_slack_ns,0.004334
mqa_slice_spare-late,period_ns,1.176
mqa_slice_spare-late,power_mw,50.743
mqa_slice_spare-late,setup_slack_ns,0.058295
mqa_slice_spare-late,synth_cells,19635
mqa_slice_spare-late,timed_endpoints,26610
mqa_slice_spare-late,wire_length_um,256202
