Run 069: the flow from an empty build folder on the current RTL, unfinished
===========================================================================

The layouts of runs 066 to 068 were lost with the machine that held their
build folder, so the layout of the current tree has to be made again from
its RTL. Run 069 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a
clean clone of e3ed8c8 (the RTL of ab546ae and later; the finishing stage
reads the gates stage's database, with no owed stage) and an empty build
folder. Run 070 ran beside it from its clock tree database.

It was in the third fix stage when this record was written, about
5 h after its start, and it was stopped there; no later stage ran. Its
stages up to then:

=============== ========== ========== ==========
Stage           Run 069    Run 066    Run 061
=============== ========== ========== ==========
synthesis       68 s       73 s       43 s
floorplan       12 s       13 s       7 s
grid            19 s       18 s       13 s
placement       307 s      367 s      186 s
scan            76 s       84 s       37 s
clock trees     312 s      332 s      141 s
routing         6,434 s    9,911 s    3,529 s
repair          5,125 s    5,767 s    2,196 s
fix stage 1     3,240 s    2,609 s    1,270 s
fix stage 2     2,228 s    1,836 s    1,211 s
=============== ========== ========== ==========

Run 066's later stages took 1,567, 1,624 and 1,886 s (fix stages 3
to 5), 1,623 s (resize) and 2,249 s (gates), and its finishing 557 s; run
070's sign-off of a layout of this size took 5,464 s, most of it DRC.
Taking run 066's times for the later stages, scaled by this run's first
two fix stages against run 066's (1.24 and 1.21), the flow from an empty build folder
takes about 8.2 hours at eight threads before sign-off, and about ten and
a half with sign-off and the own checks.

Placement to clock trees
------------------------

The netlist of the current RTL has 6,389 scan flops (one more than run
066's: ``core_rst_sync_data``), 563 ``sg13g2_tiehi`` and 2 ``sg13g2_tielo``
cells, and the clock tree stage's sessions read::

    cts: repaired: slow corner setup WNS -0.046 ns, TNS -0.1 ns, hold WNS 0.047 ns, TNS 0.0 ns
    cts: repaired: fast corner setup WNS 3.619 ns, TNS 0.0 ns, hold WNS 0.016 ns, TNS 0.0 ns
    cts: capture repaired: slow corner setup WNS 2.246 ns, TNS 0.0 ns, hold WNS 0.048 ns, TNS 0.0 ns
    cts: capture repaired: fast corner setup WNS 7.792 ns, TNS 0.0 ns, hold WNS 0.030 ns, TNS 0.0 ns

Routing and repair
------------------

::

    route: global route overflow 0
    route: global route: slow corner setup WNS -6.042 ns, TNS -790.2 ns, hold WNS -2.818 ns, TNS -50.9 ns
    route: repaired on the global routes: slow corner setup WNS -1.530 ns, TNS -64.5 ns, hold WNS -0.031 ns, TNS -0.0 ns
    route: 0 violations after detailed route
    route: extracted: slow corner setup WNS -1.398 ns, TNS -50.8 ns, hold WNS -0.082 ns, TNS -0.2 ns
    eco: repaired, func mode: slow corner setup WNS -1.111 ns, TNS -28.5 ns, hold WNS 0.036 ns, TNS 0.0 ns
    eco: wrote build/ats_chip/eco/ats_chip.odb with 0 violations and 0 antenna nets
    eco: extracted: slow corner setup WNS -1.652 ns, TNS -31.4 ns, hold WNS -0.128 ns, TNS -0.1 ns
    eco: extracted: fast corner setup WNS 3.600 ns, TNS 0.0 ns, hold WNS -0.046 ns, TNS -0.1 ns

The global route cleared its overflow with the floorplan of run 065, and
its setup before repair was better than run 066's (-6.042 against
-7.013 ns), but after the repair stage setup is worse (-1.652 against
-0.749 ns). By the times at which its lines reached the log, the repair on
the global routes took about 52 minutes (``repair_design`` 23, the setup
repair on 418 endpoints 10 and the hold repair 11, with the incremental
global routes and one global route of every net), the detailed route of
the repair stage, which routes every net again, 47 minutes, and its two
antenna rounds 30 minutes.

The repair stage's worst endpoint is the fill controller's ``send[1]``
(-1.65 ns; OpenROAD's ``report_checks`` in a separate session, func
constraints, slow corner, the stage's SPEF, a short script outside the
repository). Its path runs from the fill controller to the tag table's
entry compare and back, and four of its nets are single loads over long
wires: 0.285 pF from an ``sg13g2_a21oi_2`` (1.39 ns), 0.296 pF from a
``sg13g2_buf_16`` and 0.121 pF from an ``sg13g2_o21ai_1`` (1.26 ns), and
0.160 pF from an ``sg13g2_nand3b_1`` (1.81 ns). The next worst are the
cache banks' address registers (``addr[4]``, -1.00 to -0.85 ns) and the
fill controller's ``beat_data`` (-0.99 ns), as in run 066.

First and second fix stages
---------------------------

::

    eco: 2090 cells new, resized, moved or reconnected in func mode, 4640 nets to route again
    eco: repaired, func mode: slow corner setup WNS -1.049 ns, TNS -15.1 ns, hold WNS 0.078 ns, TNS 0.0 ns
    eco: 15 cells new, resized, moved or reconnected in shift mode, 35 nets to route again
    eco: 0 cells new, resized, moved or reconnected in capture mode, 0 nets to route again
    eco: wrote build/ats_chip/fix1/ats_chip.odb with 0 violations and 0 antenna nets
    eco: extracted: slow corner setup WNS -0.385 ns, TNS -4.8 ns, hold WNS -0.147 ns, TNS -0.3 ns
    eco: extracted: fast corner setup WNS 3.607 ns, TNS 0.0 ns, hold WNS -0.078 ns, TNS -0.3 ns

Run 066's first fix stage read -0.406 ns and TNS -1.5 ns on its extraction.
The second fix stage (2,228 s) followed::

    eco: 687 cells new, resized, moved or reconnected in func mode, 1853 nets to route again
    eco: repaired, func mode: slow corner setup WNS -0.008 ns, TNS -0.0 ns, hold WNS 0.084 ns, TNS 0.0 ns
    eco: 0 cells new, resized, moved or reconnected in shift mode, 0 nets to route again
    eco: extracted: slow corner setup WNS -0.232 ns, TNS -2.3 ns, hold WNS -0.064 ns, TNS -0.1 ns
    eco: extracted: fast corner setup WNS 3.607 ns, TNS 0.0 ns, hold WNS -0.086 ns, TNS -0.3 ns

against -0.312 ns in run 066's second fix stage. Its 3,240 s went
mostly to detailed routes: each route of the stage, that of the 4,738
touched nets and that of each antenna round (3 nets in the second), took
5 to 7 minutes, since the router works over the whole die.

What it decided
---------------

The flow of the current tree from an empty build folder, with sign-off
and the own checks, takes longer than the eight hours for which a build
machine is held, and every stage database is lost with the machine, so no
layout of this tree can be made and signed off in one run this way. The
repair stage's setup on this netlist is 0.9 ns worse than run 066's, and
the first two fix stages bring it to -0.385 and -0.232 ns, against run
066's -0.406 and -0.312 ns after the same stages. Sign-off and the own
checks did not run.
