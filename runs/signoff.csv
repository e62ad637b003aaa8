name,figure,value
puw_tile,bench_idle_end_ns,805
puw_tile,bench_idle_start_ns,252
puw_tile,bench_latency_cycles,32
puw_tile,bench_region_interval_cycles,12
puw_tile,bench_workload_end_ns,43417
puw_tile,bench_workload_start_ns,42518
puw_tile,cell_area_um2,4821.43
puw_tile,core_area_um2,8479.22
puw_tile,die_area_um2,8767.9
puw_tile,excepted_endpoints,0
puw_tile,exceptions,2
puw_tile,hold_slack_ns,0.008162
puw_tile,period_ns,0.891
puw_tile,power_mw,17.9276
puw_tile,setup_slack_ns,0.018523
puw_tile,synth_cells,28932
puw_tile,timed_endpoints,25132
puw_tile,wire_length_um,222562
puw_tile-eco1,bench_idle_end_ns,805
puw_tile-eco1,bench_idle_start_ns,252
puw_tile-eco1,bench_latency_cycles,32
puw_tile-eco1,bench_region_interval_cycles,12
puw_tile-eco1,bench_workload_end_ns,43417
puw_tile-eco1,bench_workload_start_ns,42518
puw_tile-eco1,cell_area_um2,4824.64
puw_tile-eco1,core_area_um2,8479.22
puw_tile-eco1,die_area_um2,8767.9
puw_tile-eco1,excepted_endpoints,0
puw_tile-eco1,exceptions,2
puw_tile-eco1,hold_slack_ns,0.008138
puw_tile-eco1,period_ns,0.891
puw_tile-eco1,power_mw,17.9457
puw_tile-eco1,setup_slack_ns,0.007549
puw_tile-eco1,synth_cells,28436
puw_tile-eco1,timed_endpoints,25136
puw_tile-eco1,wire_length_um,223040
puw_tile-r12,bench_idle_end_ns,805
puw_tile-r12,bench_idle_start_ns,252
puw_tile-r12,bench_latency_cycles,32
puw_tile-r12,bench_region_interval_cycles,12
puw_tile-r12,bench_workload_end_ns,43417
puw_tile-r12,bench_workload_start_ns,42518
puw_tile-r12,cell_area_um2,4399.88
puw_tile-r12,core_area_um2,8479.22
puw_tile-r12,die_area_um2,8767.9
puw_tile-r12,excepted_endpoints,0
puw_tile-r12,exceptions,2
puw_tile-r12,hold_slack_ns,0.006839
puw_tile-r12,period_ns,0.891
puw_tile-r12,power_mw,12.7059
puw_tile-r12,setup_slack_ns,0.004227
puw_tile-r12,synth_cells,23654
puw_tile-r12,timed_endpoints,25292
puw_tile-r12,wire_length_um,180099
puw_tile-r13,bench_idle_end_ns,805
puw_tile-r13,bench_idle_start_ns,252
puw_tile-r13,bench_latency_cycles,32
puw_tile-r13,bench_region_interval_cycles,12
puw_tile-r13,bench_workload_end_ns,43417
puw_tile-r13,bench_workload_start_ns,42518
puw_tile-r13,cell_area_um2,4465.11
puw_tile-r13,core_area_um2,7711.8
puw_tile-r13,die_area_um2,7987.24
puw_tile-r13,excepted_endpoints,0
puw_tile-r13,exceptions,2
puw_tile-r13,hold_slack_ns,0.004062
puw_tile-r13,period_ns,0.891
puw_tile-r13,power_mw,12.9714
puw_tile-r13,setup_slack_ns,0.00858
puw_tile-r13,synth_cells,23654
puw_tile-r13,timed_endpoints,25292
puw_tile-r13,wire_length_um,200159
puw_tile-r14,bench_idle_end_ns,805
puw_tile-r14,bench_idle_start_ns,252
puw_tile-r14,bench_latency_cycles,32
puw_tile-r14,bench_region_interval_cycles,12
puw_tile-r14,bench_workload_end_ns,43417
puw_tile-r14,bench_workload_start_ns,42518
puw_tile-r14,cell_area_um2,4471.82
puw_tile-r14,core_area_um2,7711.8
puw_tile-r14,die_area_um2,7987.24
puw_tile-r14,excepted_endpoints,0
puw_tile-r14,exceptions,2
puw_tile-r14,hold_slack_ns,0.006904
puw_tile-r14,period_ns,0.891
puw_tile-r14,power_mw,12.9717
puw_tile-r14,setup_slack_ns,0.01213
puw_tile-r14,synth_cells,23654
puw_tile-r14,timed_endpoints,25304
puw_tile-r14,wire_length_um,200526
puw_tile-r15,bench_idle_end_ns,2176
puw_tile-r15,bench_idle_start_ns,1622
puw_tile-r15,bench_latency_cycles,32
puw_tile-r15,bench_region_interval_cycles,12
puw_tile-r15,bench_workload_end_ns,44787
puw_tile-r15,bench_workload_start_ns,43888
puw_tile-r15,cell_area_um2,4471.82
puw_tile-r15,core_area_um2,7711.8
puw_tile-r15,die_area_um2,7987.24
puw_tile-r15,excepted_endpoints,0
puw_tile-r15,exceptions,2
puw_tile-r15,hold_slack_ns,0.006904
puw_tile-r15,period_ns,0.891
puw_tile-r15,power_mw,12.8322
puw_tile-r15,setup_slack_ns,0.01213
puw_tile-r15,synth_cells,23732
puw_tile-r15,timed_endpoints,25304
puw_tile-r15,wire_length_um,200546
puw_tile-r16,bench_idle_end_ns,2176
puw_tile-r16,bench_idle_start_ns,1622
puw_tile-r16,bench_latency_cycles,32
puw_tile-r16,bench_region_interval_cycles,12
puw_tile-r16,bench_workload_end_ns,44787
puw_tile-r16,bench_workload_start_ns,43888
puw_tile-r16,cell_area_um2,4471.82
puw_tile-r16,core_area_um2,7711.8
puw_tile-r16,die_area_um2,7987.24
puw_tile-r16,excepted_endpoints,0
puw_tile-r16,exceptions,1
puw_tile-r16,hold_slack_ns,0.006904
puw_tile-r16,period_ns,0.891
puw_tile-r16,power_mw,12.8322
puw_tile-r16,setup_slack_ns,0.01213
puw_tile-r16,synth_cells,23732
puw_tile-r16,timed_endpoints,31629
puw_tile-r16,wire_length_um,200546
puw_top,bench_idle_end_ns,805
puw_top,bench_idle_start_ns,252
puw_top,bench_latency_cycles,32
puw_top,bench_region_interval_cycles,12
puw_top,bench_workload_end_ns,43417
puw_top,bench_workload_start_ns,42518
puw_top,cell_area_um2,2742.51
puw_top,core_area_um2,127461
puw_top,die_area_um2,129103
puw_top,excepted_endpoints,512
puw_top,exceptions,8
puw_top,hold_slack_ns,0.013068
puw_top,max_delays_ns,0.891
puw_top,period_ns,0.891
puw_top,power_mw,227.864
puw_top,setup_slack_ns,0.0135
puw_top,synth_cells,7770
puw_top,timed_endpoints,16874
puw_top,wire_length_um,188772
puw_top-eco1,bench_idle_end_ns,805
puw_top-eco1,bench_idle_start_ns,252
puw_top-eco1,bench_latency_cycles,32
puw_top-eco1,bench_region_interval_cycles,12
puw_top-eco1,bench_workload_end_ns,43417
puw_top-eco1,bench_workload_start_ns,42518
puw_top-eco1,cell_area_um2,2742.51
puw_top-eco1,core_area_um2,127461
puw_top-eco1,die_area_um2,129103
puw_top-eco1,excepted_endpoints,512
puw_top-eco1,exceptions,8
puw_top-eco1,hold_slack_ns,0.013068
puw_top-eco1,max_delays_ns,0.891
puw_top-eco1,period_ns,0.891
puw_top-eco1,power_mw,228.082
puw_top-eco1,setup_slack_ns,0.0135
puw_top-eco1,synth_cells,7770
puw_top-eco1,timed_endpoints,16874
puw_top-eco1,wire_length_um,188772
puw_top-r12,bench_idle_end_ns,805
puw_top-r12,bench_idle_start_ns,252
puw_top-r12,bench_latency_cycles,32
puw_top-r12,bench_region_interval_cycles,12
puw_top-r12,bench_workload_end_ns,43417
puw_top-r12,bench_workload_start_ns,42518
puw_top-r12,cell_area_um2,2573.43
puw_top-r12,core_area_um2,127461
puw_top-r12,die_area_um2,129103
puw_top-r12,excepted_endpoints,516
puw_top-r12,exceptions,8
puw_top-r12,hold_slack_ns,0.013061
puw_top-r12,max_delays_ns,0.891
puw_top-r12,period_ns,0.891
puw_top-r12,power_mw,164.364
puw_top-r12,setup_slack_ns,0.033856
puw_top-r12,synth_cells,7477
puw_top-r12,timed_endpoints,16886
puw_top-r12,wire_length_um,181606
puw_top-r13,bench_idle_end_ns,805
puw_top-r13,bench_idle_start_ns,252
puw_top-r13,bench_latency_cycles,32
puw_top-r13,bench_region_interval_cycles,12
puw_top-r13,bench_workload_end_ns,43417
puw_top-r13,bench_workload_start_ns,42518
puw_top-r13,cell_area_um2,2603.43
puw_top-r13,core_area_um2,117050
puw_top-r13,die_area_um2,118623
puw_top-r13,excepted_endpoints,516
puw_top-r13,exceptions,8
puw_top-r13,hold_slack_ns,0.013084
puw_top-r13,max_delays_ns,0.891
puw_top-r13,period_ns,0.891
puw_top-r13,power_mw,167.453
puw_top-r13,setup_slack_ns,0.040128
puw_top-r13,synth_cells,7477
puw_top-r13,timed_endpoints,16886
puw_top-r13,wire_length_um,180718
puw_top-r14,bench_idle_end_ns,805
puw_top-r14,bench_idle_start_ns,252
puw_top-r14,bench_latency_cycles,32
puw_top-r14,bench_region_interval_cycles,12
puw_top-r14,bench_workload_end_ns,43417
puw_top-r14,bench_workload_start_ns,42518
puw_top-r14,cell_area_um2,2662.02
puw_top-r14,core_area_um2,117050
puw_top-r14,die_area_um2,118623
puw_top-r14,excepted_endpoints,516
puw_top-r14,exceptions,8
puw_top-r14,hold_slack_ns,0.013094
puw_top-r14,max_delays_ns,0.891
puw_top-r14,period_ns,0.891
puw_top-r14,power_mw,167.641
puw_top-r14,setup_slack_ns,0.021421
puw_top-r14,synth_cells,7477
puw_top-r14,timed_endpoints,16914
puw_top-r14,wire_length_um,183700
puw_top-r15,bench_idle_end_ns,2176
puw_top-r15,bench_idle_start_ns,1622
puw_top-r15,bench_latency_cycles,32
puw_top-r15,bench_region_interval_cycles,12
puw_top-r15,bench_workload_end_ns,44787
puw_top-r15,bench_workload_start_ns,43888
puw_top-r15,cell_area_um2,2662.02
puw_top-r15,core_area_um2,117050
puw_top-r15,die_area_um2,118623
puw_top-r15,excepted_endpoints,516
puw_top-r15,exceptions,8
puw_top-r15,hold_slack_ns,0.013094
puw_top-r15,max_delays_ns,0.891
puw_top-r15,period_ns,0.891
puw_top-r15,power_mw,165.98
puw_top-r15,setup_slack_ns,0.021421
puw_top-r15,synth_cells,7478
puw_top-r15,timed_endpoints,16914
puw_top-r15,wire_length_um,183712
puw_top-r16,bench_idle_end_ns,2176
puw_top-r16,bench_idle_start_ns,1622
puw_top-r16,bench_latency_cycles,32
puw_top-r16,bench_region_interval_cycles,12
puw_top-r16,bench_workload_end_ns,44787
puw_top-r16,bench_workload_start_ns,43888
puw_top-r16,cell_area_um2,2662.02
puw_top-r16,core_area_um2,117050
puw_top-r16,die_area_um2,118623
puw_top-r16,excepted_endpoints,516
puw_top-r16,exceptions,8
puw_top-r16,hold_slack_ns,0.00125
puw_top-r16,max_delays_ns,0.891
puw_top-r16,period_ns,0.891
puw_top-r16,power_mw,165.98
puw_top-r16,setup_slack_ns,0.018868
puw_top-r16,synth_cells,7475
puw_top-r16,timed_endpoints,19664
puw_top-r16,wire_length_um,183725
