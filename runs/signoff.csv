name,figure,value
frb_partition,bench_event_core_cycles,3
frb_partition,bench_link_mrecords_per_s,25
frb_partition,cell_area_um2,284413
frb_partition,core_area_um2,748701
frb_partition,die_area_um2,764182
frb_partition,excepted_endpoints,0
frb_partition,exceptions,1
frb_partition,hold_slack_ns,0.084467
frb_partition,period_ns,8.695
frb_partition,power_mw,10.7701
frb_partition,setup_slack_ns,0.157138
frb_partition,synth_cells,13663
frb_partition,timed_endpoints,13848
frb_partition,wire_length_um,829242
frb_top,bench_event_core_cycles,3
frb_top,bench_link_mrecords_per_s,25
frb_top,cell_area_um2,495001
frb_top,core_area_um2,6.92153e+06
frb_top,core_power_mw,84.6449
frb_top,die_area_um2,1.11658e+07
frb_top,excepted_endpoints,692
frb_top,exceptions,20
frb_top,hold_slack_ns,0.033268
frb_top,max_delays_ns,24.695
frb_top,multicycles,-1
frb_top,period_ns,8.695
frb_top,power_mw,142.638
frb_top,setup_slack_ns,0.029185
frb_top,synth_cells,13477
frb_top,timed_endpoints,30627
frb_top,wire_length_um,2.15989e+06
