Run 032: SRAM pin buffers overflow the global route
===================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` was started on a clean
clone of 478256e. Placement moved the 18 pattern output muxes to the east
edge and gave 621 SRAM pins a buffer beside the pin. Utilization after scan
was 54.8%. The clock-tree stage ran as on the trial placement of run 031::

    cts: u_low_clock drives 3 buffers for its 17 flops
    cts: clock-pin slew round 2: worst 0.145 ns, 0 pins over 0.18 ns, 0 drivers upsized, 0 buffers added
    cts: pat_clk delayed by a sg13g2_dlygate4sd2_1 ahead of u_clk_mux/S
    cts: repaired: slow corner setup WNS -0.061 ns, TNS -0.1 ns, hold WNS 0.041 ns, TNS 0.0 ns

The first global route then ended with overflow, and the stage stopped::

    route: global route overflow 33
    route: global route: slow corner setup WNS -8.493 ns, TNS -1184.5 ns, hold WNS -0.721 ns, TNS -37.4 ns
    Error: route.tcl, 220 global route overflows by 33

All 26 crowded g-cells lie in the cache channel: at its east mouth beside
the south-east corner of cache bank 3 (x 1145 to 1166 um, y 878 to
957 um), and beside the north-west corner of ``u_desc_ram`` (x 1267 to
1289 um, y 849 to 900 um). The SRAM pin buffers stand in one row along each
bank's pin edge, in the rows that the channel's nets cross, and run 031's
placement without them routed with none. The buffers were taken out again
(1b18d9e). The slew and capacitance misses that they were meant for stay
in the electrical item.

The clock-tree database of this run gave, with one corner loaded and
estimated wires:

============================================ ============== ============
Figure                                       Slow corner    Fast corner
============================================ ============== ============
Pattern window, setup side                   +0.320 ns      +0.704 ns
Pattern window, hold side                    +0.523 ns      +1.074 ns
Worst register or SRAM clock-pin slew        0.145 ns       n/a
============================================ ============== ============

Run 033 starts from 1b18d9e.
