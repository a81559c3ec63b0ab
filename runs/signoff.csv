name,figure,value
pb_group,bench_read_latency,11
pb_group,bench_read_rate,1.747
pb_group,bench_write_rate,1.997
pb_group,cell_area_um2,2854.36
pb_group,core_area_um2,11818.8
pb_group,die_area_um2,11890.2
pb_group,excepted_endpoints,0
pb_group,exceptions,2
pb_group,hold_slack_ns,0.009997
pb_group,period_ns,0.889
pb_group,power_mw,44.9823
pb_group,setup_slack_ns,0.027961
pb_group,synth_cells,13722
pb_group,timed_endpoints,16764
pb_group,wire_length_um,191750
pb_reorder,bench_read_latency,11
pb_reorder,bench_read_rate,1.747
pb_reorder,bench_write_rate,1.997
pb_reorder,cell_area_um2,3478.57
pb_reorder,core_area_um2,12351.7
pb_reorder,die_area_um2,12380.2
pb_reorder,excepted_endpoints,0
pb_reorder,exceptions,2
pb_reorder,hold_slack_ns,0.010127
pb_reorder,period_ns,0.889
pb_reorder,power_mw,160.615
pb_reorder,setup_slack_ns,0.048342
pb_reorder,synth_cells,18895
pb_reorder,timed_endpoints,21816
pb_reorder,wire_length_um,307119
