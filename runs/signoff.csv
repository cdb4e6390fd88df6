name,figure,value
ats_chip,bench_peak_end_ns,410003
ats_chip,bench_peak_start_ns,383143
ats_chip,bench_retarget_cycles,10
ats_chip,bench_vectors_per_link_cycle,1
ats_chip,cell_area_um2,831792
ats_chip,core_area_um2,3.16206e+06
ats_chip,die_area_um2,6.4516e+06
ats_chip,excepted_endpoints,11684
ats_chip,exceptions,25
ats_chip,hold_slack_ns,-1.44562
ats_chip,max_delays_ns,8.474
ats_chip,multicycles,2
ats_chip,period_ns,8.474
ats_chip,power_mw,50.6916
ats_chip,setup_slack_ns,-23.6559
ats_chip,synth_cells,34469
ats_chip,timed_endpoints,53024
ats_chip,wire_length_um,4.06301e+06
