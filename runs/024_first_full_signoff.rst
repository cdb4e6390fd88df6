Run 024: first full sign-off, every mode and corner
===================================================

``signoff run signoff/ats_chip.toml -j 8`` ran in full on the layout of run
023 (``build/ats_chip/final``, flow scripts of commit 6a35cea and the repair
stage of 7a922a0 and 6a4b78f), with the three modes ``func``, ``shift`` and ``bist`` at
the slow, typical and fast corners. It took 40 minutes, most of it in the
DRC deck (2,392 s). The verdict::

    SIGNOFF FAIL ats_chip (not signed off): 20 passed; failed: grid, routing, drc, lvs, parasitics, slack, clocks, electrical, sdc, record; not applicable: frozen, rebuilt, levels, faults

Passed: lock, design, size, structure, antenna, equiv, placement, bench
(17 of 17), crossings (12 of 12), corners, coverage (99.3% lines, 97.8%
branches), constrained, exceptions, macros, power (50.7 mW), ir (0.29% at
the workload), gatesim (24 of 24, synthesized and final netlists), mutants
(90% and 80%), rtl, goals (3 of 3).

Failed items, with the tool's figures
-------------------------------------

========================== ==================================================================
Item                       Figure
========================== ==================================================================
slack, func, slow          setup -0.821 ns (BIST expected data to ``bist_fail``), recovery
                           -0.824 ns (core reset tree), pattern port -2.96 ns, hold -0.021 ns
slack, shift               hold -1.45 ns (FIFO pointer to its synchronizer across trees),
                           recovery -1.59 ns, pattern outputs -21.6 ns
electrical                 211 slew and 159 capacitance misses at the slow corner, 30 slew
                           misses at the SRAM inputs at the fast corner, 6 clock buffers
                           with fanout 16 to 32
clocks                     clock-pin slew 728 ps at the typical corner (limit 150), 77 pins
sdc                        port budgets counted from the mean clock arrival, not the pin edge
parasitics, lvs opens      7 wide clock nets in two pieces (pad nets, trunk, link root)
routing                    9,495 minimum-area markers on Metal2 to Metal4, 5 on the trunk's
                           width, 2 shorts at the ``clk_core`` pad pin, 3 Metal2 spacing
drc                        48,959 markers: M2.d, M3.d, M4.d (minimum area), fill coverage
                           of Metal2 to Metal5 in the core, TM1.a, TM2.a, TV2.a, TV2.b,
                           GFil.i, M2.b
grid, lvs shorts           the pad ring's rails on the west side are not on VDD and VSS
record                     no ``runs/signoff.csv`` yet
========================== ==================================================================

Causes found
------------

- The minimum-area markers are the router's patches, which the repair
  stage dropped: it wrote its database after ``extract_parasitics``, which
  removes them. The repair stage and the routing stage now write the
  database first.
- The port budgets were counted from the mean clock arrival
  (``at_mean_arrival``). At a pad ring they count from the clock pad's
  edge, so the constraints now give the input and output delays against
  the clock itself.
- Shift-mode hold and recovery are not repaired by the flow, which times
  the functional mode only. The trees of the link and SPI domains hang
  behind their test clock muxes in shift mode and arrive up to 1.5 ns
  apart from the ``clk_core`` tree.
- The extracted slow corner (maximum RC) is 1.12 times the nominal
  extraction that the flow uses, so the flow's repair left 211 slew misses.
- The clock trunk's TopMetal segments at the buffer pins are narrower than
  the layer's minimum (TM1.a, TM2.a), and the wide clock nets are open
  after the full reroute of the repair stage. Neither was diagnosed further.

- The IR check fed VSS only over its two TopMetal2 pins, because the
  three VSS pads on the north and south sides leave on TopMetal1. The drop
  of 0.29% and the electromigration figures rest on that. The configuration
  now names all five VSS pads as feed points.

Not diagnosed: the west pad ring rails (grid and LVS), the TopVia2 markers
at the west and east supply pad straps, and GFil.i in the back gap between
cache banks 3 and 0.
