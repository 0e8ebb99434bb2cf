name,figure,value
pcl_part,bench_latency_cycles,19
pcl_part,bench_lookups_per_cycle,1
pcl_part,cell_area_um2,2495.67
pcl_part,core_area_um2,67184.6
pcl_part,die_area_um2,68309
pcl_part,excepted_endpoints,0
pcl_part,exceptions,2
pcl_part,hold_slack_ns,0.012447
pcl_part,period_ns,0.84
pcl_part,power_mw,137.727
pcl_part,setup_slack_ns,0.0526
pcl_part,synth_cells,13376
pcl_part,timed_endpoints,20962
pcl_part,wire_length_um,804947
pcl_top,bench_latency_cycles,19
pcl_top,bench_lookups_per_cycle,1
pcl_top,cell_area_um2,3302.22
pcl_top,core_area_um2,300809
pcl_top,die_area_um2,300809
pcl_top,excepted_endpoints,1116
pcl_top,exceptions,10
pcl_top,hold_slack_ns,0.011088
pcl_top,max_delays_ns,0.84
pcl_top,period_ns,0.84
pcl_top,power_mw,589.072
pcl_top,setup_slack_ns,0.044429
pcl_top,synth_cells,11534
pcl_top,timed_endpoints,26668
pcl_top,wire_length_um,378728
pcl_top_eco1,bench_latency_cycles,19
pcl_top_eco1,bench_lookups_per_cycle,1
pcl_top_eco1,cell_area_um2,3308.26
pcl_top_eco1,core_area_um2,300809
pcl_top_eco1,die_area_um2,300809
pcl_top_eco1,excepted_endpoints,1116
pcl_top_eco1,exceptions,10
pcl_top_eco1,hold_slack_ns,0.010943
pcl_top_eco1,max_delays_ns,0.84
pcl_top_eco1,period_ns,0.84
pcl_top_eco1,power_mw,589.092
pcl_top_eco1,setup_slack_ns,0.03983
pcl_top_eco1,synth_cells,11539
pcl_top_eco1,timed_endpoints,26668
pcl_top_eco1,wire_length_um,382403
