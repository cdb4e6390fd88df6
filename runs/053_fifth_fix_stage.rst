Run 053: a fifth fix stage that keeps the clock tree
=====================================================

Run 052 failed sign-off on one hold endpoint (-0.0009 ns) and one
capacitance pin (324.9 fF against 300 fF), both made by the fourth fix
stage's own route after that stage had read the layout (runs/052). In run
052 every fix stage's route took hold below zero again: the repairs left
+0.150 ns at the slow corner on estimates, and the extractions after the
routes read -0.072, -0.110, -0.023 and -0.065 ns. Each stage splits the
clock leaves over 0.16 ns first, and its hold repair then times the new
clock wires on estimates; the fourth stage's split moved a capture clock
0.27 ns.

Change
------

``make fix5`` (commit 22dd97d) runs the same scripts with
``ECO_STAGE=fix5`` on the fourth stage's database and extraction, and
skips the clock-leaf split, so that its route moves no clock arrival
after its hold repair. It strengthens drivers and repairs slew,
capacitance, setup and hold as the other fix stages do. ``finish`` reads
``fix5``.

Trial
-----

By hand on a copy of run 052's build (every stage up to ``fix4`` as the
run made them), at eight threads, with the committed scripts:
``ECO_STAGE=fix5`` in func mode, in shift mode and ``flow/eco_route.tcl``
(1,048 s in all, beside other runs), then ``flow/finish.tcl``, then
``signoff run signoff/ats_chip.toml --only
slack,clocks,electrical,routing,antenna`` and, in a folder of its own,
``--only drc,lvs``.

::

    eco: routed, func mode: slow corner setup WNS 0.133 ns, TNS 0.0 ns, hold WNS -0.065 ns, TNS -0.1 ns
    eco: repaired, func mode: slow corner setup WNS 0.164 ns, TNS 0.0 ns, hold WNS 0.139 ns, TNS 0.0 ns
    eco: repaired, func mode: fast corner setup WNS 2.850 ns, TNS 0.0 ns, hold WNS 0.061 ns, TNS 0.0 ns
    eco: extracted: slow corner setup WNS 0.186 ns, TNS 0.0 ns, hold WNS 0.138 ns, TNS 0.0 ns
    eco: extracted: fast corner setup WNS 2.850 ns, TNS 0.0 ns, hold WNS 0.043 ns, TNS 0.0 ns

The stage changed 47 cells in func mode (8 hold buffers, 1 repair buffer,
drivers: 40 pins taken, 1 resized, 1 driven through a ``sg13g2_buf_8``)
and 7 in shift mode (2 hold buffers), and routed 131 nets in detail with 0
violations and 0 antenna nets after one antenna round. Its own route moved
slow-corner hold by 1 ps and fast-corner hold by 18 ps, where the fourth
stage's route had moved slow-corner hold by 215 ps.

Sign-off on that layout::

    PASS  antenna      1 of 1 items passed, 57 s
    PASS  electrical   28 of 28 items passed, 96 s
    PASS  slack        57 of 57 items passed, 97 s
    PASS  clocks       21 of 21 items passed, 178 s
    PASS  routing      4 of 4 items passed, 282 s
    SIGNOFF PARTIAL ats_chip (not signed off): 5 passed

Figures: setup +0.234 ns (slow, func), hold +0.172 / +0.138 / +0.071 ns
(slow / typical / fast), recovery +1.942 ns, pattern window setup side
+0.511 / +0.652 / +0.769 ns and hold side +0.583 / +0.883 / +1.088 ns,
``shift`` outputs +1.389 ns, worst clock pin 109.09 ps at typical, 0 slew
and 0 capacitance misses.

``--only drc,lvs`` on the same layout::

    PASS  lvs          24 of 24 items passed, 1648 s
    PASS  drc          3 of 3 items passed, 3167 s
    SIGNOFF PARTIAL ats_chip (not signed off): 2 passed

The fifth stage does not touch ``net19932``, so the TopMetal1 piece that
the fourth stage's route drew on it (runs/052) stays on this layout, as a
session of its own that lists the signal wires above Metal5 in the
final database showed.

Not run on this layout: the own checks, the views, the bench, power and
IR, and the other sign-off checks. A run of record with ``fix5`` takes
about 4.5 hours (run 052's stages plus about 18 minutes). The fifth
stage's own route is still not measured by any stage; here it moved hold
by at most 18 ps against margins of 60 ps (fast) and 150 ps (slow).
