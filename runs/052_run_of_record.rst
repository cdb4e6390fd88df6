Run 052: run of record with the drivers' slew margin
====================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran on a clean clone of
3fad9ea with an empty build folder and no pull while it ran, 334 minutes
from start to end (sign-off's verdict after 292). Commit 3fad9ea is the
flow of run 050 with the drivers' 80% slew margin of runs/051 in all four
fix stages, and with the ``electrical`` row taken out of
``signoff/pending`` before the run. Stage times at eight threads:
synthesis 48 s, placement 290 s, scan 65 s, clock trees 298 s, routing
3,759 s, repair 2,509 s, fix stages 1,894, 1,617, 1,548 and 1,529 s,
finish 442 s, views 124 s, sign-off 3,363 s (its DRC 3,362 s), own checks
about 43 minutes. The make ended with
``make: signoff failed: signoff check-floorplan-final check-route-layers check-clocks``.

The verdict
-----------

::

    SIGNOFF FAIL ats_chip (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record
    FAIL  electrical   25 of 28 items passed, 170 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst fanout21446/X 324.9 fF (at most 300)
    FAIL  slack        54 of 57 items passed, 193 s
            fail hold/func/slow_1p08V_125C: -0.000854 ns (at least 0), u_core.u_link_rx.fill_valid_last_sg13g2_dfrbpq_1_Q/Q to u_core.u_link_rx.u_fill_fifo.gen_entry[3].word[16]_sg13g2_dfrbpq_1_Q/D; 1 of 13882 endpoints miss, by 0.000854 ns in all
    PASS  clocks       21 of 21 items passed, 412 s
    PASS  lvs          24 of 24 items passed, 1943 s
    PASS  drc          3 of 3 items passed, 3362 s

The same pin and the same endpoint fail in ``shift`` and ``bist``
(-0.000887 ns in ``shift``).

Every other check passed: clocks (worst clock pin 109.53 ps at
typical, 0 of 6,311 over), routing, antenna, DRC, LVS, equivalence, crossings, the bench
(17 of 17), gate simulation 24 of 24, coverage (99.35% lines, 97.82%
branches), mutants (96.7%, 85% control), power (110.74 mW) and IR (0.24%).
Both misses are one net or one endpoint each, and both were made by the
fourth fix stage after it had read the layout. Run 044 stays the last run
that sign-off signs off, and release 1.1 stays on it. ``--record`` wrote
the clone's ``runs/signoff.csv``, which was not taken into the
repository.

Flow figures
------------

Up to the repair stage the flow repeated runs 046 and 050 (the same
extracted figures). The extraction after each fix stage's own route:

::

    route: extracted: slow corner setup WNS -0.719 ns, TNS -43.9 ns, hold WNS -0.432 ns, TNS -7.0 ns
    eco: extracted: slow corner setup WNS -0.396 ns, TNS -0.4 ns, hold WNS -0.267 ns, TNS -0.3 ns
    eco: extracted: slow corner setup WNS -0.498 ns, TNS -21.2 ns, hold WNS -0.072 ns, TNS -0.1 ns    (fix1)
    eco: extracted: slow corner setup WNS 0.135 ns, TNS 0.0 ns, hold WNS -0.110 ns, TNS -0.2 ns      (fix2)
    eco: extracted: slow corner setup WNS 0.131 ns, TNS 0.0 ns, hold WNS -0.023 ns, TNS -0.0 ns      (fix3)
    eco: extracted: slow corner setup WNS 0.133 ns, TNS 0.0 ns, hold WNS -0.065 ns, TNS -0.1 ns      (fix4)
    eco: extracted: fast corner setup WNS 2.850 ns, TNS 0.0 ns, hold WNS 0.036 ns, TNS 0.0 ns        (fix4)

Each fix stage left its repairs at +0.150 ns of hold at the slow corner
and +0.060 ns at the fast corner on its estimates, and each one's own
route then took some hold endpoint below zero. With the margin the drivers
step took more pins than in run 050 (fix1 to fix4: 298, 81, 49 and 54
pins over the capacitance limit or 80% of the slew limit, against 199,
46, 38 and 25 over the limits), and the clock-leaf step split 33, 11, 6
and 5 leaves (33, 12, 7 and 3 in run 050).

The hold miss
-------------

The endpoint is ``u_core.u_link_rx.u_fill_fifo.gen_entry[3].word[16]``,
launched by ``u_core.u_link_rx.fill_valid_last`` through a hold buffer.
Its capture clock runs from the entry's clock gate (``sg13g2_slgcp_1``)
over a long net to the subtree's root buffer, then through
``clkbuf_2_1_0`` of that subtree to the leaf buffer
``fix3_clkleaf_421419``, which the third stage had added. Read by a
session of its own on the third and fourth stage's databases and
extractions (slow corner, ``report_checks -path_delay min``):

================================== ============ ============
Capture clock                      fix3         fix4
================================== ============ ============
Gate output net, capacitance       0.238 pF     0.274 pF
Gate output, delay and slew        1.209 ns,    1.363 ns,
                                   1.493 ns     1.718 ns
``clkbuf_2_1_0`` output net        0.165 pF     0.254 pF
Wire delay into the leaf buffer    0.044 ns     0.132 ns
Arrival at the register's clock    3.923 ns     4.190 ns
Hold slack                         +0.148 ns    -0.065 ns
================================== ============ ============

The fourth stage split the leaf below ``fix3_clkleaf_421419`` (0.264 ns,
3 sinks kept, 2 moved to ``fix4_clkleaf_3``), so the new leaf buffer
joined the ``clkbuf_2_1_0`` net, and that stage's routes added 0.036 pF
to the gate's output net, which is weak and 0.24 pF long. Its hold
repair had timed the new clock wires on estimates, and the route then
took the capture clock 0.27 ns later. Sign-off read the same path at
-0.0009 ns in every mode.

The capacitance miss
--------------------

``fanout21446`` is a ``sg13g2_buf_1`` that the fourth stage's
``repair_design`` added at (1013, 1374) um for the seven loads of
``net21445``: the ``local_addr[6]`` registers of cache banks 2 and 3 and
their antenna diodes, about 600 um away at (732-746, 761-902) um. On the
stage's estimate it was within its 300 fF limit; its route gave 0.313 pF
of wire, 0.328 pF in all at the slow corner in the stage's own extraction,
and 324.9 fF in sign-off's. No stage read it after that route.

A signal wire on TopMetal1
--------------------------

``check-floorplan-final`` found a signal wire above Metal5, on
``net19932`` (from ``load_slew19933`` to ``A_DIN[54]`` of cache banks 0
and 1): a 2.9 um TopMetal1 piece at (1116.84, 1328.88-1331.82) um. It is
in none of the databases from the repair stage to the third fix stage, and
in the fourth stage's, so the fourth stage's detailed route drew it. The fix stages route in detail on
Metal1 to TopMetal2 with the top metals blocked outside the trunk's
corridors, and the piece lies in a corridor, where the router may use
TopMetal1 for any net that it routes. The routing stage counts such nets
in its log, and the fix stages do not. A detailed route of that net
alone with the routing layers lowered to Metal2-Metal5 stopped at once
(DRT-0155: the trunk's guides use TopMetal2), so the fix needs the
corridors closed to every net but the trunk in another way; it is not
made yet.

The fix
-------

A fifth fix stage that keeps the clock tree as it is (runs/053): it
splits no clock leaf, so its route moves no clock arrival after its hold
repair, and it reads the fourth stage's extraction, so it sees both
sign-off misses. On run 052's build it passed sign-off's slack,
electrical, clocks, routing, antenna, DRC and LVS checks. It does not touch
``net19932``, so the TopMetal1 piece stays on that layout.

The project's own checks
------------------------

========================== ======================================================== ======
Check                      Figure                                                   Result
========================== ======================================================== ======
``check-floorplan-final``  utilization 59.4% (867,525 um2 of cells) against 55%;    MISS
                           a signal wire above Metal5 on ``net19932``; every other
                           item passes
``check-scan-shift``       6,303 scan flops on 4 chains of 1,575 to 1,576           pass
``check-scan-capture``     23,164 bits of 4 patterns, 0 mismatches, 2,048 masked    pass
``check-bist-netlist``     pass, and fails on a flipped bit in a cache bank and in  pass
                           ``u_param_hi_ram``
``check-reset-x``          no control output unknown after reset                    pass
``check-em``               34.2% worst (Metal1 rail) against 42%; pad junctions at  pass
                           most 3.4%, beside the keep-out at most 0.8%
``check-ir``               VDD 0.335%, VSS 0.283% of 1.08 V at 1.25 times 39.40 mW  pass
``check-tm2``              0 markers                                                pass
``check-route-layers``     every clock net at twice minimum width; ``net19932``     MISS
                           has a segment and two vias on TopMetal1
``check-clocks``           clk_core skew 1.192 ns, insertion 3.620 ns; clk_link     MISS
                           skew 1.659 ns, insertion 4.190 ns; pat_clk insertion
                           3.339 ns (slow, func)
``check-retarget``         200.0 ns worst of 50 picks against 201.7 ns              pass
``check-views``            model arcs within 0.054 ns (slow), 0.035 ns (typical),   pass
                           0.026 ns (fast) of flat timing
========================== ======================================================== ======

The latest ``clk_link`` sink is the hold endpoint above (4.190 ns), behind
the weak clock gate of fill FIFO entry 3, so the fourth stage's split
raised ``clk_link`` skew from 1.476 ns (run 050) to 1.659 ns; ``clk_core``
skew fell from 1.331 to 1.192 ns. ``make pad-order`` on the same build
wrote the same 87 pads and places, and ``make area-classes`` gave
190,202 um2 added after the floorplan's netlist (clock trees 86,104,
repair 56,406, hold 32,458, scan 11,021, ties 8,034, diodes 7,180).
``make check-sims-sdf`` was not run on this layout.

Against runs 028 and 050
------------------------

Three figures in a cell are at the slow, typical and fast corners.

=============================== ================== ===================== =====================
Figure (sign-off unless named)  Run 028            Run 050, f52eb01      Run 052, 3fad9ea
=============================== ================== ===================== =====================
Run                             by hand, 2 commits one command           one command
Verdict                         FAIL, 19 passed    FAIL, 28 passed       FAIL, 27 passed
func setup, slow                -1.433 ns          +0.202 ns             +0.185 ns
func recovery, slow             -0.210 ns          +1.969 ns             +1.936 ns
Hold, slow / typical / fast     +0.028 ns (fast)   +0.199 / +0.136 /     -0.0009 / +0.041 /
                                                   +0.047 ns             +0.070 ns
Pattern window, setup side      -2.65 / -1.02 /    +0.511 / +0.652 /     +0.512 / +0.652 /
                                -0.20 ns           +0.769 ns             +0.769 ns
Pattern window, hold side       n/a                +0.582 / +0.883 /     +0.583 / +0.883 /
                                                   +1.088 ns             +1.088 ns
shift outputs, slow             -22.8 ns           +1.442 ns             +1.389 ns
Slew misses, slow               147                3 pins on one net     0
Capacitance misses, slow        82                 0                     1 pin
Clock-pin slew, typical         643 ps, 73 pins    120.02 ps, 0 pins     109.53 ps, 0 pins
Antenna nets                    28                 0                     0
DRC, LVS, routing               pass               pass                  pass
Cell area                       840,648 um2        866,594 um2           867,525 um2
Power (peak window)             50.5 mW (run)      110.71 mW             110.74 mW
Static IR, VDD, workload        n/a                0.24%                 0.24%
clk_core skew (check-clocks)    1.363 ns           1.331 ns              1.192 ns
clk_link skew (check-clocks)    1.592 ns           1.476 ns              1.659 ns
Trunk width, own check          11 nets narrow     pass                  pass
Utilization, final              58.5%              59.4%                 59.4%
=============================== ================== ===================== =====================
