name,figure,value
ats_chip,bench_peak_end_ns,433063
ats_chip,bench_peak_start_ns,397523
ats_chip,bench_retarget_cycles,10
ats_chip,bench_vectors_per_link_cycle,1
ats_chip,cell_area_um2,892104
ats_chip,core_area_um2,3.16206e+06
ats_chip,die_area_um2,6.4516e+06
ats_chip,excepted_endpoints,3172
ats_chip,exceptions,27
ats_chip,hold_slack_ns,0.08494
ats_chip,max_delays_ns,8.474
ats_chip,multicycles,-1
ats_chip,period_ns,8.474
ats_chip,power_mw,111.316
ats_chip,setup_slack_ns,0.035676
ats_chip,synth_cells,35292
ats_chip,timed_endpoints,65126
ats_chip,wire_length_um,4.28046e+06
