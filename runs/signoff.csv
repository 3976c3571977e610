name,figure,value
pmi,bench_lanes,1
pmi,bench_report_interval_cycles,54265
pmi,cell_area_um2,24754
pmi,core_area_um2,73705
pmi,die_area_um2,74953.6
pmi,die_aspect,1.98887
pmi,excepted_endpoints,738
pmi,exceptions,14
pmi,hold_slack_ns,0.00984
pmi,max_delays_ns,0.941
pmi,period_ns,0.941
pmi,power_mw,123.94
pmi,report_interval_lane_cycles,54265
pmi,setup_slack_ns,0.00764
pmi,synth_cells,173068
pmi,timed_endpoints,82559
pmi,wire_length_um,1.25164e+06
