Run 074: the current tree from an empty build folder, signed off
================================================================

Run 074 is ``make signoff THREADS=14 METAL_THREADS=14
SIGNOFF_FLAGS=--record`` on a clean clone of 9f146c6 with an empty build
folder, on a build machine of fifteen cores. Commit 9f146c6 holds no stage
database: every stage of the flow, from synthesis to the hand-off views,
ran in this run at fourteen threads, followed by the sign-off command in
every mode and corner and the own checks (``METAL_THREADS`` sets the
thread count of ``check-em``, ``check-ir``, ``check-tm2`` and
``check-antenna`` only; no stage reads it). Its RTL, constraints and flow
scripts are those of b61bd9e (run 073): the commits since then changed
comments, the CI steps and the documents only.

The flow
--------

=============== ========== ==================================================
Stage           Time       Extraction after the stage (slow corner setup WNS
                           and TNS, hold WNS; fast corner hold WNS)
=============== ========== ==================================================
synthesis       27 s
floorplan       4 s
grid            8 s
placement       129 s
scan            34 s
clock trees     155 s      -0.046 ns, -0.1 ns, +0.047 ns; +0.030 ns
routing         2,276 s    -1.398 ns, -50.8 ns, -0.082 ns; global route
                           overflow 0
repair          1,254 s    -1.652 ns, -31.4 ns, -0.128 ns
fix stage 1     766 s
fix stage 2     527 s
fix stage 3     501 s      -0.148 ns, -0.6 ns, +0.056 ns; +0.044 ns
fix stage 4     317 s      -0.113 ns, -0.5 ns, +0.069 ns; +0.061 ns
fix stage 5     314 s      -0.045 ns, -0.2 ns, +0.069 ns; +0.061 ns
resize          308 s      -0.042 ns, -0.2 ns, +0.069 ns; +0.061 ns
gates           309 s      -0.100 ns, -0.5 ns, +0.069 ns; +0.061 ns
diodes          334 s      -0.115 ns, -0.5 ns, -0.012 ns; +0.012 ns
settle          487 s      -0.106 ns, -0.6 ns, +0.047 ns; +0.059 ns
finishing       263 s
views           74 s
=============== ========== ==================================================

The flow took 8,087 s (2.25 hours) from synthesis to the views. Run 071,
at the same thread count on a build machine of the same size, took 16,381 s
for the same stages without the diodes and settle stages, with the same
figures; the cause of the difference in time was not looked into. Every
detailed route ended with no router violation. The routing stage's
database kept 26 nets over the antenna rule, and every later stage's had
none.

The stages repeated the earlier runs exactly. The gates stage's database
has the SHA-256 (2496c4f9...) of run 071's gates stage, made at fourteen
threads on da3c504, and the diodes and settle stages' databases equal
those of run 073, made at eight threads on that gates stage, byte for
byte; the final DEF equals run 073's, and KLayout's layout compare
(``LayoutDiff``) found the final GDS files of the two runs the same
(they differ as files only in the date of the GDS header). The diodes and
settle stages thus gave the same layout at eight and at fourteen threads.

Sign-off
--------

``signoff run signoff/ats_chip.toml --record`` ran at once after the views
(23:39 to 00:11, 1,950 s to the end of DRC). It gave::

    SIGNOFF PASS ats_chip: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``lock`` was not applicable (no locked copy on the build machine), and the
record check wrote its 18 figures to ``runs/signoff.csv``, which equal run
073's byte for byte. The checks that passed::

    PASS  design       14 of 14      PASS  macros       11 of 11
    PASS  size         2 of 2        PASS  constrained  33 of 33
    PASS  placement    3 of 3        PASS  clocks       26 of 26
    PASS  structure    7 of 7        PASS  exceptions   3 of 3
    PASS  antenna      1 of 1        PASS  sdc          44 of 44
    PASS  grid         11 of 11      PASS  coverage     3 of 3
    PASS  crossings    15 of 15      PASS  routing      4 of 4
    PASS  equiv        6 of 6        PASS  bench        17 of 17
    PASS  parasitics   3 of 3        PASS  power        5 of 5
    PASS  corners      18 of 18      PASS  lvs          24 of 24
    PASS  electrical   37 of 37      PASS  ir           2 of 2
    PASS  slack        72 of 72      PASS  gatesim      24 of 24
    PASS  mutants      2 of 2        PASS  rtl          6 of 6
    PASS  drc          3 of 3        PASS  goals        3 of 3

