name,figure,value
pmi,bench_lanes,1
pmi,bench_report_interval_cycles,54391
pmi,cell_area_um2,20786.8
pmi,core_area_um2,73705
pmi,die_area_um2,74953.6
pmi,die_aspect,1.98887
pmi,excepted_endpoints,738
pmi,exceptions,14
pmi,hold_slack_ns,0.009311
pmi,max_delays_ns,0.941
pmi,period_ns,0.941
pmi,power_mw,121.382
pmi,report_interval_lane_cycles,54391
pmi,setup_slack_ns,0.026498
pmi,synth_cells,140045
pmi,timed_endpoints,71805
pmi,wire_length_um,1.02017e+06
