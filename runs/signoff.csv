name,figure,value
sched_channel,bench_idle_latency_cycles,9
sched_channel,bench_rowhit_cas_per_1000,1000
sched_channel,cell_area_um2,394763
sched_channel,core_area_um2,1.00055e+06
sched_channel,die_area_um2,1.01264e+06
sched_channel,excepted_endpoints,0
sched_channel,exceptions,4
sched_channel,hold_slack_ns,0.015796
sched_channel,period_ns,7.142
sched_channel,power_mw,34.5377
sched_channel,setup_slack_ns,0.433843
sched_channel,synth_cells,19538
sched_channel,timed_endpoints,16966
sched_channel,wire_length_um,1.17643e+06
sched_channel_r12,bench_idle_latency_cycles,9
sched_channel_r12,bench_rowhit_cas_per_1000,1000
sched_channel_r12,cell_area_um2,401452
sched_channel_r12,core_area_um2,1.00055e+06
sched_channel_r12,die_area_um2,1.01264e+06
sched_channel_r12,excepted_endpoints,0
sched_channel_r12,exceptions,4
sched_channel_r12,hold_slack_ns,0.024685
sched_channel_r12,period_ns,7.142
sched_channel_r12,power_mw,34.7176
sched_channel_r12,setup_slack_ns,0.375386
sched_channel_r12,synth_cells,20296
sched_channel_r12,timed_endpoints,17028
sched_channel_r12,wire_length_um,1.2041e+06
sched_channel_r13,bench_idle_latency_cycles,9
sched_channel_r13,bench_rowhit_cas_per_1000,1000
sched_channel_r13,cell_area_um2,401452
sched_channel_r13,core_area_um2,1.00055e+06
sched_channel_r13,die_area_um2,1.01264e+06
sched_channel_r13,excepted_endpoints,0
sched_channel_r13,exceptions,4
sched_channel_r13,hold_slack_ns,0.024685
sched_channel_r13,period_ns,7.142
sched_channel_r13,power_mw,34.7176
sched_channel_r13,setup_slack_ns,0.375386
sched_channel_r13,synth_cells,20296
sched_channel_r13,timed_endpoints,17028
sched_channel_r13,wire_length_um,1.2041e+06
sched_channel_r14,bench_idle_latency_cycles,9
sched_channel_r14,bench_rowhit_cas_per_1000,1000
sched_channel_r14,cell_area_um2,402715
sched_channel_r14,core_area_um2,1.00055e+06
sched_channel_r14,die_area_um2,1.01264e+06
sched_channel_r14,excepted_endpoints,0
sched_channel_r14,exceptions,4
sched_channel_r14,hold_slack_ns,0.025855
sched_channel_r14,period_ns,7.142
sched_channel_r14,power_mw,34.7246
sched_channel_r14,setup_slack_ns,0.39696
sched_channel_r14,synth_cells,20296
sched_channel_r14,timed_endpoints,17028
sched_channel_r14,wire_length_um,1.20647e+06
sched_top,bench_idle_latency_cycles,9
sched_top,bench_rowhit_cas_per_1000,1000
sched_top,cell_area_um2,208827
sched_top,core_area_um2,5.13005e+06
sched_top,die_area_um2,5.16323e+06
sched_top,excepted_endpoints,506
sched_top,exceptions,10
sched_top,hold_slack_ns,0.043763
sched_top,max_delays_ns,7
sched_top,period_ns,7.142
sched_top,power_mw,151.619
sched_top,setup_slack_ns,0.397533
sched_top,synth_cells,5867
sched_top,timed_endpoints,10497
sched_top,wire_length_um,1.14076e+06
sched_top_eco,bench_idle_latency_cycles,9
sched_top_eco,bench_rowhit_cas_per_1000,1000
sched_top_eco,cell_area_um2,257786
sched_top_eco,core_area_um2,5.13005e+06
sched_top_eco,die_area_um2,5.16323e+06
sched_top_eco,excepted_endpoints,526
sched_top_eco,exceptions,10
sched_top_eco,hold_slack_ns,0.044543
sched_top_eco,max_delays_ns,7
sched_top_eco,period_ns,7.142
sched_top_eco,power_mw,155.765
sched_top_eco,setup_slack_ns,0.270165
sched_top_eco,synth_cells,8560
sched_top_eco,timed_endpoints,12648
sched_top_eco,wire_length_um,1.55251e+06
sched_top_r12,bench_idle_latency_cycles,9
sched_top_r12,bench_rowhit_cas_per_1000,1000
sched_top_r12,cell_area_um2,261252
sched_top_r12,core_area_um2,5.13005e+06
sched_top_r12,die_area_um2,5.16323e+06
sched_top_r12,excepted_endpoints,514
sched_top_r12,exceptions,10
sched_top_r12,hold_slack_ns,0.067426
sched_top_r12,max_delays_ns,7
sched_top_r12,period_ns,7.142
sched_top_r12,power_mw,156.849
sched_top_r12,setup_slack_ns,0.433862
sched_top_r12,synth_cells,8380
sched_top_r12,timed_endpoints,11628
sched_top_r12,wire_length_um,1.29628e+06
sched_top_r13,bench_idle_latency_cycles,9
sched_top_r13,bench_rowhit_cas_per_1000,1000
sched_top_r13,cell_area_um2,261083
sched_top_r13,core_area_um2,5.13005e+06
sched_top_r13,die_area_um2,5.16323e+06
sched_top_r13,excepted_endpoints,516
sched_top_r13,exceptions,10
sched_top_r13,hold_slack_ns,0.066327
sched_top_r13,max_delays_ns,7
sched_top_r13,period_ns,7.142
sched_top_r13,power_mw,156.835
sched_top_r13,setup_slack_ns,0.38456
sched_top_r13,synth_cells,8398
sched_top_r13,timed_endpoints,11641
sched_top_r13,wire_length_um,1.30177e+06
sched_top_r14,bench_idle_latency_cycles,9
sched_top_r14,bench_rowhit_cas_per_1000,1000
sched_top_r14,cell_area_um2,261744
sched_top_r14,core_area_um2,5.13005e+06
sched_top_r14,die_area_um2,5.16323e+06
sched_top_r14,excepted_endpoints,516
sched_top_r14,exceptions,10
sched_top_r14,hold_slack_ns,0.064792
sched_top_r14,max_delays_ns,7
sched_top_r14,period_ns,7.142
sched_top_r14,power_mw,156.899
sched_top_r14,setup_slack_ns,0.497097
sched_top_r14,synth_cells,8398
sched_top_r14,timed_endpoints,11641
sched_top_r14,wire_length_um,1.30756e+06
