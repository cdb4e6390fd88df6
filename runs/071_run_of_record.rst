Run 071: the current tree from an empty build folder at fourteen threads
========================================================================

Run 071 is ``make signoff THREADS=14 SIGNOFF_FLAGS=--record`` on a clean
clone of da3c504 with an empty build folder, on a build machine of fifteen
cores. Its RTL, constraints and flow scripts are those of e3ed8c8 (run 069),
so every stage of the current tree ran in it, from synthesis to the
hand-off views, followed by the sign-off command in every mode and corner.

The flow
--------

=============== ========== ========== ==========
Stage           Run 071    Run 069    Run 066
=============== ========== ========== ==========
synthesis       58 s       68 s       73 s
floorplan       12 s       12 s       13 s
grid            21 s       19 s       18 s
placement       336 s      307 s      367 s
scan            50 s       76 s       84 s
clock trees     287 s      312 s      332 s
routing         4,782 s    6,434 s    9,911 s
repair          2,705 s    5,125 s    5,767 s
fix stage 1     1,768 s    3,240 s    2,609 s
fix stage 2     1,379 s    2,228 s    1,836 s
fix stage 3     1,270 s    stopped    1,567 s
fix stage 4     670 s                 1,624 s
fix stage 5     878 s                 1,886 s
resize          750 s                 1,623 s
gates           697 s                 2,249 s
finishing       580 s                 557 s
views           138 s
=============== ========== ========== ==========

The flow took 16,381 s (4.55 h) from synthesis to the views, against about
8.2 h projected at eight threads from run 069. The detailed routes take
most of the gain: the repair stage's route of every net took 25.5 minutes
(47 in run 069), and each route of a fix stage or antenna round 6 to 10
minutes. The repair on the global routes runs on one thread and took 51
minutes, as in run 069.

Every figure that both runs printed up to the second fix stage is the same
as run 069's at eight threads: the clock tree stage (slow setup -0.046 ns,
hold +0.047 ns; capture hold +0.048 ns slow, +0.030 ns fast), the global
route (setup -6.042 ns), the repair on it (-1.530 ns), the routing stage's
extraction (-1.398 ns), the repair stage's (-1.652 ns) and those of the
first two fix stages. The flow's extraction after each later stage::

    fix3:   slow corner setup WNS -0.148 ns, TNS -0.6 ns, hold WNS 0.056 ns; fast hold 0.044 ns
    fix4:   slow corner setup WNS -0.113 ns, TNS -0.5 ns, hold WNS 0.069 ns; fast hold 0.061 ns
    fix5:   slow corner setup WNS -0.045 ns, TNS -0.2 ns, hold WNS 0.069 ns; fast hold 0.061 ns
    resize: slow corner setup WNS -0.042 ns, TNS -0.2 ns, hold WNS 0.069 ns; fast hold 0.061 ns
    gates:  slow corner setup WNS -0.100 ns, TNS -0.5 ns, hold WNS 0.069 ns; fast hold 0.061 ns

The gates stage found no clock gate above 90% of its capacitance limit, so
it ran the resize stage's repairs once more (30 cells) and routed their 112
nets again. Every stage's detailed route ended with no violation and no
antenna net.

The stage archive
-----------------

The gates stage's database is kept in ``layout/stages`` (18 MB compressed,
from 114 MB), with a manifest of the inputs that made it
(``scripts/stage_archive.sh``). On the repair stage's database, the
restore's extraction (``flow/extract.tcl``) wrote SPEF equal to the
stage's own at both corners and nominal but for the date line, and ``make
build/ats_chip/fix1/inputs.sha256 RESUME=eco`` on the restored database
wrote the same digest as this run's first fix stage, so the stages after a
restored one start from the same inputs as in this run.

Sign-off
--------

``make signoff`` ran ``signoff run signoff/ats_chip.toml --record`` at once
after the views (03:02 to 04:12, 4,176 s of it in DRC). It gave::

    SIGNOFF PASS ats_chip: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``lock`` was not applicable (no locked copy on the build machine), and the
