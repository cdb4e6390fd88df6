Run 067: the results-owed reset put into run 066's layout by ECO
================================================================

The link receiver's counts of results owed were cleared by the core reset
alone, so the results of vectors sent before a core reset were counted
for the next test (commit ab546ae mends the RTL). Run 066's layout was made
from the RTL before that change. Run 067 puts the change into run 066's
gates stage database by a functional ECO, the owed stage
(``flow/owed_eco.tcl``, commit 3416210), and ran sign-off on the result. The
sign-off failed on one net that the ECO had loaded, which the owed stage
now buffers (run 068).

The run used a clone of the repository with a copy of run 066's build
folder (every stage through the gates stage, made at 65c9dfa to 0fe59ea
from the RTL of 2aafcad), at eight threads:

1. ``make owed THREADS=8 KEEP_LAYOUT=gates`` on 3416210 (1,725 s);
2. ``make synth gds views THREADS=8 KEEP_LAYOUT=gates`` (synthesis of the
   current RTL 64 s, finishing 610 s, views 176 s);
3. ``make signoff THREADS=8 KEEP_LAYOUT=gates SIGNOFF_FLAGS=--record`` on
   833807f, which holds the bench case for the core reset, stopped by
   hand during its DRC once the other checks had reported. No stage ran
   again; synthesis, finishing and views were up to date.

The ECO
-------

::

    owed_eco: core_rst_sync_data put on the scan chain between link_rst_sync_data and u_core.u_link_reset.stage1_sg13g2_dfrbpq_1_Q
    owed_eco: 5 loads of link_rst_sync_data moved to link_rst_sync_data & core_rst_sync_data
    owed_eco: 34 counting flops cleared by count_rst_n from 6 nets of the core reset
    owed_eco: 4 buffers left with no load removed
    eco: 68 cells new, resized, moved or reconnected in func mode, 172 nets to route again
    eco: repaired, func mode: slow corner setup WNS 0.202 ns, TNS 0.0 ns, hold WNS 0.085 ns, TNS 0.0 ns
    eco: 83 cells new, resized, moved or reconnected in shift mode, 143 nets to route again
    eco: 329 nets to route in detail
    eco: wrote build/ats_chip/owed/fix5/ats_chip.odb with 0 violations and 0 antenna nets
    eco: extracted: slow corner setup WNS -0.048 ns, TNS -0.0 ns, hold WNS 0.081 ns, TNS 0.0 ns
    eco: extracted: fast corner setup WNS 3.511 ns, TNS 0.0 ns, hold WNS 0.060 ns, TNS 0.0 ns

The stage's worst setup path on its own extraction is the summarizer's
squaring path into ``u_param.squares_low[23]`` again (-0.048 ns, +0.023 ns
on the gates stage's database), with its two hold delay cells (0.66 and
0.70 ns) and an ``sg13g2_a221oi_1`` that drives 32 fF at a 0.69 ns edge. On
run 066's resize stage the stage read -0.020 ns on the same endpoint and
sign-off +0.197 ns, so the layout went to sign-off without a further
repair. No endpoint of the link receiver is among the 20 worst of
``clk_core``, and ``clk_link``'s worst setup slack is +1.90 ns
(``fill_req``).

A first try of the stage made ``core_rst_sync_data`` a plain flop. It was
stopped in its detailed route, since the project's scan trace
(``check-scan-shift``) holds every flop to full scan; the flop is now a
scan flop on ``link_rst_sync_data``'s chain. Both are on
``clk_link_root``, so the chain needs no lockup latch.

Sign-off
--------

::

    FAIL  electrical   33 of 37 items passed, 1071 s
            fail slew/func/slow_1p08V_125C: 6 pins over; worst u_core.u_link_rx.count_rst_n_sg13g2_or2_1_X/B 3.435 ns (at most 2.507), ANTENNA_1231/A 3.435 ns (at most 2.507)
    PASS  slack        72 of 72 items passed, 1083 s
    PASS  equiv        6 of 6 items passed, 1366 s
    PASS  rtl          6 of 6 items passed, 3382 s

The same slew failed in the shift, capture and bist modes. Every other
check that reported passed: design, size, placement, structure, antenna,
crossings (15 items), bench (17 runs), parasitics, slack, corners,
routing, equiv, macros, constrained, clocks, exceptions, sdc, grid,
coverage, gatesim (24 runs), power, ir, mutants, lvs and rtl. So the ECO's
netlist is proved equal to the synthesized netlist of the current RTL
and matches the RTL. DRC had not reported when the run was stopped, and
the own checks did not run.

The six pins are the loads of ``u_core.core_rst_link_n``, which an
``sg13g2_o21ai_1`` drives (the core reset with its scan-mode bypass). The
ECO gave it two loads far from its driver, the new copy flop's D and the
OR's input, and the antenna repair two diodes on the new wire. The
repair sessions timed the net on the gates stage's extraction, which has
none of the new wire, so they saw no slew to repair. Commit 70ef0dd
feeds the new loads of both reset nets through a ``sg13g2_buf_4`` beside
the net's driver, so that the new wire is a new net, which the sessions
estimate and repair (run 068).

Not run
-------

DRC and the own checks of this layout. ``make check-scan-shift`` on run
068's netlist, which has the same scan flop, passed (6,389 scan flops,
chains of 1,597 to 1,598). The lock check was not applicable in the
clone, which has no copy of the locked files beside it.
