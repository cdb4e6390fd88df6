Run 022: timing repair on the global routes
===========================================

With the scan rows of run 021 the global route of the scan-stitched design
had no overflow, but its timing had fallen far below that of the clock tree
stage::

    cts: repaired: slow corner setup WNS 0.254 ns, TNS 0.0 ns, hold WNS 0.047 ns, TNS 0.0 ns
    route: global route: slow corner setup WNS -9.858 ns, TNS -607.9 ns, hold WNS -1.453 ns, TNS -48.7 ns
    route: global route: fast corner setup WNS 0.517 ns, TNS 0.0 ns, hold WNS -1.613 ns, TNS -119.0 ns

The worst endpoints were the address registers of the four cache banks
(``u_core.u_cache_bankN.addr[5]``, -9.86 ns). The same stage without scan
chains (run 020's placement, trial in a build folder of its own) gave
-2.43 ns at global route and -2.69 ns after detailed routing and
extraction, where the worst paths ended at ``spi_rdata`` and
``u_fill_ctrl.beat_data``. In both, single gates of drive 1
(``sg13g2_a221oi_1``, ``sg13g2_a21oi_1``) drove 0.18 to 0.31 pF with 2.3 to
4.9 ns of slew: nets that the placement estimated short, and that the
global routes made long.

Fix
---

``flow/route.tcl`` repairs on the global routes before any wire is drawn:
``repair_design``, an incremental global route, ``repair_timing`` for setup
and then hold (margin 0.03 ns), and another incremental global route::

    [INFO RSZ-0034] Found 164 slew violations.
    [INFO RSZ-0036] Found 71 capacitance violations.
    [INFO RSZ-0038] Inserted 221 buffers in 223 nets.
    [INFO RSZ-0094] Found 106 endpoints with setup violations.
    route: repaired on the global routes: slow corner setup WNS -0.310 ns, TNS -0.7 ns, hold WNS 0.135 ns, TNS 0.0 ns
    route: repaired on the global routes: fast corner setup WNS 3.530 ns, TNS 0.0 ns, hold WNS -0.042 ns, TNS -0.0 ns

=================================== ============= ============ =============
Global routes of 6a35cea            Setup WNS     Setup TNS    Hold WNS
=================================== ============= ============ =============
before repair                       -9.858 ns     -607.9 ns    -1.613 ns
after repair                        -0.310 ns     -0.7 ns      -0.042 ns
=================================== ============= ============ =============

The repair stage on the routed database (``flow/eco.tcl``) takes what is
left. Its first version took the wires off only the nets of changed cells,
and the detailed router then stopped on wires it could not read::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(435.425, 746.87) end=(435.84, 747.6), layer Metal2 on net net13288

It now takes every signal wire but the clk_core trunk's off and routes the
design again from its guides when it repairs timing.
