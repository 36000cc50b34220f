name,figure,value
frb_partition,bench_event_core_cycles,3
frb_partition,bench_link_mrecords_per_s,25
frb_partition,cell_area_um2,297511
frb_partition,core_area_um2,778759
frb_partition,die_area_um2,794638
frb_partition,excepted_endpoints,0
frb_partition,exceptions,1
frb_partition,hold_slack_ns,0.0916
frb_partition,period_ns,8.695
frb_partition,power_mw,20.7982
frb_partition,setup_slack_ns,0.175115
frb_partition,synth_cells,15827
frb_partition,timed_endpoints,13767
frb_partition,wire_length_um,901831
frb_top,bench_event_core_cycles,3
frb_top,bench_link_mrecords_per_s,25
frb_top,cell_area_um2,514602
frb_top,core_area_um2,6.92153e+06
frb_top,die_area_um2,1.11658e+07
frb_top,excepted_endpoints,716
frb_top,exceptions,22
frb_top,hold_slack_ns,0.034671
frb_top,max_delays_ns,24.695
frb_top,multicycles,-1
frb_top,period_ns,8.695
frb_top,power_mw,200.546
frb_top,setup_slack_ns,0.029938
frb_top,synth_cells,17198
frb_top,timed_endpoints,30478
frb_top,wire_length_um,2.57345e+06
frb_top_eco1,bench_event_core_cycles,3
frb_top_eco1,bench_link_mrecords_per_s,25
frb_top_eco1,cell_area_um2,514809
frb_top_eco1,core_area_um2,6.92153e+06
frb_top_eco1,die_area_um2,1.11658e+07
frb_top_eco1,excepted_endpoints,716
frb_top_eco1,exceptions,22
frb_top_eco1,hold_slack_ns,0.032938
frb_top_eco1,max_delays_ns,24.695
frb_top_eco1,multicycles,-1
frb_top_eco1,period_ns,8.695
frb_top_eco1,power_mw,200.561
frb_top_eco1,setup_slack_ns,0.029937
frb_top_eco1,synth_cells,17171
frb_top_eco1,timed_endpoints,30492
frb_top_eco1,wire_length_um,2.57519e+06
