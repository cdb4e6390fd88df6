Run 044: the run of record with the fix stages
==============================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran on a clean clone of
8e408eb with an empty build folder and no pull while it ran: synthesis to
the GDS, the hand-off views, the sign-off command in every mode and corner,
and the project's own checks. Commit 8e408eb is the flow of runs 043
(the fix stages) with the pending rows of slack, clocks and electrical
taken out before the run, so that the run itself judges them. Stage times
at eight threads, with the trials of run 045 on four threads beside it:
synthesis 54 s, placement 277 s, scan 62 s, clock trees 216 s, routing
3,941 s, repair 2,308 s, fix stages 1,252, 1,227 and 1,101 s, finish
325 s, views 81 s, sign-off about 2,700 s.

The verdict
-----------

``make signoff``::

    SIGNOFF PASS ats_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    make: signoff failed: check-floorplan-final check-route-layers check-clocks

Sign-off signs the layout off: every check passed, and ``record`` had
nothing to compare because ``--record`` wrote ``runs/signoff.csv`` anew.
``make signoff`` still fails, on three of the project's own checks, whose
rows stay in ``signoff/pending`` (below). ``make pad-order`` ran
afterwards on the same build and wrote the same 87 pads and places, and
``make check-sims-sdf`` (2,329 s) passed the reset run with the layout's
cell delays at the slow and fast corners.

``signoff run signoff/ats_chip.toml --release --out build/signoff/release``
then ran on the same build, beside the project's own checks, for release
1.1::

    SIGNOFF PASS ats_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

There ``record`` compared the run's figures with the ``runs/signoff.csv``
that ``--record`` had just written, and passed. The mutants check again
named the survivors 90, 92 and 95 (control) as notes.

Flow figures
------------

Every stage up to the repair stage gave run 036's figures, and the three
fix stages gave those of run 043's development build, line for line, so
the flow repeats exactly at eight threads::

    cts: clock-pin slew round 2: worst 0.145 ns, 0 pins over 0.18 ns, 0 drivers upsized, 0 buffers added
    route: 37978 congested guides saved unmarked
    route: extracted: slow corner setup WNS -0.719 ns, TNS -43.9 ns, hold WNS -0.432 ns, TNS -7.0 ns
    eco: extracted: slow corner setup WNS -0.398 ns, TNS -0.4 ns, hold WNS -0.164 ns, TNS -0.2 ns
    fix1: eco: extracted: slow corner setup WNS -0.380 ns, TNS -13.7 ns, hold WNS 0.010 ns, TNS 0.0 ns
    fix2: eco: extracted: slow corner setup WNS 0.064 ns, TNS 0.0 ns, hold WNS 0.096 ns, TNS 0.0 ns
    fix3: eco: extracted: slow corner setup WNS 0.259 ns, TNS 0.0 ns, hold WNS 0.093 ns, TNS 0.0 ns
    fix3: eco: extracted: fast corner setup WNS 2.855 ns, TNS 0.0 ns, hold WNS 0.043 ns, TNS 0.0 ns

Each fix stage ended with 0 router violations and 0 antenna nets. The
flow's last extraction reads setup 0.045 ns worse and fast hold 0.025 ns
worse than sign-off, on the safe side in both.

Sign-off's timing, clocks and electrical rules
----------------------------------------------

::

    pass setup/func/slow_1p08V_125C: 0.30443 ns, u_core.u_desc_ram.gen_256x64.u_macro/A_DOUT[10] to u_core.desc_rdata[10]_sg13g2_dfrbpq_1_Q/D
    pass hold/func/fast_1p32V_m40C: 0.067956 ns, u_core.u_link_rx.u_fill_fifo.gen_entry[15].word[4]_sg13g2_dfrbpq_1_Q/Q to ...gen_entry[10].word[4]_sg13g2_dfrbpq_1_Q/SCD
    pass recovery/func/slow_1p08V_125C: 1.9548 ns
    pass slew/func/typ_1p20V_25C (clock pins): 132.95 ps (at most 150), 0 of 6311 pins over
    pass slew, capacitance, fanout: 0 pins over in every mode and corner

Hold is +0.158 ns at the slow corner and +0.107 ns at typical. The
pattern port meets its window at every corner, setup side and hold side:
+0.510 and +0.584 ns (slow), +0.651 and +0.883 ns (typical), +0.770 and
+1.089 ns (fast). In ``shift`` the outputs meet their budget (+1.335 ns
at the slow corner) and the inputs +6.266 ns. Port skew at the port
registers is at most 0.229 ns on ``clk_link`` (limit 0.6 ns) and 0.310 ns
on ``clk_core`` in ``shift`` (limit 1.5 ns).

