Run 046: run of record with the trunk's pin access
==================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran on a clean clone of
47ff737 with an empty build folder and no pull while it ran. Commit 47ff737
is the flow of run 044 with the pin-access widening and the Metal3 access
to the clock pads of runs/045, and with the trunk-width row taken out of
``signoff/pending`` before the run. Stage times at eight threads:
synthesis 90 s, placement 267 s, scan 64 s, clock trees 233 s, routing
3,558 s, repair 2,017 s, fix stages 1,257, 862 and 1,005 s, finish 330 s,
views 76 s, sign-off about 2,600 s.

The verdict
-----------

::

    SIGNOFF FAIL ats_chip (not signed off): 27 passed; failed: clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record
    FAIL  electrical   25 of 28 items passed, 131 s
            fail slew/func/slow_1p08V_125C: 3 pins over; worst ANTENNA_573/A 2.556 ns (at most 2.507), u_core.u_fill_ctrl.beat_data[14]_sg13g2_dfrbpq_1_Q_D_sg13g2_a21oi_1_Y/A1 2.556 ns (at most 2.507)
    FAIL  clocks       18 of 21 items passed, 257 s
            fail slew/func/typ_1p20V_25C: 183.65 ps (at most 150), u_core.u_link_rx.u_fill_fifo.gen_entry[11].word[2]_sg13g2_dfrbpq_1_Q/CLK; 2 of 6311 pins over

The same misses appear in ``shift`` and ``bist``. Every other check
passed: slack in every mode and corner, routing, antenna, DRC (2,550 s),
LVS, equivalence, crossings, the bench, gate simulation 24 of 24, coverage
and mutants, power and IR. Run 044 stays the last run that sign-off signs
off, and release 1.1 stays on it. ``--record`` wrote the clone's
``runs/signoff.csv``, which was not taken into the repository, so that the
file keeps the figures of the signed-off run 044.

Up to the clock-tree stage the flow repeated run 044 line for line. From
the routing stage's detailed route on, the Metal2 blockage at the clock
pads' pins moves routes, and the fix stages then end on other nets:

::

    route: extracted: slow corner setup WNS -0.719 ns, TNS -43.9 ns, hold WNS -0.432 ns, TNS -7.0 ns
    eco: extracted: slow corner setup WNS -0.396 ns, TNS -0.4 ns, hold WNS -0.267 ns, TNS -0.3 ns
    fix1: eco: extracted: slow corner setup WNS -0.389 ns, TNS -13.6 ns, hold WNS 0.009 ns, TNS 0.0 ns
    fix2: eco: extracted: slow corner setup WNS 0.155 ns, TNS 0.0 ns, hold WNS 0.043 ns, TNS 0.0 ns
    fix3: eco: extracted: slow corner setup WNS 0.063 ns, TNS 0.0 ns, hold WNS 0.087 ns, TNS 0.0 ns
    fix3: eco: extracted: fast corner setup WNS 2.862 ns, TNS 0.0 ns, hold WNS -0.000 ns, TNS -0.0 ns

Causes
------

The three slew pins are on one net, ``u_core.u_fill_ctrl.beat_data[14]``
behind its ``sg13g2_a21oi_1``, routed again by the third fix stage's
detailed route after that stage's repair had measured it. No fix stage
measures the routes that its own detailed route makes, so whatever the
last one moves goes to sign-off unrepaired.

The two slow clock pins are on the leaf of the fill FIFO's entry 11
(``clknet_2_0_0_...gen_entry[11].entry_clk``). Its ``sg13g2_buf_16`` stands
at (687, 1714) um, and its sinks near (640, 1440) um, about 300 um away.
Each fix stage split that leaf, kept two sinks on the driver and gave the
third a buffer, so the long wire stayed on the kept pins (0.212 ns at the
slow corner before the third stage, 0.224 ns before a fourth). Entry 4's
leaf is the same case.

The project's own checks
------------------------

========================== ======================================================== ======
Check                      Figure                                                   Result
========================== ======================================================== ======
``check-floorplan-final``  utilization 59.3% (866,374 um2 of cells) against 55%;    MISS
                           every other item passes
``check-scan-shift``       6,303 scan flops on 4 chains of 1,575 to 1,576           pass
``check-scan-capture``     23,164 bits of 4 patterns, 0 mismatches, 2,048 masked    pass
``check-bist-netlist``     pass, and fails on a flipped bit in a cache bank and in  pass
                           ``u_param_hi_ram``
``check-reset-x``          no control output unknown after reset                    pass
``check-em``               32.0% worst (Metal1 rail) against 42%                    pass
``check-ir``               VDD 0.336%, VSS 0.283% of 1.08 V at 1.25 times 39.40 mW  pass
``check-tm2``              0 markers                                                pass
``check-route-layers``     every clock net at twice minimum width, signals on       pass
                           Metal1 to Metal5
``check-clocks``           clk_core skew 1.225 ns, insertion 3.651 ns; clk_link     MISS
                           skew 1.429 ns, insertion 3.966 ns; pat_clk insertion
                           3.349 ns (slow, func)
``check-retarget``         160 ns worst of 40 picks against 201.7 ns                pass
``check-views``            model arcs within 0.054 ns (slow), 0.035 ns (typical),   pass
                           0.026 ns (fast) of flat timing
========================== ======================================================== ======

The trunk's width passes for the first time on a run of record: the
clock pad nets, the trunk and the top two levels of every tree are at
twice minimum width from pad to tap. The pin-access step reported 36 narrow
pieces widened and none left at the repair stage.

Against run 044
---------------

=============================== ===================== =====================
Figure (sign-off unless named)  Run 044, 8e408eb      Run 046, 47ff737
=============================== ===================== =====================
Verdict                         PASS, 29 passed       FAIL, 27 passed
func setup, slow                +0.304 ns             +0.215 ns
Hold, slow / typical / fast     +0.158 / +0.107 /     +0.146 / +0.070 /
                                +0.068 ns             +0.023 ns
Recovery, slow                  +1.955 ns             +1.988 ns
Pattern window, setup side      +0.510 / +0.651 /     +0.511 / +0.652 /
                                +0.770 ns             +0.770 ns
shift outputs, slow             +1.335 ns             +1.305 ns
Slew misses, slow               0                     3 pins on one net
Clock-pin slew, typical         132.95 ps, 0 pins     183.65 ps, 2 pins
Cell area                       866,781 um2           866,374 um2
Power (peak window)             110.73 mW             110.7 mW
Static IR, VDD, workload        0.24%                 0.24%
clk_core skew (check-clocks)    1.164 ns              1.225 ns
Trunk width, own check          5 nets narrow         pass
Utilization, final              59.4%                 59.3%
=============================== ===================== =====================

What followed
-------------

A fourth fix stage and a change to the leaf split answer both causes
(runs/049).
