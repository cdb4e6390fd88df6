Run 072: antenna diodes at the SRAM inputs, trials
==================================================

Purpose: measure the antenna rule on the GDS with the SRAMs' own metal and
gates, and find a way to protect the SRAM inputs that keeps sign-off's
timing, electrical and clock checks.

Each trial restored the gates stage from its archive
(``scripts/stage_archive.sh restore gates``: commit da3c504, 14 threads,
the gates stage of run 071) in the working tree and ran the later stages
there at eight threads (``make ... RESUME=gates THREADS=8``). The figures
below are from those logs, from ``signoff run signoff/ats_chip.toml
--only timing --out build/signoff_trial`` and from ``make check-antenna``
(four threads), each on the trial's final layout. Only the timing group of
sign-off ran on the trials.

Baseline: run 071's layout
--------------------------

``make finish RESUME=gates`` on the restored archive wrote run 071's final
GDS again; the stricter copy of the kit's antenna deck (the one that
``scripts/check_antenna.py`` now writes; the same text as the copy made
by hand for this run) took 18 min 38 s on it and marked two gates inside
``u_core.u_hist_ram`` at (766.700, 2064.238) and (766.700, 2066.050) um:

========================== =======================================
Rules                      Cumulative ratio (limit 200)
========================== =======================================
Ant.b_Metal3               209.8 (Metal1 to Metal3)
Ant.b_Metal4 to TopMetal2  226.8 (Metal1 to Metal4, and the same above)
========================== =======================================

Ten markers in all. The SRAM's ``A_ADDR[1]`` pin lies at x = 768.5 um;
the LEF gives its own cumulative ratio (``ANTENNAMAXAREACAR``) as 39.7.
The kit's own deck as installed (``antenna.drc``), which counts a diode or
driver on every layer once any metal joins it, marked nothing on the same
GDS (20 min 18 s at four threads).

Trial A: diodes with the nets split for fanout (rejected)
---------------------------------------------------------

One ``sg13g2_antennanp`` per SRAM input (2,264) was placed before the func
session's first repair. ``repair_design`` then counted each diode against
Liberty's fanout limit of 8 and buffered 224 nets, putting some diodes on
the far side of a buffer from their pins. The trial therefore split each
net that the diodes took over the limit (267 nets) before the repairs:
SRAM pins in order of place in groups of four with their diodes, new tie
cells on tie nets (259) and ``sg13g2_buf_2`` on signal nets (162). The
diodes stage took 701 s; its extraction read setup -0.137 ns and hold
-0.047 ns (slow), -0.001 ns (fast).

Sign-off's timing group: slack 72 of 72 passed (setup +0.016 ns, hold
+0.020 ns), but

- electrical failed: 101 pins over the slew limit at the slow corner, worst
  ``u_cache_bank1`` and ``u_cache_bank0`` ``A_DIN[23]`` at 1.62 ns (limit
  0.595 ns): pins of one bit in four banks, 1,100 um apart, behind one of
  the new buffers; and 4 pins over the capacitance limit, worst
  ``u_cache_bank0.rdata[51]``'s flop at 306.2 fF (limit 300);
- clocks failed: port skew of ``clk_link`` 0.612 ns (limit 0.6), at
  ``u_link_rx.fill_valid_q``, whose clock passes a sink delay buffer
  (``clock_delay_18427``, ``sg13g2_buf_4``) at the end of a long wire with
  a 0.97 ns input edge; the stage's route of the clock nets had added
  0.04 ns there.

Sign-off notes that it counts antenna diodes as capacitance and not as
fanout, so the split served only the flow's repairs.

Trial B: diodes after the repairs, then a settle stage (taken)
--------------------------------------------------------------

The repairs run with the diodes off their nets and put each back on its
pin's net after each repair; the diodes are placed after the func
session's repairs, just before its legalization, with every unchanged
cell locked; the far sink delay buffer is sized down to ``sg13g2_buf_1``;
a settle stage runs the same sessions on the diodes stage's routes. This
is the code of commit b61bd9e except that the trial's diodes stage, and
the settle stage's shift session, legalized without locking.

========= ====== =============================================== =========================================
Stage     Time   Extraction (slow setup; hold slow / fast)       Notes
========= ====== =============================================== =========================================
diodes    434 s  -0.080 ns; -0.015 / +0.014 ns                   2,264 diodes, farthest 55.9 um from its
                                                                 pin (``u_cache_bank2`` ``A_BIST_CLK``),
                                                                 356 farther than 20 um; 0 router
                                                                 violations, 0 antenna nets
settle    679 s  -0.113 ns; +0.095 / +0.059 ns                   5 drivers sized up, 8 buffered; one
                                                                 antenna net repaired in round 1
========= ====== =============================================== =========================================

Sign-off's timing group passed every check: parasitics, corners,
electrical 37 of 37, slack 72 of 72 (setup +0.032 ns, hold +0.082 ns),
constrained, clocks 26 of 26, sdc, exceptions.

``make check-antenna`` (19 min): no marker in any SRAM. It marked one
standard cell's gate, ``hold20745`` (``sg13g2_dlygate4sd3_1``) on net
``core_fill_valid``, at 201.1 from Metal3 up (Ant.b_Metal3 to TopMetal2,
ten markers). ``check_antennas`` gives that net a cumulative ratio of
197.27 on Metal3, so it passes there and in the flow's antenna rounds.
Metal2 (9.02) and Metal3 (188.25) read the same in both; the GDS adds the
cell's own Metal1 on the pin (3.87), for which ``check_antennas`` reads no
Metal1 on that net.

A first run of ``check-antenna`` on trial A stopped with "the deck wrote
no report", since KLayout took the relative report path from the GDS's
folder; the script now passes absolute paths.
