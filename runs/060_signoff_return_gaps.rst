Run 060: sign-off of the return-gap bench on run 056's layout
=============================================================

Commit 0d1f94d changes, against run 058's commit 0692350, only the
testbench (returns 1 to 4 idle cycles apart in the ``malformed`` run, the
``evict`` sweep in 32 steps; runs/059), ``design.json``'s bench list, the
run records and ``signoff/pending``. No input of a flow stage changed, so
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran on a clone of 0d1f94d
into which run 058's copies of run 056's stage folders (``build/ats_chip``
and ``build/handoff``) were copied with their dates. Make ran no stage of
the flow. This is not a run from an empty build folder; run 056 remains
the run of record from a clean checkout, and this run signs off the later
commit on the same layout. The make took 77 minutes at eight threads and
ended with ``make: signoff failed: check-floorplan-final check-clocks``, as
runs 056 and 058 did.

The verdict
-----------

::

    SIGNOFF PASS ats_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  electrical   28 of 28 items passed, 148 s
    PASS  slack        57 of 57 items passed, 153 s
    PASS  clocks       21 of 21 items passed, 518 s
    PASS  bench        17 of 17 items passed, 551 s
    PASS  coverage     3 of 3 items passed, 592 s
    PASS  gatesim      24 of 24 items passed, 787 s
    PASS  mutants      2 of 2 items passed, 884 s
            note: survivor 10 (all): rtl/ats_sync.sv:15: u_core.u_link_rx.u_fill_fifo.u_wr_gray_sync.sync_out is never reset
            note: survivor 90 (control): rtl/ats_link_rx.sv:166: u_core.u_link_rx.fill_valid_q stuck at 1 in 'fill_valid_q | fill_valid_last', in the logic of u_core.u_link_rx.fill_push
            note: survivor 92 (control): rtl/ats_fill_ctrl.sv:386: u_core.u_fill_ctrl.write_landing stuck at 0
    PASS  lvs          24 of 24 items passed, 1810 s
    PASS  drc          3 of 3 items passed, 3070 s

``--record`` wrote a ``runs/signoff.csv`` equal byte for byte to run 056's
(compared with ``cmp``). The changed bench passed on the RTL and in gate
simulation on the synthesized and final netlists (24 of 24, three random
starts and all ones, so the ``malformed`` run's gaps were drawn afresh in
each). Coverage 99.35% and 97.82%, mutants 96.7% and 90%, as in run 059.

The project's own checks
------------------------

As in runs 056 and 058: ``check-floorplan-final`` MISS (utilization 59.4%,
46,890 cells, 867,757 um2, against 55%) and ``check-clocks`` MISS
(``clk_core`` skew 1.235 ns, ``clk_link`` 1.662 ns at the slow corner in
``func``), both with rows in ``signoff/pending``; the other ten passed
(``check-views`` worst model difference 0.026 ns at the fast corner).
``make check-sims-sdf`` was not run again, since the layout and the RTL are
those of run 058, where it passed.

Release 1.5
-----------

``signoff run signoff/ats_chip.toml --release -j 8 --out
build/signoff/release`` on the same build after the make: ``SIGNOFF PASS
ats_chip: 30 passed`` (``record`` 20 of 20), 1,954 s. Its DRC check notes
that the kit's extra rules were not run, since the release has over 10,000
cells.
