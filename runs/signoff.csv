name,figure,value
jam_lane,bench_blocks_per_cycle,0.3907
jam_lane,bench_lane_mismatch_ns,1.36
jam_lane,bench_latency_ns,98.361
jam_lane,cell_area_um2,6783.52
jam_lane,core_area_um2,10746
jam_lane,die_area_um2,11045.1
jam_lane,excepted_endpoints,2094
jam_lane,exceptions,63
jam_lane,hold_slack_ns,0.009634
jam_lane,max_delays_ns,1.05
jam_lane,period_ns,1
jam_lane,power_mw,9.515
jam_lane,setup_slack_ns,0.040822
jam_lane,synth_cells,32631
jam_lane,timed_endpoints,41351
jam_lane,wire_length_um,229983
zaratite_jam,bench_blocks_per_cycle,0.3907
zaratite_jam,bench_lane_mismatch_ns,1.36
zaratite_jam,bench_latency_ns,98.361
zaratite_jam,cell_area_um2,7495.91
zaratite_jam,core_area_um2,68687
zaratite_jam,die_area_um2,68889
zaratite_jam,excepted_endpoints,206
zaratite_jam,exceptions,15
zaratite_jam,hold_slack_ns,0.011282
zaratite_jam,max_delays_ns,1.49
zaratite_jam,period_ns,1
zaratite_jam,power_mw,69.88
zaratite_jam,setup_slack_ns,0.013944
zaratite_jam,synth_cells,26976
zaratite_jam,timed_endpoints,41817
zaratite_jam,wire_length_um,508358
