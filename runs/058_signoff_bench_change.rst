Run 058: sign-off of the changed bench on run 056's layout
==========================================================

Commit 0692350 changes, against run 056's commit 6597e8d, only the
testbench, the documents, the run records and ``signoff/pending`` (runs/057
gives the bench change). No input of a flow stage changed, so ``make
signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran on a clone of 0692350 into
which run 056's stage folders (``build/ats_chip`` and ``build/handoff``) were
copied with their dates. Every stage's digest of its inputs matched, so make
ran no stage of the flow, and the run went straight to the sign-off command
and the own checks. This is not a run from an empty build folder. Run 056
remains the run of record from a clean checkout; this run signs off the
later commit on the same layout. The make took 66 minutes at eight threads, the
sign-off command's verdict after about 39 (its DRC 2,333 s). The make ended
with ``make: signoff failed: check-floorplan-final check-clocks``, as run
056's did. ``make check-sims-sdf`` then ran on the same build, beside the
release run (section Release 1.4).

The verdict
-----------

::

    SIGNOFF PASS ats_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  slack        57 of 57 items passed, 138 s
    PASS  bench        17 of 17 items passed, 475 s
    PASS  clocks       21 of 21 items passed, 476 s
    PASS  gatesim      24 of 24 items passed, 651 s
    PASS  mutants      2 of 2 items passed, 740 s
            note: survivor 10 (all): rtl/ats_sync.sv:15: u_core.u_link_rx.u_fill_fifo.u_wr_gray_sync.sync_out is never reset
            note: survivor 90 (control): rtl/ats_link_rx.sv:166: u_core.u_link_rx.fill_valid_q stuck at 1 in 'fill_valid_q | fill_valid_last', in the logic of u_core.u_link_rx.fill_push
            note: survivor 92 (control): rtl/ats_fill_ctrl.sv:386: u_core.u_fill_ctrl.write_landing stuck at 0
    PASS  lvs          24 of 24 items passed, 1415 s
    PASS  drc          3 of 3 items passed, 2333 s

Of the 113 figures in sign-off's report, two differ from run 056's: the
control mutants, 90% (18 of 20) against 85%, and the bench's simulation
time. The changed bench passed on the RTL, on the synthesized netlist and
on the final netlist (gate simulation 24 of 24), and coverage stayed at
99.35% of lines and 97.82% of branches. ``--record`` wrote a
``runs/signoff.csv`` equal byte for byte to run 056's.

The project's own checks
------------------------

Every own check gave run 056's figure:

========================== ======================================================== ======
Check                      Figure                                                   Result
========================== ======================================================== ======
``check-floorplan-final``  utilization 59.4% (46,890 cells, 867,757 um2) against    MISS
                           55%
``check-scan-shift``       6,303 scan flops on 4 chains                             pass
``check-scan-capture``     0 mismatches                                             pass
``check-bist-netlist``     pass, and fails on its two flipped bits                  pass
``check-reset-x``          no control output unknown after reset                    pass
``check-em``               34.2% worst (Metal1 rail) against 42%                    pass
``check-ir``               VDD 0.335%, VSS 0.283% of 1.08 V                         pass
``check-tm2``              0 markers                                                pass
``check-route-layers``     every net on its layers, trunk at twice minimum width    pass
``check-clocks``           ``clk_core`` skew 1.235 ns, insertion 3.663 ns;          MISS
                           ``clk_link`` 1.662 / 4.194 ns; ``pat_clk`` 3.340 ns
``check-retarget``         200.0 ns worst of 50 picks against 201.7 ns              pass
``check-views``            arcs within 0.054 / 0.035 / 0.026 ns                     pass
========================== ======================================================== ======

Against run 056
---------------

============================ ================ ================
Figure                       Run 056          Run 058
============================ ================ ================
Verdict                      SIGNOFF PASS, 29 SIGNOFF PASS, 29
Setup, ``func`` slow         +0.234 ns        +0.234 ns
Hold, slow / typ / fast      +0.172 / +0.138  +0.172 / +0.138
                             / +0.071 ns      / +0.071 ns
Mutants, all / control       96.7% / 85%      96.7% / 90%
Survivors                    10, 90, 92, 95   10, 90, 92
Own checks missed            floorplan-final, floorplan-final,
                             clocks           clocks
Time                         265 min          66 min (no flow
                                              stage run)
============================ ================ ================

Release 1.4
-----------

``signoff run signoff/ats_chip.toml --release -j 8 --out
build/signoff/release`` on the same build, beside ``make check-sims-sdf``,
took 1,866 s::

    PASS  drc          3 of 3 items passed, 1368 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS ats_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make check-sims-sdf`` (the reset run annotated with the layout's cell
delays) passed at the slow corner (699 s) and the fast corner (762 s).
Release 1.4 is commit 0692350 with this build.
