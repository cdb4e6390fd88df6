Run 066: run of record of the repaired netlist, through the first fix stage
===========================================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` started on a clean clone
of 65c9dfa with an empty build folder. Commit 65c9dfa holds every repair
after release 1.6 (RTL, constraints with mode ``capture``, the flow with
tie cells shared within 40 um and trial E's light corridor, runs/063 and
runs/065). The run was stopped in the second fix stage, about 5 h 30 min
after its start. Every stage before it saved its database and digest, so ``make signoff`` on the
same build folder goes on from that stage; sign-off and the own checks
have not run.

Stage times at eight threads, against run 061 (release 1.6):

=============== ========== ==========
Stage           Run 066    Run 061
=============== ========== ==========
synthesis       73 s       43 s
floorplan       13 s       7 s
grid            18 s       13 s
placement       367 s      186 s
scan            84 s       37 s
clock trees     332 s      141 s
routing         9,911 s    3,529 s
repair          5,767 s    2,196 s
fix stage 1     2,609 s    1,270 s
=============== ========== ==========

At this pace the whole run takes about eight hours, against run 061's
287 minutes. The routing stage's time went to three global routes of
about ten minutes each (the first, and two incremental routes after the
repairs), the setup repair on the global routes (2,111 repair iterations)
and a detailed route of 37 minutes (18,729 violations after its first
iteration, 0 after its last).

Placement to clock trees
------------------------

Every stage up to the global route gave run 065's figures on the same
floorplan: 565 ``sg13g2_tiehi`` and 2 ``sg13g2_tielo`` cells, 6,388 scan
flops on four chains of 1,597 with two lockup latches each, and the clock
tree stage's sessions::

    cts: repaired: slow corner setup WNS -0.038 ns, TNS -0.1 ns, hold WNS 0.030 ns, TNS 0.0 ns
    cts: repaired: fast corner setup WNS 3.591 ns, TNS 0.0 ns, hold WNS 0.024 ns, TNS 0.0 ns
    cts: capture repaired: slow corner setup WNS 2.761 ns, TNS 0.0 ns, hold WNS 0.071 ns, TNS 0.0 ns
    cts: capture repaired: fast corner setup WNS 7.783 ns, TNS 0.0 ns, hold WNS 0.030 ns, TNS 0.0 ns

Routing stage
-------------

::

    route: global route overflow 0
    route: global route: slow corner setup WNS -7.013 ns, TNS -1084.4 ns, hold WNS -1.448 ns, TNS -72.5 ns
    route: repaired on the global routes: slow corner setup WNS -1.067 ns, TNS -44.5 ns, hold WNS -0.086 ns, TNS -0.3 ns
    route: repaired on the global routes: fast corner setup WNS 3.540 ns, TNS 0.0 ns, hold WNS -0.185 ns, TNS -4.4 ns
    route: 0 violations after detailed route
    route: wrote build/ats_chip/route/ats_chip.odb with 0 violations and 19 antenna nets
    route: extracted: slow corner setup WNS -0.866 ns, TNS -30.1 ns, hold WNS -0.374 ns, TNS -6.7 ns
    route: extracted: fast corner setup WNS 3.527 ns, TNS 0.0 ns, hold WNS -0.260 ns, TNS -5.3 ns

The setup repair on the global routes ended at -0.823 ns with 99
endpoints short, its worst endpoint the address register of cache bank 0
(``u_core.u_cache_bank0.addr[5]``); the incremental global routes after it
took the stage's figure to -1.067 ns. The detailed route left no violation
and 4,384 mm of wire (Metal2 833 mm, Metal3 1,416 mm, Metal4 1,056 mm,
Metal5 1,068 mm).

Repair stage
------------

The repair stage (5,767 s) repaired func mode on the extracted routes,
then hold in ``shift`` and ``capture`` mode, and routed the touched nets
again, with two antenna rounds and two signal nets moved off the top
metals::

    eco: repaired, func mode: slow corner setup WNS -0.333 ns, TNS -7.4 ns, hold WNS 0.040 ns, TNS 0.0 ns
    eco: repaired, capture mode: fast corner setup WNS 7.695 ns, TNS 0.0 ns, hold WNS 0.030 ns, TNS 0.0 ns
    eco: 2 signal nets on the top metals routed again: u_core.desc_rdata\[0\] u_core.desc_rdata\[5\]
    eco: wrote build/ats_chip/eco/ats_chip.odb with 0 violations and 0 antenna nets
    eco: extracted: slow corner setup WNS -0.749 ns, TNS -34.0 ns, hold WNS -0.492 ns, TNS -0.6 ns
    eco: extracted: fast corner setup WNS 3.519 ns, TNS 0.0 ns, hold WNS -0.157 ns, TNS -0.2 ns

The capture session found no hold to repair after the shift session's
repair. The setup paths of the stage's database were read with
OpenROAD's ``report_checks`` in a separate session (func constraints,
slow corner, the stage's own SPEF, propagated clocks; a short script
outside the repository). It reads -0.749 ns as the stage does. The worst
endpoints are the address registers of the four cache banks (bank 0
``addr[5]`` -0.75 ns, then banks 1, 3 and 2 down to -0.34 ns), the fill
controller's ``send`` (-0.70 ns), the cache request (-0.61 ns) and the
summarizer's ``high_square`` (-0.62 ns), which the repair at the FIFO
head now feeds from ``meas_value``. That path loses 2.3 ns on two nets
that weak cells drive over long wires: a ``sg13g2_buf_1`` fanout buffer
with 0.225 pF (1.415 ns slew, 1.137 ns) and an ``sg13g2_xor2_1`` with
0.237 pF on two pins (1.533 ns slew, 1.200 ns), and its capture clock
arrives 0.19 ns before its launch clock. These are the slew and
capacitance misses (189 and 55 at the start of the first fix stage) and
detoured nets that the fix stages repair and strengthen.

First fix stage
---------------

The first fix stage (2,609 s) repaired the repair stage's extracted
database again and routed only the 3,944 nets that its changes touched::

    eco: 1669 cells new, resized, moved or reconnected in func mode, 3630 nets to route again
    eco: repaired, func mode: slow corner setup WNS -0.494 ns, TNS -18.2 ns, hold WNS 0.061 ns, TNS 0.0 ns
    eco: 99 cells new, resized, moved or reconnected in shift mode, 210 nets to route again
    eco: 0 cells new, resized, moved or reconnected in capture mode, 0 nets to route again
    eco: wrote build/ats_chip/fix1/ats_chip.odb with 0 violations and 0 antenna nets
    eco: extracted: slow corner setup WNS -0.406 ns, TNS -1.5 ns, hold WNS -0.136 ns, TNS -0.3 ns
    eco: extracted: fast corner setup WNS 3.515 ns, TNS 0.0 ns, hold WNS -0.137 ns, TNS -0.5 ns

Setup TNS fell from -34.0 ns to -1.5 ns, and the worst endpoint from
-0.749 ns to -0.406 ns.

Not run
-------

The second to fifth fix stages, the finishing stage (fill, GDS with seal
ring and metal fill), the hand-off views, sign-off in every mode and
corner (with mode ``capture``), the project's own checks and
``--record`` did not run, so this run has no verdict and no layout figure
of the repaired netlist is signed off. The stage databases and digests from
synthesis to the first fix stage are kept in the run's build folder. Whether the remaining fix stages close setup and hold is
not known; if they do not, a scripted repair on the routed database
follows them.
