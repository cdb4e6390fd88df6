Run 042: hand-off views
=======================

The hand-off views are the files that you give to chip integration: the GDS
with seal ring and fill, a LEF abstract of ``ats_chip``, a timing model at
each corner, the final netlist with and without supply pins, a SPEF at each
corner and the SDC of each mode. ``make views`` writes them into
``build/ats_chip/views/`` from the final database, and ``make check-views``
uses each of them once, as an integrator would. Every figure below is from
run 030's layout, since the run of record was still being built. They must
be taken again on that run.

Views before this run
---------------------

On run 030's layout ``make views`` wrote the GDS, the LEF, three timing
models, one SDC of ``func``, the netlist with filler cells and the nominal
SPEF of the repair stage. Three views were missing and two were wrong:

* There was no netlist with supply pins, no SPEF of the slow and fast
  corners, and no SDC of ``shift`` and ``bist``.
* Every timing model was written with the nominal SPEF of the repair stage,
  so the slow model was too fast. For ``fill_req`` it gave 8.808 ns against
  8.999 ns on the flat layout.
* ``pat_clk`` is a generated clock on its own port, and the model gave it an
  arc from itself. The model had no arc from ``clk_link`` to ``pat_clk``, so
  you could not time the forwarded clock against the pattern data.

What the views stage does now
-----------------------------

``flow/views.tcl`` runs once for each corner and then once for ``shift`` and
``bist``. It writes these files:

========================== ==========================================================
File                       Content
========================== ==========================================================
``ats_chip.gds``           copy of ``final/ats_chip.gds``, with seal ring and fill
``ats_chip.lef``           abstract of the die, 73 pins (``write_abstract_lef``)
``ats_chip_slow.lib``      timing model at each corner in ``func`` mode, with the
``_typ``, ``_fast``        corner's own SPEF
``ats_chip.v``             final netlist without filler cells or supply pins
``ats_chip_pg.v``          the same netlist with supply pins
``ats_chip_slow.spef``     OpenRCX extraction of the final database, capacitance
``_typ``, ``_fast``        scaled by 1.12, 1.0 and 0.88 as the flow does
``ats_chip_func.sdc``      constraints of each mode as read, with propagated clocks
``_shift``, ``_bist``
========================== ==========================================================

The netlists leave out every cell without a signal pin, as sign-off's own
export does. Before the timing model is written, the generated clock on
``pat_clk`` is removed and the port gets an output delay on ``clk_link``, so
the model carries a ``clk_link`` to ``pat_clk`` arc. The model holds no OCV
derate, because ``write_timing_model`` leaves the derates out. You must apply
your own.

On run 030's layout the stage took 94 s with two threads (``make views
BUILD=SCRATCH/build/ats_chip THREADS=2 -o
SCRATCH/build/ats_chip/final/ats_chip.odb``, where SCRATCH is a scratch
folder whose ``final`` folder held links to run 030's final database and
GDS).

What the check does
-------------------

``scripts/views_check.tcl`` runs in fresh OpenROAD sessions, one a step:

``abstract``
   reads the kit's technology LEF, the kit's cell LEFs and the chip LEF, links
   ``ats_chip`` from ``ats_chip.v``, and holds every port to a LEF pin of the
   same name and direction with a shape. It also holds every LEF pin to a
   port of ``ats_chip_pg.v``.
``netlist``
   holds the database and the GDS to the SHA-256 that sign-off's report
   gives for the files of ``signoff/ats_chip.toml``, finds the netlist that
   the equivalence check read in its command line, and compares both
   netlists with sign-off's after collapsing blank space. It counts the
   instances against the database, and reports the status of sign-off's
   ``lvs`` and ``equiv`` checks. LVS compares the GDS with the database, not
   with a Verilog file, so the database and GDS digests stand for it.
``flat`` and ``block``
   time the same arcs at each corner twice. First the final database is
   timed with the corner's SPEF view, and then the timing model alone, in a
   wrapper, with the LEF abstract. Both sides get bare clocks on the ports,
   the tester's driver, 10 pF on every output and no derate or uncertainty.
   Clocks are propagated on both sides.

