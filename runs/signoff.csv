name,figure,value
frb_partition,bench_event_core_cycles,3
frb_partition,bench_link_mrecords_per_s,25
frb_partition,cell_area_um2,294806
frb_partition,core_area_um2,778759
frb_partition,die_area_um2,794638
frb_partition,excepted_endpoints,0
frb_partition,exceptions,1
frb_partition,hold_slack_ns,0.076098
frb_partition,period_ns,8.695
frb_partition,power_mw,21.0003
frb_partition,setup_slack_ns,0.02849
frb_partition,synth_cells,15713
frb_partition,timed_endpoints,13767
frb_partition,wire_length_um,891420
