name,figure,value
pcl_part,bench_latency_cycles,19
pcl_part,bench_lookups_per_cycle,1
pcl_part,cell_area_um2,2552.13
pcl_part,core_area_um2,67184.6
pcl_part,die_area_um2,68309
pcl_part,excepted_endpoints,0
pcl_part,exceptions,2
pcl_part,hold_slack_ns,0.012676
pcl_part,period_ns,0.84
pcl_part,power_mw,137.94
pcl_part,setup_slack_ns,0.049475
pcl_part,synth_cells,13376
pcl_part,timed_endpoints,20962
pcl_part,wire_length_um,799573
