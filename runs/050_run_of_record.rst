Run 050: run of record with the fourth fix stage
================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran on a clean clone of
f52eb01 with an empty build folder and no pull while it ran, 243 minutes
from start to end. Commit f52eb01 is the flow of run 046 with the fourth
fix stage and the buffers amid far clock-leaf sinks of runs/049, and with
the ``clocks`` and ``electrical`` rows taken out of ``signoff/pending``
before the run, so that the run itself judges them. Stage times at eight
threads: synthesis 46 s, placement 217 s, scan 33 s, clock trees 170 s,
routing 3,558 s, repair 2,253 s, fix stages 892, 839, 764 and 960 s,
finish 383 s, sign-off about 2,750 s.

The verdict
-----------

::

    SIGNOFF FAIL ats_chip (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record
    FAIL  electrical   25 of 28 items passed, 162 s
            fail slew/func/slow_1p08V_125C: 3 pins over; worst ANTENNA_573/A 2.579 ns (at most 2.507), u_core.u_fill_ctrl.beat_data[14]_sg13g2_dfrbpq_1_Q_D_sg13g2_a21oi_1_Y/A1 2.579 ns (at most 2.507)
    PASS  clocks       21 of 21 items passed, 466 s
    PASS  slack        57 of 57 items passed, 164 s
    PASS  drc          3 of 3 items passed, 2727 s
    PASS  lvs          24 of 24 items passed, 1755 s
    make: signoff failed: signoff check-floorplan-final check-clocks

The same three pins fail in ``shift`` and ``bist``. Every other check
passed: slack in every mode and corner, clocks (worst clock pin 120.02 ps
at typical, 0 of 6,311 over), routing, antenna, DRC, LVS, equivalence,
crossings, the bench (17 of 17), gate simulation 24 of 24, coverage
(99.35% lines, 97.82% branches), mutants (96.7%, 85% control), power and
IR. Run 044 stays the last run that sign-off signs off, and release 1.1
stays on it. ``--record`` wrote the clone's ``runs/signoff.csv``, which
was not taken into the repository, so that the file keeps the figures of
the signed-off run 044.

Up to the repair stage the flow repeated run 046 (the same extracted
figures). The buffers amid far leaf sinks then changed the fix stages:

::

    route: extracted: slow corner setup WNS -0.719 ns, TNS -43.9 ns, hold WNS -0.432 ns, TNS -7.0 ns
    eco: extracted: slow corner setup WNS -0.396 ns, TNS -0.4 ns, hold WNS -0.267 ns, TNS -0.3 ns
    eco: extracted: slow corner setup WNS -0.493 ns, TNS -21.3 ns, hold WNS -0.151 ns, TNS -0.3 ns    (fix1)
    eco: extracted: slow corner setup WNS 0.176 ns, TNS 0.0 ns, hold WNS -0.104 ns, TNS -0.1 ns      (fix2)
    eco: extracted: slow corner setup WNS 0.154 ns, TNS 0.0 ns, hold WNS 0.134 ns, TNS 0.0 ns        (fix3)
    eco: extracted: slow corner setup WNS 0.155 ns, TNS 0.0 ns, hold WNS 0.150 ns, TNS 0.0 ns        (fix4)
    eco: extracted: fast corner setup WNS 2.859 ns, TNS 0.0 ns, hold WNS 0.026 ns, TNS 0.0 ns        (fix4)

The first fix stage buffered 22 leaves amid sinks that stood 131 to
362 um from their drivers (cache tag entries, fill FIFO entries, the
parameter engine's gated clock) and the descriptor SRAM's gated clock
(0.971 ns), the second 4 leaves, the third 2 and the fourth 2. The clock-pin slew that failed run 046 is closed on a run of record.

Cause of the slew miss
----------------------

The three pins are the loads of one net, driven by a ``sg13g2_a22oi_1`` at
(884, 1779) um into the ``sg13g2_a21oi_1`` before
``u_core.u_fill_ctrl.beat_data[14]`` and its antenna diode at
(897, 1389) um, about 390 um away; run 046 failed on the same net. Read by
a session of its own on each stage's database and extracted wires
(``report_net``, slow corner):

============ ================== ================
Stage        Wire capacitance   Load pin slew
============ ================== ================
fix1         0.171 pF           2.256 ns
fix2         0.171 pF           2.258 ns
fix3         0.172 pF           2.268 ns
fix4         0.197 pF           2.589 ns
============ ================== ================

The net stayed under its 2.507 ns limit until the fourth stage. None of
its three cells moved in that stage (same places in the third and fourth
stage's databases), so the stage's own routes, of the net itself or of new
wires beside it, raised its capacitance after the stage had read it; the
record did not separate the two. The drivers step took only pins over
their limit, and ``repair_design -slew_margin 20`` in each stage left the
net at 2.26 ns, above 80% of its limit on the extracted wires, so no stage
strengthened it. Sign-off's SPEF gives 2.589 ns on the final database as
well (2.579 ns in the check). The fix is in runs/051.

The project's own checks
------------------------

========================== ======================================================== ======
Check                      Figure                                                   Result
========================== ======================================================== ======
``check-floorplan-final``  utilization 59.4% (866,594 um2 of cells) against 55%;    MISS
                           every other item passes
``check-scan-shift``       6,303 scan flops on 4 chains of 1,575 to 1,576           pass
``check-scan-capture``     23,164 bits of 4 patterns, 0 mismatches, 2,048 masked    pass
``check-bist-netlist``     pass, and fails on a flipped bit in a cache bank and in  pass
                           ``u_param_hi_ram``
``check-reset-x``          no control output unknown after reset                    pass
``check-em``               34.9% worst (Metal1 rail) against 42%; pad junctions at  pass
                           most 3.4%, beside the keep-out at most 0.8%
``check-ir``               VDD 0.335%, VSS 0.283% of 1.08 V at 1.25 times 39.40 mW  pass
``check-tm2``              0 markers                                                pass
``check-route-layers``     every clock net at twice minimum width, signals on       pass
                           Metal1 to Metal5
``check-clocks``           clk_core skew 1.331 ns, insertion 3.758 ns; clk_link     MISS
                           skew 1.476 ns, insertion 4.020 ns; pat_clk insertion
                           3.347 ns (slow, func)
``check-retarget``         200.0 ns worst of 50 picks against 201.7 ns (the         pass
                           ``fill_end_at_lookup`` case of runs/047 adds 10 picks)
``check-views``            model arcs within 0.054 ns (slow), 0.035 ns (typical),   pass
                           0.026 ns (fast) of flat timing
========================== ======================================================== ======

Clock skew and insertion rose against run 046 (1.225 ns and 3.651 ns on
``clk_core``): a leaf buffered amid its sinks has one stage more than its
neighbours, and the latest sinks are now on such leaves. ``make
pad-order`` on the same build wrote the same 87 pads and places, ``make
check-sims-sdf`` (1,605 s) passed the reset run with the layout's cell
delays at the slow and fast corners, and ``make area-classes`` gave 189,271 um2 added after the floorplan's netlist
(clock trees 86,104, repair 55,787, hold 32,556, scan 11,004, ties 8,034,
diodes 6,799).

Against runs 028 and 046
------------------------

Three figures in a cell are at the slow, typical and fast corners.

=============================== ================== ===================== =====================
Figure (sign-off unless named)  Run 028            Run 046, 47ff737      Run 050, f52eb01
=============================== ================== ===================== =====================
Run                             by hand, 2 commits one command           one command
Verdict                         FAIL, 19 passed    FAIL, 27 passed       FAIL, 28 passed
func setup, slow                -1.433 ns          +0.215 ns             +0.202 ns
func recovery, slow             -0.210 ns          +1.988 ns             +1.969 ns
Hold, slow / typical / fast     +0.028 ns (fast)   +0.146 / +0.070 /     +0.199 / +0.136 /
                                                   +0.023 ns             +0.047 ns
Pattern window, setup side      -2.65 / -1.02 /    +0.511 / +0.652 /     +0.511 / +0.652 /
                                -0.20 ns           +0.770 ns             +0.769 ns
Pattern window, hold side       n/a                +0.582 / +0.883 /     +0.582 / +0.883 /
                                                   +1.088 ns             +1.088 ns
shift outputs, slow             -22.8 ns           +1.305 ns             +1.442 ns
Slew misses, slow               147                3 pins on one net     3 pins on one net
Capacitance misses, slow        82                 0                     0
Clock-pin slew, typical         643 ps, 73 pins    183.65 ps, 2 pins     120.02 ps, 0 pins
Antenna nets                    28                 0                     0
DRC, LVS, routing               pass               pass                  pass
Cell area                       840,648 um2        866,374 um2           866,594 um2
Power (peak window)             50.5 mW (run)      110.7 mW              110.71 mW
Static IR, VDD, workload        n/a                0.24%                 0.24%
clk_core skew (check-clocks)    1.363 ns           1.225 ns              1.331 ns
clk_link skew (check-clocks)    1.592 ns           1.429 ns              1.476 ns
Trunk width, own check          11 nets narrow     pass                  pass
Utilization, final              58.5%              59.3%                 59.4%
=============================== ================== ===================== =====================
