name,figure,value
ats_chip,bench_peak_end_ns,433063
ats_chip,bench_peak_start_ns,397523
ats_chip,bench_retarget_cycles,10
ats_chip,bench_vectors_per_link_cycle,1
ats_chip,cell_area_um2,867757
ats_chip,core_area_um2,3.16206e+06
ats_chip,die_area_um2,6.4516e+06
ats_chip,excepted_endpoints,2352
ats_chip,exceptions,24
ats_chip,hold_slack_ns,0.070749
ats_chip,max_delays_ns,8.474
ats_chip,multicycles,-1
ats_chip,period_ns,8.474
ats_chip,power_mw,110.743
ats_chip,setup_slack_ns,0.233857
ats_chip,synth_cells,34493
ats_chip,timed_endpoints,50494
ats_chip,wire_length_um,4.33266e+06
