Run 043: fix stages on the routed layout
========================================

Run 036 left one setup endpoint (-0.246 ns), one hold endpoint (-0.109
ns), 120 slew and 31 capacitance misses and 112 slow clock pins, and its
record traced them to the repair stage's last detailed route, which draws
every net again after the repairs. These trials repair that routed layout
again and route only the nets that a repair touches (the fix stages,
``make fix1 fix2 fix3``, described in the back-end guide).

Every trial started from run 036's own databases up to the repair stage,
copied into a build folder of its own (``/var/cache`` on this machine,
not committed). The flow repeats those stages exactly at eight threads
(runs/036), so a clean run of the committed flow starts its fix stages
from the same repair database. Each trial ran at eight threads unless
noted, and sign-off judged its database with ``signoff run
signoff/ats_chip.toml --only ... -D stage=fixN`` in a folder of its own.
These are trials, not a run of record: sign-off's full run and the own
checks ran only where the section below says so.

What was found
--------------

The slow clock pins and most slew misses have one cause. The cache tags'
entry registers sit above and below ``u_desc_ram`` (y 748 to 867 um), and
the macro blocks the vertical layers, so a net with pins on both sides is
routed round the macro's end. One leaf below an entry clock gate, with a
320 um half perimeter, was routed 1,706 um long, out to x = 2,210 um and
back, and its far pins saw 444 ps at the slow corner. Data nets across the
same macros do the same: ``fanout17061`` (a ``sg13g2_buf_1``) drove 0.44
pF to eight scan-enable pins, a ``sg13g2_xor2_1`` 0.29 pF up the side of
``u_desc_ram``. The repair stage's repairs are judged on estimates that do
not see the detour, and its last full route moves every net again.

A detailed route in a new session that keeps every other net's wires did
not meet DRT-1010 here: 20 nets, among them ``u_desc_ram``'s address
nets, were routed in 410 s with no violation.

Trials
------

Sign-off figures, func mode, slow corner unless named; clock pins are
over 150 ps at the typical corner.

=========================== ============== ================= ================ ============ ========
Database                    Setup          Hold              Clock pins       Slew / cap   Routing
=========================== ============== ================= ================ ============ ========
Run 036 (final)             -0.246 ns, 1   -0.109 ns, 1      461 ps, 112      120 / 31     pass
First trial, one stage      not run        not run           332 ps, 3        109 / 26     7 opens
v1 fix1                     -0.094 ns, 13  -0.017 ns fast, 1 307 ps, 10       109 / 30     pass
v1 fix2                     -0.354 ns, 77  -0.014 ns fast, 1 179 ps, 2        111 / 22     pass
v2 fix1                     -0.238 ns, 44  -0.018 ns fast, 5 406 ps, 8        15 / 11      not run
v2 fix2                     +0.155 ns      -0.014 ns fast, 2 184 ps, 2        4 / 4        pass
=========================== ============== ================= ================ ============ ========

- First trial: one stage, every slow leaf split by a copy of its driver on
  the driver's input net. Behind the tree's balancing delay cells
  (``sg13g2_buf_2``) that loaded the cell with the crossing: 0.30 pF, a
  0.95 ns slew and 0.72 ns of delay, and the clock of cache bank 0 arrived
  0.5 ns late (flow extraction: hold -0.477 ns at its ``A_DIN[17]``, -0.411
  ns on a fill FIFO entry). Sign-off's routing check found seven nets open,
  every one a wide clock net or the trunk, read back into the new session:
  ``core_spi_sclk``, ``u_core.clk_link_root``, ``clock_trunk_north``,
  ``clock_trunk_east_west`` and three more, with Min_Area and Min_Width
  pieces and two shorts at the ``clk_core`` pad pin.