Sign-off's report (``report.json``) has the same items, figures and notes
as run 073's but for the bench's simulation time, so its worst slacks are
run 073's, slow / typical / fast:

========= ============================================== ============================== ===================================
Mode      Setup (register endpoints)                     Hold                           Pattern port (output setup / hold)
========= ============================================== ============================== ===================================
func      +0.036 (``u_core.probe_burst[3]``) / +3.034     +0.121 / +0.116 / +0.085 ns    +0.543 / +0.606 ns (slow)
          / +3.625 ns
bist      as func                                        as func                        as func
shift     +6.292 / +7.114 / +7.598 ns                    +0.121 / +0.116 / +0.085 ns    +1.356 ns output setup (slow)
capture   +6.292 / +7.114 / +7.598 ns                    +0.121 / +0.116 / +0.085 ns    +2.391 ns output setup (slow)
========= ============================================== ============================== ===================================

Recovery is +2.004 ns (slow, ``func``). Power 111.3 mW at the workload;
static IR drop VDD 0.283%, VSS 0.228%; clock-pin slew at most 120.71 ps
(typical); ``clk_link``'s port skew 0.448 ns at ``u_link_rx.fill_valid_q``
(slow, limit 0.6 ns). Cell area 892,104 um2.

The own checks
--------------

``make signoff`` ran the own checks after the sign-off run, one after
another, in the run's checkout:

========================= ======== ================================================================
Check                     Result   Figure
========================= ======== ================================================================
``check-floorplan-final`` miss     utilization 60.2% against 55% (pending row ``utilization_final``);
                                   keep-out, pin sides, SRAM places and signal layers pass
``check-scan-shift``      pass     6,389 scan flops on 4 chains of 1,597 to 1,598
``check-scan-capture``    pass     23,508 bits of 4 patterns, 0 mismatches, 2,048 masked
``check-bist-netlist``    pass     fails on a flipped bit in a cache bank and in ``u_param_hi_ram``
``check-reset-x``         pass
``check-em``              pass     worst 35.2% of the LEF's limit (VDD, Metal1) against 42%; pad
                                   junctions at most 3.4%, beside the keep-out at most 0.9%
``check-ir``              pass     VDD 0.393%, VSS 0.317% of 1.08 V at 1.25 times 40.00 mW
``check-tm2``             pass     0 markers
``check-route-layers``    pass     no signal above Metal5; the wide clock nets' narrow pieces covered
``check-antenna``         pass     0 markers of 31 rules on the final GDS
``check-clocks``          miss     ``clk_core`` skew 1.764 ns, insertion 4.046 ns; ``clk_link``
                                   1.222 ns and 3.646 ns; ``pat_clk`` insertion 3.105 ns (slow,
                                   ``func``; pending row ``clock_skew``)
``check-retarget``        pass     worst 200.0 ns at the ports over 76 picks (160.0 ns over the
                                   workload's 2), 10 core cycles
``check-views``           pass     model arcs within 0.054 (slow), 0.035 (typical), 0.026 ns (fast)
                                   of flat timing
``check-reset-data``      pass     14 reset sources
========================= ======== ================================================================

``make signoff`` ended with "make: signoff failed: check-floorplan-final
check-clocks", the two own checks whose pending rows list them.

Each own check's output equals run 073's but for times, the order in
which ``check-route-layers`` lists the wide clock nets, and the SHA-256 of
the final GDS that ``check-views`` matches with the hand-off GDS (a
comparison of the two logs). The own checks took 50 minutes
(00:11 to 01:01), the whole run 3 hours 37 minutes (21:24 to 01:01).

What it decided
---------------

One ``make signoff`` from an empty build folder, every stage at fourteen
threads, makes the layout of the current tree and signs it off, with no
stage database taken from anywhere: it is the layout of run 073, which had
taken its stages up to the gates stage from run 071's archive.
