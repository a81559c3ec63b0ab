name,figure,value
pb_group,bench_read_latency,11
pb_group,bench_read_rate,1.747
pb_group,bench_write_rate,1.997
pb_group,cell_area_um2,2858.73
pb_group,core_area_um2,11818.8
pb_group,die_area_um2,11890.2
pb_group,excepted_endpoints,0
pb_group,exceptions,2
pb_group,hold_slack_ns,0.012066
pb_group,period_ns,0.889
pb_group,power_mw,35.5435
pb_group,setup_slack_ns,0.036114
pb_group,synth_cells,13717
pb_group,timed_endpoints,16768
pb_group,wire_length_um,186358
pb_reorder,bench_read_latency,11
pb_reorder,bench_read_rate,1.747
pb_reorder,bench_write_rate,1.997
pb_reorder,cell_area_um2,3506.4
pb_reorder,core_area_um2,12351.7
pb_reorder,die_area_um2,12380.2
pb_reorder,excepted_endpoints,0
pb_reorder,exceptions,2
pb_reorder,hold_slack_ns,0.012726
pb_reorder,period_ns,0.889
pb_reorder,power_mw,94.0484
pb_reorder,setup_slack_ns,0.045588
pb_reorder,synth_cells,18959
pb_reorder,timed_endpoints,21832
pb_reorder,wire_length_um,307060
pb_top,bench_read_latency,11
pb_top,bench_read_rate,1.747
pb_top,bench_write_rate,1.997
pb_top,cell_area_um2,3306.55
pb_top,core_area_um2,114452
pb_top,die_area_um2,114452
pb_top,excepted_endpoints,24
pb_top,exceptions,6
pb_top,hold_slack_ns,0.009845
pb_top,max_delays_ns,5.889
pb_top,period_ns,0.889
pb_top,power_mw,254.157
pb_top,setup_slack_ns,0.042848
pb_top,synth_cells,14229
pb_top,timed_endpoints,27192
pb_top,wire_length_um,575356
