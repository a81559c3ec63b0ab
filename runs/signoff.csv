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
