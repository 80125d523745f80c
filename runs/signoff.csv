name,figure,value
blr,bench_cycles,58547
blr,bench_cycles_per_pixel,3
blr,bench_latency_offset_cycles,46
blr,cell_area_um2,630226
blr,core_area_um2,3.9177e+06
blr,die_area_um2,5.148e+06
blr,excepted_endpoints,308
blr,exceptions,10
blr,hold_slack_ns,0.115725
blr,max_delays_ns,10
blr,period_ns,10
blr,power_mw,40.5612
blr,setup_slack_ns,2.43572
blr,synth_cells,34990
blr,timed_endpoints,17424
blr,wire_length_um,3.05199e+06
blr_125,bench_cycles,58558
blr_125,bench_cycles_per_pixel,3
blr_125,bench_latency_offset_cycles,46
blr_125,cell_area_um2,630226
blr_125,core_area_um2,3.9177e+06
blr_125,die_area_um2,5.148e+06
blr_125,excepted_endpoints,308
blr_125,exceptions,10
blr_125,hold_slack_ns,0.115725
blr_125,max_delays_ns,8
blr_125,period_ns,8
blr_125,power_mw,50.6322
blr_125,setup_slack_ns,0.435715
blr_125,synth_cells,34990
blr_125,timed_endpoints,17424
blr_125,wire_length_um,3.05199e+06
blr_eco1,bench_cycles,58547
blr_eco1,bench_cycles_per_pixel,3
blr_eco1,bench_latency_offset_cycles,46
blr_eco1,cell_area_um2,587771
blr_eco1,core_area_um2,3.9177e+06
blr_eco1,die_area_um2,5.148e+06
blr_eco1,excepted_endpoints,306
blr_eco1,exceptions,10
blr_eco1,hold_slack_ns,0.123134
blr_eco1,max_delays_ns,10
blr_eco1,period_ns,10
blr_eco1,power_mw,48.0742
blr_eco1,setup_slack_ns,1.67107
blr_eco1,synth_cells,33498
blr_eco1,timed_endpoints,16875
blr_eco1,wire_length_um,3.1032e+06