- v1: behind a weak feeder the far group gets a buffer below the leaf
  driver instead; the wide clock nets and the trunk are routed again from
  their guides in each stage; two stages. Routing passes; the clock pins
  fall to 2, but setup grows worse in the second stage. The worst path
  (``u_fill_ctrl.send[1]``, later ``desc_addr[3]``) has a ``sg13g2_nand4_1``
  or ``sg13g2_nor4_1`` driving a detoured wire at a 1.9 ns or 1.1 ns slew
  (1.56 ns and 0.97 ns of delay) ahead of the repair's wire buffers, and
  the slew misses stay at about 110.
- v2: drivers of nets over their limits on the extracted wires, and of
  slow pins on near-critical setup paths, strengthened before the repairs
  (``flow/drivers.tcl``). Slew misses 120 -> 4, capacitance 31 -> 4, setup
  met with +0.155 ns. The first stage's own ``repair_design`` put new
  ``sg13g2_buf_1`` fanout buffers on detoured nets (``fanout21023`` drove
  0.27 pF at 1.69 ns), which the second stage then strengthened.
- A variant that kept ``sg13g2_buf_1`` and ``sg13g2_buf_2`` out of the fix
  stages' repairs read -1.230 ns setup (TNS -122.6 ns) on its first stage's
  extraction and was stopped; it is not in the flow.

The misses left after v2 fix2 were two SRAM data pins fed over a long wire
by a strong driver (``u_cache_bank0`` ``A_DIN[38]`` 0.718 ns against
0.595 ns, ``u_cache_bank2`` ``A_DIN[58]`` 0.627 ns), two new fanout
buffers over 300 fF, two fill FIFO registers' clock pins (184 ps) and two
fill FIFO scan-data hold endpoints at the fast corner (-0.014 ns). The
committed flow therefore adds a buffer beside a slow load of a strong
driver and a third stage.

The committed flow
------------------

The flow of this commit (three fix stages, far loads buffered) ran in a
second build folder from run 036's repair database at eight threads,
``make fix3``; its ``flow/drivers.tcl`` differed from the committed one in
comments only, and ``flow/backend.mk`` writes the three stage rules
through one macro since (``make -n fix3`` prints the same commands). Stage
times: fix1 1,246 s, fix2 1,214 s, fix3 1,182 s, with other runs on the
machine. The flow's own lines::

    fix1: clock leaves: 33 leaf nets over 0.160 ns, 33 split
    fix1: drivers: 27 drivers resized to eight-fold, 40 driven through a sg13g2_buf_8, 3 far loads buffered
    fix1: eco: extracted: slow corner setup WNS -0.380 ns, TNS -13.7 ns, hold WNS 0.010 ns, TNS 0.0 ns
    fix2: clock leaves: 6 leaf nets over 0.160 ns, 6 split
    fix2: drivers: 12 drivers resized to eight-fold, 9 driven through a sg13g2_buf_8, 2 far loads buffered
    fix2: eco: extracted: slow corner setup WNS 0.064 ns, TNS 0.0 ns, hold WNS 0.096 ns, TNS 0.0 ns
    fix2: eco: extracted: fast corner setup WNS 2.858 ns, TNS 0.0 ns, hold WNS -0.034 ns, TNS -0.1 ns
    fix3: clock leaves: 3 leaf nets over 0.160 ns, 3 split
    fix3: drivers: 3 drivers resized to eight-fold, 0 driven through a sg13g2_buf_8, 0 far loads buffered
    fix3: eco: extracted: slow corner setup WNS 0.259 ns, TNS 0.0 ns, hold WNS 0.093 ns, TNS 0.0 ns
    fix3: eco: extracted: fast corner setup WNS 2.855 ns, TNS 0.0 ns, hold WNS 0.043 ns, TNS 0.0 ns

