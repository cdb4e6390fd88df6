Run 031: clean run stopped in the routing stage
===============================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` was started on a clean
clone of 45328e9 with an empty build folder. Synthesis, floorplan, grid,
placement, scan and the clock-tree stage ran as in run 030 (clock-tree
stage: slow setup -0.023 ns, hold +0.037 ns after repair). The first global
route was clean, and the repair on the global routes then stopped the run::

    route: global route overflow 0
    route: global route: slow corner setup WNS -6.580 ns, TNS -918.2 ns, hold WNS -0.813 ns, TNS -17.9 ns
    [INFO RSZ-0038] Inserted 497 buffers in 408 nets.
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The first route's only crowded edge was at the crossing of the cache
channel and the middle corridor (x 1267 um, y 871 um, 23 tracks for 22),
the place named in runs 029 and 030. The incremental route after the
repair's buffers failed on overflow where the first route had none, so the
stage never reached the detailed router, which clears a few crowded edges.
Run 030 had passed the same step only because its build was continued by
hand.

Fix
---

The two incremental global routes of the routing stage, and the one of the
repair stage, now keep their result with a few overflowing edges and print
the overflow. The first global route must still be clean, and the repair
stage routes every net again and must end with no violation.

Changes judged on this run's placement
--------------------------------------

The next commit (478256e) also carries the changes for the misses of run
030, judged at the clock-tree stage on this run's floorplan and grid (four
threads, estimated wires, slow corner, one corner loaded as sign-off does):

- The 18 pattern output muxes are moved to the core's east edge level with
  their own pads after global placement, so that no other cell is drawn
  east (fixed there before global placement, they pulled the FIFO east and
  the global route overflowed in run 029). The four southern muxes stand
  just north of the keep-out. A delay cell ahead of the select of the
  ``pat_clk`` mux then centres the clock in the data window.
- ``u_low_clock`` gets three buffers of its own, each amid at most six of
  its flops.
- The delay buffers that balance early sinks are placed amid groups of at
  most 8 sinks within 60 um (one buffer had driven sinks 500 um apart), and
  any clock pin over 0.18 ns at the slow corner gets a larger driver or a
  buffer of its own.
- Each SRAM signal pin whose net reaches over 100 um gets a buffer beside
  the pin (621 pins). Utilization after scan is 54.9% against the floorplan
  check's 55%.

============================================= ============== ===============
Clock-tree stage, slow corner, estimated      Run 030        Trial on 031
============================================= ============== ===============
Pattern window, setup side                    -1.590 ns      +0.320 ns
Pattern window, hold side                     +0.272 ns      +0.523 ns
Worst register or SRAM clock-pin slew         2.087 ns       0.145 ns
Clock pins over 0.18 ns                       76             0
============================================= ============== ===============

With the muxes moved but no delay cell, the window read +0.005 ns on the
setup side and +0.847 ns on the hold side, because the pads' rising edge is
slower than their falling one. A ``sg13g2_dlygate4sd1_1`` gave +0.232 and
+0.613 ns, a ``sg13g2_dlygate4sd2_1`` +0.316 and +0.529 ns (fast corner
+0.702 and +1.076 ns), and the second was kept. The routing, repair and
sign-off stages of these changes were not run here; run 032 takes them.
