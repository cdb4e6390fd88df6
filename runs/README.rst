Runs
====

``runs/signoff.csv`` holds the main figures of run 074, the latest run of
record, which sign-off signed off, written by ``make signoff THREADS=14
METAL_THREADS=14 SIGNOFF_FLAGS=--record`` on a clean checkout of 9f146c6
with an empty build folder and compared by sign-off's ``record`` check
(run 073's file, on b61bd9e, was the same byte for byte). Before those
the file held run 071's figures (da3c504) and run 061's (51e35c9), which runs 056, 058 and
060 had written byte for byte; runs 044 and 054 were signed off before
those, and runs 046, 050 and 052 failed sign-off, so the files that their
``--record`` wrote were not taken. Each row is one run that decided something. Its record is the file named in
the first column. Timing is at the slow corner with 5% derate and the
specification's uncertainties; WNS and TNS are for ``clk_core`` unless noted.
The sign-off rows give the worst setup slack of ``func`` at the slow corner
over every path group (the pattern port), and the worst ``func`` hold.

=========================== ========= ======== ======== ========= ======== ====== ============= ======================
Run                         Stage     WNS (ns) TNS (ns) Hold (ns) Overflow DRC    Area          Commit
=========================== ========= ======== ======== ========= ======== ====== ============= ======================
001_rule_slots              synthesis n/a      n/a      n/a       n/a      n/a    31,286 logic  fa9dc4f
002_first_placement         place     -4.12    -441.98  n/a       n/a      n/a    33,375 logic  90ee28c
003_mutants_baseline        mutants   n/a      n/a      n/a       n/a      n/a    n/a           e5f1302
004_mutants_first_score     mutants   n/a      n/a      n/a       n/a      n/a    n/a           f9dcb6e
005_mutants_better_tests    mutants   n/a      n/a      n/a       n/a      n/a    n/a           cc6d7c7
006_gatesim_synth           gatesim   n/a      n/a      n/a       n/a      n/a    n/a           47c3962
010_congestion_baseline     groute    -1.17    -109.55  n/a       16,261   n/a    1,664,487 um2 8de1c3c
011_staggered_floorplan     groute    -0.45    -15.70   n/a       419      n/a    1,663,625 um2 8de1c3c
012_regions_timing_driven   place     failed   n/a      n/a       n/a      n/a    n/a           8de1c3c
013_core_timing_rtl         place     -1.09    -71.40   n/a       n/a      n/a    1,668,504 um2 2ef3335
014_placed_timing_closed    place     -0.066   -0.32    n/a       n/a      n/a    1,682,158 um2 47c3962
015_back_gap_blockage       groute    +0.223   0.00     n/a       1,641    n/a    1,682,504 um2 412135b + working tree
016_west_corridor           groute    -0.674   -1.05    n/a       6,944    n/a    1,688,575 um2 412135b + working tree
017_fill_zone_one_channel   groute    -0.144   -0.52    n/a       190      n/a    1,682,127 um2 412135b + working tree
018_channel_mouths          groute    -0.229   -0.23    n/a       126      n/a    1,681,953 um2 412135b + working tree
019_result_channel_330      groute    +0.291   0.00     n/a       80       n/a    1,682,350 um2 8acefeb
020_margin_and_desc_floor   groute    +0.305   0.00     n/a       0        n/a    1,682,542 um2 8acefeb + working tree
021_scan_rows               groute    -9.858   -607.9   -1.613    0        n/a    n/a           6a35cea
022_repair_on_global_routes groute    -0.310   -0.7     -0.042    0        n/a    n/a           6a35cea
023_first_routed_gds        eco       -0.334   -8.5     +0.015    0        0      831,808 um2   6a35cea + repair stage
024_first_full_signoff      signoff   -2.963   n/a      -1.450    0        48,959 831,808 um2   6a35cea + repair stage
025_second_full_signoff     signoff   -2.964   n/a      -0.341    0        183    831,792 um2   6a35cea + repair stage of 4aef99a
026_clean_rebuild_overflow  groute    -7.302   -401.4   -1.828    701      n/a    n/a           af9b833
027_repair_stage_rework     eco       -0.809   n/a      +0.002    0        0      n/a           trials on 6a35cea's route
028_third_full_signoff      signoff   -2.650   n/a      +0.028    0        0      840,648 um2   ee72295
029_closure_changes         groute    -7.111   -963.0   -0.789    0        n/a    n/a           16974fc, trials before
030_fourth_full_signoff     signoff   -1.690   n/a      -0.007    0        n/a    866,247 um2   16974fc placement, f12da2f stages
031_clean_run_route_stop    groute    -6.580   -918.2   -0.813    0        n/a    n/a           45328e9
032_sram_buffers_overflow   groute    -8.493   -1184.5  -0.721    33       n/a    n/a           478256e
033_channel_mouth_overflow  groute    -7.497   -1099.1  -0.918    14       n/a    n/a           1b18d9e
034_congested_guides        route     -0.993   -65.3    +0.031    10       n/a    n/a           11075ce
035_congested_guides_again  route     n/a      n/a      n/a       15       n/a    n/a           5a8d155
035 continued by hand       route     -0.719   -43.9    -0.432    9        n/a    n/a           e2359fd stages
036_run_of_record           signoff   -0.246   n/a      -0.109    0        0      856,390 um2   5e051a4
038_clock_pin_buffers       signoff   -0.599   n/a      -0.966    0        n/a    n/a           4e38e86
043_fix_stages              fix3      +0.304   n/a      +0.068    0        0      n/a           fix stages on run 036's repair database
044_run_of_record           signoff   +0.304   n/a      +0.068    0        0      866,781 um2   8e408eb
045_trunk_pin_access        fix3      +0.259   0.0      +0.043    0        0      n/a           widening step, run 043's build, flow figures
046_run_of_record           signoff   +0.215   n/a      +0.023    0        0      866,374 um2   47ff737
047_mutant_survivors        mutants   n/a      n/a      n/a       n/a      n/a    n/a           c7b0972
048_clock_buffer_area       cts       -0.000   0.0      -0.010    n/a      n/a    801,526 um2   trial on run 044's scan database
049_fourth_fix_stage        signoff   +0.229   n/a      +0.072    0        0      n/a           fix4 on run 046's build, by hand, partial sign-off
050_run_of_record           signoff   +0.202   n/a      +0.047    0        0      866,594 um2   f52eb01
051_drivers_slew_margin     signoff   +0.202   n/a      +0.066    0        0      n/a           fix4 on run 050's build, by hand, partial sign-off
052_run_of_record           signoff   +0.185   n/a      -0.001    0        0      867,525 um2   3fad9ea
053_fifth_fix_stage         signoff   +0.234   n/a      +0.071    0        0      n/a           fix5 on run 052's build, by hand, partial sign-off
054_run_of_record           signoff   +0.234   n/a      +0.071    0        0      867,757 um2   64960d3
055_top_metal_nets          eco       +0.186   0.0      +0.138    n/a      0      n/a           fix5 route again on run 053's build, by hand, four threads
056_run_of_record           signoff   +0.234   n/a      +0.071    0        0      867,757 um2   6597e8d
057_freeze_first_cycle      mutants   n/a      n/a      n/a       n/a      n/a    n/a           working tree of 7eeae91
058_signoff_bench_change    signoff   +0.234   n/a      +0.071    0        0      867,757 um2   0692350 on run 056's stages
059_return_gaps             mutants   n/a      n/a      n/a       n/a      n/a    n/a           working tree of the return gaps change
060_signoff_return_gaps     signoff   +0.234   n/a      +0.071    0        0      867,757 um2   0d1f94d on run 056's stages
061_run_of_record           signoff   +0.234   n/a      +0.071    0        0      867,757 um2   51e35c9
062_repair_tests            bench     n/a      n/a      n/a       n/a      n/a    n/a           ae3c66e and 0540b64's RTL
063_tie_reach               scan      -0.168   n/a      n/a       n/a      n/a    728,721 um2   95c8a33 and tie reach 40 um
064_route_not_converging    groute    -4.769   -790.7   -0.441    2,996    n/a    n/a           95c8a33, stopped
065_corridor_relief         groute    -7.013   -1084.4  -1.448    0        n/a    729,501 um2   4d166c6 and trial E's floorplan
066_run_of_record           gates     +0.023   0.0      +0.060    0        0      n/a           65c9dfa to 0fe59ea, in parts
067_owed_eco                signoff   +0.171   n/a      n/a       0        n/a    n/a           3416210 and 833807f on run 066's gates stage
068_run_of_record           owed      -0.066   -0.1     +0.060    0        0      n/a           70ef0dd on run 066's gates stage, no verdict
069_current_rtl             fix2      -0.232   -2.3     -0.086    0        0      n/a           e3ed8c8, stopped in fix3
070_route_trial_checks      signoff   -6.554   n/a      -3.298    0        0      836,654 um2   e3ed8c8, no repair after clock trees
071_run_of_record           signoff   +0.014   n/a      +0.084    0        0      879,048 um2   da3c504, THREADS=14
072_sram_diode_trials       signoff   +0.032   n/a      +0.082    n/a      n/a    n/a           working tree on 7475c00, timing group only
073_run_of_record           signoff   +0.036   n/a      +0.085    n/a      0      892,104 um2   b61bd9e, from 071's gates stage, THREADS=8
074_run_of_record           signoff   +0.036   n/a      +0.085    0        0      892,104 um2   9f146c6, empty build folder, THREADS=14
100_clock_taps              cts       +0.006   0.0      +0.030    n/a      n/a    n/a           67a49ec
101_route_trial             groute    -4.03    -250.3   -0.78     12,993   n/a    n/a           67a49ec
102_finish_density          finish    n/a      n/a      n/a       n/a      n/a    n/a           67a49ec
=========================== ========= ======== ======== ========= ======== ====== ============= ======================