record check wrote its 18 figures to ``runs/signoff.csv``, which this
commit takes. The checks that passed::

    PASS  design       14 of 14      PASS  sdc          44 of 44
    PASS  size         2 of 2        PASS  exceptions   3 of 3
    PASS  placement    3 of 3        PASS  constrained  33 of 33
    PASS  structure    7 of 7        PASS  clocks       26 of 26
    PASS  antenna      1 of 1        PASS  routing      4 of 4
    PASS  crossings    15 of 15      PASS  grid         11 of 11
    PASS  equiv        6 of 6        PASS  macros       11 of 11
    PASS  parasitics   3 of 3        PASS  bench        17 of 17
    PASS  electrical   37 of 37      PASS  coverage     3 of 3
    PASS  slack        72 of 72      PASS  power        5 of 5
    PASS  corners      18 of 18      PASS  lvs          24 of 24
    PASS  ir           2 of 2        PASS  gatesim      24 of 24
    PASS  mutants      2 of 2        PASS  rtl          6 of 6
    PASS  drc          3 of 3        PASS  goals        3 of 3

Worst slack by mode from sign-off's timing tables (``timing/MODE/CORNER/
sta.tsv``), slow / typical / fast:

========= ============================================ ============================== ===================================
Mode      Setup (register endpoints)                   Hold                           Pattern port (output setup / hold)
========= ============================================ ============================== ===================================
func      +0.014 (``u_core.desc_rdata[23]``) / +3.023   +0.122 / +0.114 / +0.084 ns    +0.538 / +0.606 ns (slow)
          / +4.697 ns
bist      as func                                      as func                        as func
shift     +6.292 / +7.114 / +7.598 ns                  +0.122 / +0.114 / +0.084 ns    +1.397 ns output setup (slow)
capture   +6.292 / +7.114 / +7.598 ns                  +0.122 / +0.114 / +0.084 ns    +2.370 ns output setup (slow)
========= ============================================ ============================== ===================================

The worst hold is ``u_core.u_cache_bank2``'s ``A_DIN[37]`` at the slow and
typical corners and a pattern FIFO entry's scan input at the fast one;
recovery is +2.189 ns (slow, ``func``).

The own checks ran beside the sign-off run, each by its own ``make``
target in the run's checkout, and ``check-views`` after it, rather than
after it in ``make signoff``:

========================= ======== ================================================================
Check                     Result   Figure
========================= ======== ================================================================
``check-scan-shift``      pass     6,389 scan flops on 4 chains of 1,597 to 1,598
``check-scan-capture``    pass     23,508 bits of 4 patterns, 0 mismatches, 2,048 masked
``check-bist-netlist``    pass     fails on a flipped bit in a cache bank and in ``u_param_hi_ram``
``check-reset-x``         pass
``check-route-layers``    pass     no signal above Metal5; the wide clock nets' narrow pieces covered
``check-tm2``             pass
``check-em``              pass     worst 35.3% of the LEF's limit (VDD, Metal1) against 42%
``check-ir``              pass     VDD 0.391%, VSS 0.317% of 1.08 V at 1.25 times 39.90 mW
``check-retarget``        pass     worst 200.0 ns at the ports over 76 picks, 10 core cycles
``check-reset-data``      pass     14 reset sources
``check-clocks``          miss     ``clk_core`` skew 1.830 ns, insertion 4.114 ns; ``clk_link``
                                   1.264 ns and 3.683 ns; ``pat_clk`` insertion 3.102 ns (slow,
                                   ``func``; pending row ``clock_skew``)
``check-floorplan-final`` miss     utilization 59.8% against 55% (pending row ``utilization_final``)
``check-views``           pass     model arcs within 0.054 (slow), 0.035 (typical), 0.026 ns (fast) of flat timing
========================= ======== ================================================================

What it decided
---------------

At fourteen threads the flow of the current tree fits in the time a build
machine is held, with the same figures as at eight up to the second fix
stage, and its layout is signed off: every repair after release 1.6 is in
a signed-off layout, ``capture`` hold included at every corner. The own
checks miss only clock skew and final utilization, as their pending rows
say.
