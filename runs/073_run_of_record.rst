Run 073: SRAM input diodes on the current tree, signed off
==========================================================

Run 073 is ``make signoff RESUME=gates THREADS=8 SIGNOFF_FLAGS=--record``
on a clean clone of b61bd9e, after ``scripts/stage_archive.sh restore
gates``, on a build machine of fifteen cores. The restore checked that
every input of the stages up to the gates stage (RTL, constraints, flow
scripts) is the one that made the archive (run 071, commit da3c504, 14
threads) and wrote the gates stage's SPEF again from its database. The run
then made synthesis (for sign-off's proofs against it), the diodes,
settle and finishing stages and the hand-off views, and ran the sign-off
command in every mode and corner and the own checks.

The flow
--------

=========== ======= ==========================================================================
Stage       Time    What it printed
=========== ======= ==========================================================================
synthesis   28 s
diodes      431 s   ``clock_delay_18427`` (``sg13g2_buf_4``, 0.967 ns input edge) sized down to
                    ``sg13g2_buf_1``; 2,264 diodes placed beside the SRAM inputs, farthest
                    55.9 um from its pin (``u_cache_bank2`` ``A_BIST_CLK``), 356 farther than
                    20 um; 970 nets routed again (991 in detail), 0 router violations, 0
                    antenna nets
settle      677 s   5 drivers sized up and 8 buffered on the diodes stage's extraction; 461
                    nets routed again in func mode, 16 in shift, 1,240 in detail; 0 router
                    violations; one antenna round (``u_cache_bank1.rdata[41]``), then 0
                    antenna nets
finishing   265 s
views       76 s
=========== ======= ==========================================================================

The flow's extraction after each stage::

    gates (run 071): slow corner setup WNS -0.100 ns, TNS -0.5 ns, hold WNS 0.069 ns; fast hold 0.061 ns
    diodes:          slow corner setup WNS -0.115 ns, TNS -0.5 ns, hold WNS -0.012 ns; fast hold 0.012 ns
    settle:          slow corner setup WNS -0.106 ns, TNS -0.6 ns, hold WNS 0.047 ns; fast hold 0.059 ns

Every session kept each diode on its SRAM pin's net; the repairs ran with
the diodes off their nets.

Sign-off
--------

``signoff run signoff/ats_chip.toml --record`` ran at once after the views
(15:39 to 16:15, 2,186 s to the end of DRC). It gave::

    SIGNOFF PASS ats_chip: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``lock`` was not applicable (no locked copy on the build machine), and the
record check wrote its 18 figures to ``runs/signoff.csv``, which this
commit takes. The checks that passed::

    PASS  design       14 of 14      PASS  crossings    15 of 15
    PASS  size         2 of 2        PASS  macros       11 of 11
    PASS  placement    3 of 3        PASS  coverage     3 of 3
    PASS  structure    7 of 7        PASS  constrained  33 of 33
    PASS  antenna      1 of 1        PASS  clocks       26 of 26
    PASS  equiv        6 of 6        PASS  sdc          44 of 44
    PASS  grid         11 of 11      PASS  exceptions   3 of 3
    PASS  parasitics   3 of 3        PASS  bench        17 of 17
    PASS  electrical   37 of 37      PASS  power        5 of 5
    PASS  slack        72 of 72      PASS  ir           2 of 2
    PASS  corners      18 of 18      PASS  lvs          24 of 24
    PASS  routing      4 of 4        PASS  gatesim      24 of 24
    PASS  mutants      2 of 2        PASS  rtl          6 of 6
    PASS  drc          3 of 3        PASS  goals        3 of 3

Worst slack by mode from sign-off's report, slow / typical / fast:

========= ============================================== ============================== ===================================
Mode      Setup (register endpoints)                     Hold                           Pattern port (output setup / hold)
========= ============================================== ============================== ===================================
func      +0.036 (``u_core.probe_burst[3]``) / +3.034     +0.121 / +0.116 / +0.085 ns    +0.543 / +0.606 ns (slow)
          / +3.625 ns
bist      as func                                        as func                        as func
shift     +6.292 / +7.114 / +7.598 ns                    +0.121 / +0.116 / +0.085 ns    +1.356 ns output setup (slow)
capture   +6.292 / +7.114 / +7.598 ns                    +0.121 / +0.116 / +0.085 ns    +2.391 ns output setup (slow)
========= ============================================== ============================== ===================================

The worst hold is ``u_core.u_cache_bank2``'s ``A_DIN[46]`` at the slow and
typical corners and a fill FIFO entry's scan input at the fast one;
recovery is +2.004 ns (slow, ``func``). Power 111.3 mW at the workload;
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

While the sign-off run went on, a shell in the run's checkout also called
the own checks one after another by their ``make`` targets. Its first
call, ``make check-floorplan-final`` without ``RESUME=gates``, found the
early stages' digests missing and started the flow again from the
floorplan: it made the floorplan, grid, placement, scan and clock tree
stages' folders and was stopped in the routing stage's global route, ten
minutes later. No stage that the run reads (gates, diodes, settle, final,
views, synthesis) was written; those folders were removed, and the calls
were made again with ``RESUME=gates`` up to ``check-clocks``; the shell was
stopped in ``check-retarget`` before ``make signoff`` came to it. Their
figures are the same as those of ``make signoff``'s own calls above, which
ran after them. ``make
check-antenna`` also ran on the final GDS beside the sign-off run
(METAL_OUT ``build/metal_early``, 0 markers).

What it decided
---------------

The current tree's layout, with a diode beside each SRAM input, is signed
off in every mode and corner, and the GDS passes the antenna rule with the
SRAMs' own metal and gates counted. The own checks miss only clock skew
and final utilization, as their pending rows say.
