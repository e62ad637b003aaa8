name,figure,value
puw_tile,bench_idle_end_ns,805
puw_tile,bench_idle_start_ns,252
puw_tile,bench_latency_cycles,32
puw_tile,bench_region_interval_cycles,12
puw_tile,bench_workload_end_ns,43417
puw_tile,bench_workload_start_ns,42518
puw_tile,cell_area_um2,4827.47
puw_tile,core_area_um2,8479.22
puw_tile,die_area_um2,8767.9
puw_tile,excepted_endpoints,0
puw_tile,exceptions,2
puw_tile,hold_slack_ns,0.005276
puw_tile,period_ns,0.891
puw_tile,power_mw,17.9911
puw_tile,setup_slack_ns,0.03133
puw_tile,synth_cells,28932
puw_tile,timed_endpoints,25132
puw_tile,wire_length_um,221846