Sign-off on ``fix3/ats_chip.odb`` (``--only
slack,clocks,electrical,routing,antenna``)::

    PASS  antenna      1 of 1 items passed
    FAIL  electrical   28 of 29 items passed
            fail pending/*: nothing fails under the pending row ats_chip:electrical:*: remove the row
    FAIL  slack        57 of 58 items passed
            fail pending/*: nothing fails under the pending row ats_chip:slack:*: remove the row
    PASS  routing      4 of 4 items passed
    FAIL  clocks       21 of 22 items passed
            fail pending/*: nothing fails under the pending row ats_chip:clocks:*: remove the row
    figures: wire_length_um=4.3244e+06 period_ns=8.474 setup_slack_ns=0.30443 hold_slack_ns=0.067956

Slack, clocks and electrical fail only on their own pending rows, which
hold run 036's misses: every item under them passes. Worst figures:
setup +0.304 ns (func, slow, ``u_desc_ram`` ``A_DOUT[10]`` to
``desc_rdata[10]``), hold +0.158 ns slow and +0.068 ns fast (a fill FIFO
scan-data pin), clock-pin slew 132.95 ps at typical with 0 of 6,311 pins
over 150 ps, 0 slew and 0 capacitance misses at every corner, pattern
output setup +0.51 ns and hold +0.584 ns (slow).

=============================== ================== ===================
Figure (sign-off)               Run 036            Committed fix stages
=============================== ================== ===================
Setup, func, slow               -0.246 ns, 1       +0.304 ns
Hold, worst                     -0.109 ns, 1       +0.068 ns (fast)
Clock-pin slew, typical         461 ps, 112 pins   132.95 ps, 0 pins
Slew misses, slow               120                0
Capacitance misses, slow        31                 0
Routing, antenna                pass               pass
=============================== ================== ===================

These are figures of a development build, not of a run of record: the
stages before the fix stages were copied from run 036, and sign-off's
other checks and the own checks did not run on this database. The pending
rows stay until a run of record confirms them gone.

Full sign-off on a mixed build
------------------------------

A first build of three stages ran before the far-load buffers and the
third stage were committed: its fix1 and fix2 are v2's, and its fix3 ran
the committed scripts at six threads (flow extraction after fix3: setup
+0.103 ns, hold +0.109 ns slow and +0.040 ns fast). ``make signoff
THREADS=6 SIGNOFF_FLAGS="-j 6"`` then made the finish stage, the views
and sign-off in full on it::

    SIGNOFF FAIL ats_chip (not signed off): 26 passed; failed: slack, clocks, electrical, record; not applicable: frozen, rebuilt, levels, faults

Slack, clocks and electrical failed only on their stale pending rows
(every item under them passed). ``record`` failed on the two figures that
moved from run 036's: setup slack +0.340 ns (recorded -0.2455) and hold
slack +0.066 ns (recorded -0.109). Every other check passed, among them
routing, antenna, DRC, LVS, grid, IR, power (110.68 mW), equivalence,
RTL, gate simulations 24 of 24, crossings, bench, coverage and mutants.
The own checks on the same build:

========================== ======================================================== ======
Check                      Figure                                                   Result
========================== ======================================================== ======
``check-floorplan-final``  utilization 59.3% (866,416 um2 of cells) against 55%     MISS
``check-scan-shift``       6,303 scan flops on 4 chains of 1,575 to 1,576           pass
``check-scan-capture``     23,164 bits compared, 2,048 masked, 0 mismatches         pass
``check-bist-netlist``     pass                                                     pass
``check-reset-x``          1,359 samples, no control output unknown                 pass
``check-em``               32.0% worst (VDD Metal1) against 42%                     pass
``check-ir``               VDD 0.335%, VSS 0.282% of 1.08 V at 1.25 times 39.40 mW  pass
``check-tm2``              0 markers                                                pass
``check-route-layers``     5 clock nets with 0.20 um pieces at the clock pads and   MISS
                           test clock muxes
``check-clocks``           clk_core skew 1.074 ns, insertion 3.501 ns; clk_link     MISS
                           skew 1.411 ns, insertion 3.948 ns (slow, func)
``check-retarget``         160 ns worst of 40 picks against 201.7 ns                pass
``check-views``            not finished when this record was written                --
========================== ======================================================== ======

This build is not the committed flow and not a run of record.