Against runs 028 and 036
------------------------

=============================== ================== ===================== ==================
Figure (sign-off unless named)  Run 028            Run 036               Run 044
=============================== ================== ===================== ==================
Run                             by hand, 2 commits one command, 5e051a4  one command, 8e408eb
Verdict                         FAIL, 19 passed    FAIL, 26 passed       PASS, 29 passed
func setup, slow                -1.433 ns          -0.246 ns, 1 endpoint +0.304 ns
func recovery, slow             -0.210 ns          met                   +1.955 ns
Hold, worst (fast)              +0.028 ns          -0.109 ns (slow)      +0.068 ns
Pattern window, slow            -2.65 ns           +0.464 ns             +0.510 ns
Pattern window, typical, fast   -1.02, -0.20 ns    +0.636, +0.763 ns     +0.651, +0.770 ns
shift outputs, slow             -22.8 ns           +1.215 ns             +1.335 ns
Slew misses, slow               147                120                   0
Capacitance misses, slow        82                 31                    0
Clock-pin slew, typical         643 ps, 73 pins    461 ps, 112 pins      132.95 ps, 0 pins
Antenna nets                    28                 0                     0
DRC, LVS, routing               pass               pass                  pass
Cell area                       840,648 um2        856,390 um2           866,781 um2
Power (peak window)             50.5 mW (run)      110.63 mW             110.73 mW
clk_core skew (check-clocks)    1.363 ns           1.195 ns              1.164 ns
clk_link skew (check-clocks)    1.592 ns           1.473 ns              1.446 ns
Utilization, final              58.5%              59.0%                 59.4%
=============================== ================== ===================== ==================

The fix stages cost 10,391 um2 of cells over run 036 (split clock leaves,
stronger drivers and the buffers of their repairs) and 0.4 points of
utilization.

The project's own checks
------------------------

========================== ======================================================== ======
Check                      Figure                                                   Result
========================== ======================================================== ======
``check-floorplan-final``  utilization 59.4% against 55%; every other item passes   MISS
``check-scan-shift``       6,303 scan flops on 4 chains of 1,575 to 1,576           pass
``check-scan-capture``     23,164 bits of 4 patterns, 0 mismatches, 2,048 masked    pass
``check-bist-netlist``     pass, and fails on a flipped bit in a cache bank and in  pass
                           ``u_param_hi_ram``
``check-reset-x``          no control output unknown after reset                    pass
``check-em``               32.0% worst (Metal1 rail) against 42%; pad junctions at  pass
                           most 3.4%, beside the keep-out at most 0.8%
``check-ir``               VDD 0.336%, VSS 0.283% of 1.08 V at 1.25 times 39.40 mW  pass
``check-tm2``              0 markers                                                pass
``check-route-layers``     5 clock nets with 0.20 um pieces at the clock pads and   MISS
                           test clock muxes
``check-clocks``           clk_core skew 1.164 ns, insertion 3.590 ns; clk_link     MISS
                           skew 1.446 ns, insertion 3.999 ns; pat_clk insertion
                           3.359 ns (slow, func)
``check-retarget``         160 ns worst of 40 picks against 201.7 ns                pass
``check-views``            abstract, netlist and flat timing pass; model arcs       pass
                           within 0.054 ns (slow), 0.035 ns (typical), 0.026 ns
                           (fast)
========================== ======================================================== ======

What stays open
---------------

- ``check-route-layers``: the same pieces as run 043's builds. The
  widening step of runs/045, committed after this run, passed the check on
  run 043's build; it has no run of record yet.
- ``check-clocks``: skew and insertion, after three attempts (runs 025,
  028, 030; best ``clk_core`` skew 0.791 ns in run 030). The fix stages
  split slow leaves for slew and did not balance the tree.
- ``check-floorplan-final``: the trees, repairs and fix stages take the
  core from 54.6% after the scan stage to 59.4%; the die is frozen at
  2,540 um.

Weaknesses
----------

- The trials of run 045 ran on four threads beside the run, so its stage
  times are longer than alone; the run's figures do not depend on them.
- ``lock`` was judged against the locked files through a link beside the
  clone, since the clone sat outside the project's folder.
