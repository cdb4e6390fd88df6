Run 051: the drivers step with a slew margin
============================================

Run 050 failed sign-off's ``electrical`` check on three slow-corner pins of
one net, which the fourth fix stage read at 2.27 ns, under the 2.507 ns
limit, and whose extracted capacitance its own routes then raised from
0.172 to 0.197 pF, to 2.59 ns (runs/050). The drivers step of every fix
stage (``flow/drivers.tcl``) took only the pins over their limit.

The change
----------

While the drivers step reads its violator list, the design's slew limit is
lowered to 80% of the kit's 2.5074 ns (``set_max_transition`` on the
design), so that every pin over 2.006 ns is taken as well; the limit is
raised above every limit again once the list is read. The SDC sets no
design slew limit of its own. Pins with a lower limit of their own (the
SRAMs' 0.595 ns, the pads' 1.2 ns) keep it. Read on run 050's third fix
stage database and extracted wires (pad pins facing the board left out),
a limit of 100% named 7 pins, all of them output ports, which the step
leaves to their own stage; 85% named 16 and 80% named 17, adding the three
pins of the beat_data[14] net at 2.27 ns, two ``spi_rdata`` nets at 2.25
and 2.21 ns, and the core-side inputs of two output pads.

By hand on run 050's build
--------------------------

The fourth fix stage ran by hand on a copy of run 050's third fix stage
database with the change (the stage's three sessions at eight threads,
1,096 s), then the finish stage (301 s):

::

    drivers: 42 pins over their capacitance limit or 80% of their slew limit, 1 slow pins on near-critical setup paths
    drivers: 1 drivers resized to eight-fold, 8 driven through a sg13g2_buf_8, 0 far loads buffered, 25 nets left to repair_design: ...
    eco: 75 cells new, resized, moved or reconnected in func mode, 211 nets to route again
    eco: wrote build/ats_chip/fix4/ats_chip.odb with 0 violations and 0 antenna nets
    eco: extracted: slow corner setup WNS 0.155 ns, TNS 0.0 ns, hold WNS 0.150 ns, TNS 0.0 ns
    eco: extracted: fast corner setup WNS 2.856 ns, TNS 0.0 ns, hold WNS 0.036 ns, TNS 0.0 ns

In run 050 the same stage strengthened one net (75 against 57 cells
changed). On the new fourth stage's database and extraction, no pin but
the board-facing ports is over 85% of the limit, and one net
(``spi_rdata[23]``, rerouted by the stage) is at 2.037 ns, over 80% and
under the limit.

Sign-off then ran on the result with ``--only
slack,clocks,electrical,routing,antenna,drc,lvs --out build/signoff/hand``:

::

    PASS  antenna      1 of 1 items passed, 38 s
    PASS  electrical   28 of 28 items passed, 90 s
    PASS  slack        57 of 57 items passed, 91 s
    PASS  clocks       21 of 21 items passed, 148 s
    PASS  routing      4 of 4 items passed, 409 s
    PASS  lvs          24 of 24 items passed, 1257 s
    PASS  drc          3 of 3 items passed, 2066 s
    SIGNOFF PARTIAL ats_chip (not signed off): 7 passed; not run: lock, design, bench, coverage, mutants, gatesim, ...

Slew at the slow corner: 0 pins over in every mode. Setup +0.202 ns (slow,
``func``), hold +0.199 ns (slow), +0.110 ns (typical), +0.066 ns (fast),
recovery +1.978 ns, pattern window setup side +0.511 ns (slow), ``shift``
outputs +1.442 ns, worst clock pin 119.26 ps at typical with 0 of 6,311
over, 0 DRC markers.

=============================== ===================== =====================
Figure (sign-off)               Run 050 (fourth stage Run 051 (fourth stage
                                as committed)         with the margin)
=============================== ===================== =====================
Slew misses, slow               3 pins on one net     0
func setup, slow                +0.202 ns             +0.202 ns
Hold, slow / typical / fast     +0.199 / +0.136 /     +0.199 / +0.110 /
                                +0.047 ns             +0.066 ns
Clock-pin slew, typical         120.02 ps             119.26 ps
DRC, LVS, routing, antenna      pass                  pass
=============================== ===================== =====================

Only these checks ran; the own checks, the views, the bench on the final
netlist, power and IR were not run on this layout, and no run of record
has the change yet. In a run of record the margin acts in all four fix
stages, so those stages will not repeat run 050's; here only the fourth
ran with it.
