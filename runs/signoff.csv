name,figure,value
frb_partition,bench_event_core_cycles,3
frb_partition,bench_link_mrecords_per_s,25
frb_partition,cell_area_um2,279937
frb_partition,core_area_um2,748701
frb_partition,die_area_um2,764182
frb_partition,excepted_endpoints,0
frb_partition,exceptions,1
frb_partition,hold_slack_ns,0.072646
frb_partition,period_ns,8.695
frb_partition,power_mw,10.7608
frb_partition,setup_slack_ns,0.215145
frb_partition,synth_cells,13663
frb_partition,timed_endpoints,13848
frb_partition,wire_length_um,822126
frb_top,bench_event_core_cycles,3
frb_top,bench_link_mrecords_per_s,25
frb_top,cell_area_um2,487520
frb_top,core_area_um2,6.92153e+06
frb_top,core_power_mw,84.679
frb_top,die_area_um2,1.11658e+07
frb_top,excepted_endpoints,692
frb_top,exceptions,20
frb_top,hold_slack_ns,0.054392
frb_top,max_delays_ns,24.695
frb_top,multicycles,-1
frb_top,period_ns,8.695
frb_top,power_mw,142.672
frb_top,setup_slack_ns,0.05624
frb_top,synth_cells,13477
frb_top,timed_endpoints,30627
frb_top,wire_length_um,2.17814e+06
