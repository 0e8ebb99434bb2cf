name,figure,value
pcl_part,bench_latency_cycles,19
pcl_part,bench_lookups_per_cycle,1
pcl_part,cell_area_um2,2514.45
pcl_part,core_area_um2,67184.6
pcl_part,die_area_um2,68309
pcl_part,excepted_endpoints,0
pcl_part,exceptions,1
pcl_part,hold_slack_ns,0.014525
pcl_part,period_ns,0.84
pcl_part,power_mw,137.986
pcl_part,setup_slack_ns,0.100625
pcl_part,synth_cells,13294
pcl_part,timed_endpoints,23807
pcl_part,wire_length_um,851823
pcl_part_1300,bench_latency_cycles,19
pcl_part_1300,bench_lookups_per_cycle,1
pcl_part_1300,cell_area_um2,2514.45
pcl_part_1300,core_area_um2,67184.6
pcl_part_1300,die_area_um2,68309
pcl_part_1300,excepted_endpoints,0
pcl_part_1300,exceptions,1
pcl_part_1300,hold_slack_ns,0.014525
pcl_part_1300,period_ns,0.769
pcl_part_1300,power_mw,143.713
pcl_part_1300,setup_slack_ns,0.029625
pcl_part_1300,synth_cells,13294
pcl_part_1300,timed_endpoints,23807
pcl_part_1300,wire_length_um,851823
pcl_top,bench_latency_cycles,19
pcl_top,bench_lookups_per_cycle,1
pcl_top,cell_area_um2,3327.55
pcl_top,core_area_um2,300809
pcl_top,die_area_um2,300809
pcl_top,excepted_endpoints,24208
pcl_top,exceptions,13
pcl_top,hold_slack_ns,0.011081
pcl_top,max_delays_ns,11.609
pcl_top,period_ns,0.84
pcl_top,power_mw,590.554
pcl_top,setup_slack_ns,0.119063
pcl_top,synth_cells,11575
pcl_top,timed_endpoints,32497
pcl_top,wire_length_um,374778
pcl_top_1300,bench_latency_cycles,19
pcl_top_1300,bench_lookups_per_cycle,1
pcl_top_1300,cell_area_um2,3327.55
pcl_top_1300,core_area_um2,300809
pcl_top_1300,die_area_um2,300809
pcl_top_1300,excepted_endpoints,24208
pcl_top_1300,exceptions,13
pcl_top_1300,hold_slack_ns,0.011081
pcl_top_1300,max_delays_ns,10.769
pcl_top_1300,period_ns,0.769
pcl_top_1300,power_mw,615.58
pcl_top_1300,setup_slack_ns,0.048063
pcl_top_1300,synth_cells,11575
pcl_top_1300,timed_endpoints,32497
pcl_top_1300,wire_length_um,374778
