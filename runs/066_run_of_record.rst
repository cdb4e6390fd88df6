Run 066: run of record of the repaired netlist, to a sign-off that failed one check
===================================================================================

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

Second and third parts
----------------------

The make was started again on the same clone and build folder; the
digests of the finished stages matched and it went on from the second fix
stage (times at eight threads)::

    fix2 1,836 s   repaired -> extracted setup +0.060 -> -0.312 ns, hold +0.100 ns (slow)
    fix3 1,567 s   repaired -> extracted setup +0.153 -> -0.991 ns, hold +0.044 ns
    fix4 1,624 s   repaired -> extracted setup +0.159 -> -1.134 ns, hold +0.076 ns
    fix5 1,886 s   repaired -> extracted setup +0.110 -> -0.012 ns, hold +0.075 ns

Every stage ended with 0 violations and 0 antenna nets. The paths read
after fix2, fix3 and fix4 (``report_checks`` in a separate session, a short
script outside the repository) had new ``sg13g2_buf_1`` buffers of the
stage itself on long summarizer and BIST address nets, 0.24 to 0.56 pF,
1.3 to 3.1 ns each. The fifth stage's worst endpoint is
``u_param.squares_low[23]``, whose path holds two hold delay cells
(1.36 ns). The make was stopped in the finishing stage, and commit 44d0b02
added the resize stage (``flow/resize.tcl``): the fifth stage's sessions
again with setup repaired by sizing and pin swaps only. A trial of those
sessions on fix4's database gave fix5's figures exactly. On the clone
pulled to 44d0b02 the resize stage (1,623 s) read +0.163 ns on its repair
and -0.020 ns setup, +0.075 ns hold on its extraction.

Sign-off of the resize stage's layout
-------------------------------------

Finishing (563 s), views (130 s) and ``signoff run`` followed on 44d0b02::

    SIGNOFF FAIL ats_chip (not signed off): 27 passed; failed: electrical
    FAIL  electrical   33 of 37 items passed
            fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_core.u_pat_tx.u_pat_fifo.gen_entry[15].u_clock_gate.u_gate/GCLK 330.1 fF (at most 300), u_core.u_pat_tx.u_pat_fifo.gen_entry[8].u_clock_gate.u_gate/GCLK 306.7 fF (at most 300)
    PASS  slack        72 of 72 items passed

Slack, clocks, bench, routing, grid, coverage, power, IR, LVS, gate
simulation, mutants, RTL and DRC passed. The own checks that followed
failed ``check-floorplan-final`` and ``check-clocks`` (pending rows),
``check-em`` and ``check-views`` (its ``netlist`` item); the causes of the
last two were not read before this record was written. No figure of this
layout is signed off, and ``runs/signoff.csv`` from its ``--record`` was
not taken.

The gates stage
---------------

Commit 0fe59ea added the gates stage (``flow/gate_buffers.tcl``): every
clock gate over 90% of its 300 fF limit on the extraction gets a
``sg13g2_buf_8`` beside its output, then the resize stage's sessions run
again. ``make gates THREADS=8`` on the clone (2,249 s) buffered the two
pattern FIFO entry gates (331.2 and 307.8 fF on the flow's extraction),
changed 22 cells in func mode and 289 in shift mode (hold), and its
extraction read setup +0.023 ns, hold +0.085 ns (slow) and +0.060 ns
(fast).

Not run
-------

The finishing stage, views, sign-off and the own checks have not run on
the gates stage's database, so this run has no verdict. The stage
databases up to the gates stage are kept on the machine in the clone's
build folder; ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` there goes
on from the finishing stage.