A difference is model minus flat. A positive one is pessimistic and may
reach 0.10 ns. A negative one may reach 0.02 ns. The model adds the driver's
delay on the clock pin to its clock tree arc, and the integrator's session
adds it again, so every clock-to-out arc is 0.054 ns late at the slow corner
(0.035 ns typical, 0.026 ns fast). The scalar setup values are up to
0.010 ns early for a falling input. A model written with the wrong SPEF is
0.19 ns off at the slow corner, which the bounds catch.

Results on run 030's layout
---------------------------

``make check-views BUILD=SCRATCH/build/ats_chip
VIEWS_SIGNOFF=RUN030/build/signoff/ats_chip VIEWS_OUT=SCRATCH/check``,
with RUN030 the clone of run 030, took 59 s and failed on one
item, which is sign-off's own verdict::

    views: PASS  69 of 69 netlist ports are LEF pins of ats_chip with the same direction
    views: PASS  73 of 73 ports of ats_chip_pg.v are LEF pins, supplies included
    views: PASS  ats_chip.v equals .../build/signoff/ats_chip/layout/final.v after normalizing (6eba6e60ce8f)
    views: PASS  ats_chip_pg.v equals .../build/signoff/ats_chip/layout/final.pg.v after normalizing (7f1882bbe3fd)
    views: PASS  ats_chip.v holds 47954 instances, the database's 47954 with signal pins (107866 filler and other physical cells left out)
    views: PASS  sign-off lvs passed on this database and GDS
    views: FAIL  sign-off equiv is fail on this database and GDS

The netlist view is the one that sign-off's equivalence check read, but that
check failed on run 030 on two registers (``u_core.bist_clear`` and
``u_core.table_bist_en``). The netlist view therefore did not pass
equivalence on that run.

======== ======================= ======== ======== ==========
Corner   Arc (rising output)     Flat     Model    Difference
======== ======================= ======== ======== ==========
slow     clk_link to pat_data[0] 8.257    8.311    +0.054
slow     clk_link to pat_clk     8.250    8.304    +0.054
slow     clk_link to fill_req    8.999    9.053    +0.054
slow     hnd_start setup         -0.936   -0.936   0.000
slow     fill_data[0] setup      -0.109   -0.109   0.000
typ      clk_link to pat_data[0] 5.110    5.146    +0.035
fast     clk_link to pat_data[0] 3.501    3.527    +0.026
======== ======================= ======== ======== ==========

All 23 timed arcs passed at every corner. The worst differences
were 0.054 ns slow, 0.035 ns typical and 0.026 ns fast. Run 030's own slow
model from the old stage, timed the same way, failed 22 arcs with a worst
difference of 0.299 ns and no ``clk_link`` to ``pat_clk`` arc.

``make check-views-negative`` renames ``fill_req`` in a copy of the LEF
(``tests/cases/views_bad_lef.tcl``). The abstract step failed on it as it
should::

    views: FAIL  1 of 69 netlist ports have no matching LEF pin: {fill_req (no LEF pin)}

Open items
----------

* The model gives ``pat_clk`` a falling output from the rising edge of
  ``clk_link`` (7.04 ns slow), which has no path in the layout. The check
  reports it as a note. It can only add pessimism.
* The SDC views were written with the current constraints, which differ from
  run 030's in two pattern-port false paths and one SPI multicycle path.
* The typical SPEF view equals sign-off's typical SPEF after the header. The
  slow and fast views differ from sign-off's files, whose sizes equal the
  nominal file. This was not looked into.
* Timing models exist for ``func`` only. Hold arcs, the LEF's obstructions,
  the LEF size against the database's die and the GDS content against the
  LEF were not checked. The SDC views were written but not read back.

On the run of record
--------------------

Run 036's ``make signoff`` built the views from its final database and ran
``check-views``: the abstract, the netlist link and the flat timing pass,
and the model arcs agree with flat timing within 0.054 ns (slow), 0.035 ns
(typical) and 0.026 ns (fast). Sign-off's equivalence passed on that
netlist.
