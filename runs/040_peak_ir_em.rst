Run 040: IR drop and electromigration at 1.25 times peak
=========================================================

The specification limits static IR drop to 2% per rail and every supply wire
and via to 42% of the LEF's DC current density, both at 1.25 times peak
power. Peak power is the testbench's sustained workload. This run measures
both limits on run 030's layout with the project's own checks
``make check-ir`` and ``make check-em``, and it asks whether the workload is
the peak that the specification describes. Every figure below comes from
run 030's final database, with the sign-off outputs of that run and of a
second power and IR run on it with the peak window, and is to be given
again by the run of record.

Workload
--------

The specification's peak condition has four parts: full-rate streaming of
random vectors, the fill port writing the cache, every site failing each
cycle, and a measurement every third link cycle. The bench records what
the ports carry in the printed peak window (``peak_start_ns`` to
``peak_end_ns``) and prints it. The first reading, on RTL with
``+test=workload``, showed two parts missing::

    workload: peak vectors 1344 (1.0000 a link cycle), 4.01 of 32 pattern bits change from one vector to the next
    workload: peak fill beats 728 (0.5417 a link cycle, 182.0 cache lines), longest fill pause 441 link cycles

Every pattern line was built from its burst and line numbers, so
consecutive vectors differed in about 4 bits, and nothing was fetched while
the last two bursts of the chain played. The pattern content is now a hash
of burst, line and half that still names its burst in the XOR of its four
bytes, in the bench package and the reference model alike, and every case's
expected stream was written again from the model. The sustained workload
now chains bursts of 63 lines (254 vectors, one fill return), prefetches
two bursts ahead and keeps two more in the chain, so that the fill port
never rests in the window. The bench passed 17 of 17 and coverage was
unchanged (99.35% of lines, 97.82% of branches)::

    workload: peak window link cycles 19877 to 21654, 1778 cycles
    workload: peak vectors 1778 (1.0000 a link cycle), 16.07 of 32 pattern bits change from one vector to the next
    workload: peak fill beats 1771 (0.9961 a link cycle, 442.8 cache lines), longest fill pause 1 link cycles
    workload: peak fail results 1778 (1.0000 a link cycle), failing sites 1778 1778 1778 1778 (1.0000 1.0000 1.0000 1.0000 a link cycle)
    workload: peak measurements 592 (one in 3.00 link cycles)

==================================== =================================== =================================
Part of the peak                     Before                              After
==================================== =================================== =================================
Full-rate streaming                  1.0000 vectors a link cycle         1.0000 vectors a link cycle
Random vectors                       4.01 of 32 bits change a vector     16.07 of 32 bits change a vector
Fill port writing the cache          0.54 beats a link cycle, idle for   0.996 beats a link cycle, longest
                                     the last 441 link cycles            pause 1 link cycle
Every site failing each cycle        1.0000 for each of the four sites   1.0000 for each of the four sites
Measurement every third link cycle   one in 3.00 link cycles             one in 3.00 link cycles
==================================== =================================== =================================

Power window
------------

Sign-off had computed its power over the whole workload run, of which the
peak window was a fifteenth. The ``[power]`` table of the sign-off
configuration now names the window (``from_ns = "peak_start_ns"``,
``to_ns = "peak_end_ns"``). Sign-off's power and IR checks were run on run
030's layout with the new bench and configuration (``signoff run
signoff/ats_chip.toml --only power,ir -j 4``), which ran the workload on
that layout's final netlist::

    PASS  power        5 of 5 items passed, 378 s
            note: activity is counted from 397523 to 433063 ns of the run's 438073
    PASS  ir           2 of 2 items passed, 531 s
    figures: power_mw=110.65

========================== ==================== ============================
Figure                     Whole run, old bench Peak window, new bench
========================== ==================== ============================
Total power                53.22 mW             110.65 mW
Pads                       19.78 mW             71.41 mW
Core cells                 33.37 mW             38.40 mW
SRAM macros (estimate)     0.075 mW             0.84 mW
========================== ==================== ============================

Most of the rise is in the pads, whose current sign-off's IR analysis
leaves out. The SRAM figures rest on sign-off's own macro Liberty views and
are estimates.

IR drop
-------

``make check-ir`` reads sign-off's ``ir`` folder. The solver fed each rail
at 1.2 V, the typical corner's supply, with the core's power. The grid is a
linear resistor network fed at fixed voltages, so every drop scales with the
current, and 1.25 times the power gives 1.25 times the drop. The check
gives each drop as a share of 1.2 V and of the slow corner's 1.08 V, and
judges the larger share against 2%. It also holds the worst drop in the
voltage file to the one in the solver's log, so that both come from one
solve.

======= ====================== =========== ============ ============ =============== =======
Rail    Power window           Core power  Worst drop   At 1.25      Share of        Result
                                           as solved    times        1.2 / 1.08 V
======= ====================== =========== ============ ============ =============== =======
VDD     whole run, old bench   33.40 mW    2.267 mV     2.834 mV     0.236 / 0.262%  pass
VSS     whole run, old bench   33.40 mW    2.256 mV     2.820 mV     0.235 / 0.261%  pass
VDD     peak window, new bench 39.20 mW    2.460 mV     3.076 mV     0.256 / 0.285%  pass
VSS     peak window, new bench 39.20 mW    2.710 mV     3.384 mV     0.282 / 0.313%  pass
======= ====================== =========== ============ ============ =============== =======

The worst pins of the peak-window solve at 1.25 times::

    ir:   VDD   3.076 mV  clkbuf_4_4__f_clock_tap_0_out/VDD on Metal1 at (808.56, 1338.63) um
    ir:   VDD   3.072 mV  clkbuf_4_5__f_clock_tap_0_out/VDD on Metal1 at (820.56, 1338.63) um
    ir:   VDD   3.071 mV  FILLER_253_930/VDD on Metal1 at (826.80, 1338.12) um
    ir:   VDD   3.034 mV  clkbuf_5_6__f_u_core.clk_link_root_regs/VDD on Metal1 at (1176.24, 1005.99) um
    ir:   VSS   3.384 mV  FILLER_124_1817/VSS on Metal1 at (1252.56, 850.50) um
    ir:   VSS   3.384 mV  clkbuf_leaf_5_clock_tap_2_out/VSS on Metal1 at (1258.80, 850.89) um
    ir:   VSS   3.384 mV  u_core.u_pat_tx.u_pat_fifo.rd_gray\[3\]_sg13g2_dfrbpq_1_Q/VSS on Metal1 at (1256.10, 850.20) um
    ir:   VSS   3.381 mV  u_core.u_pat_tx.gen_data_mux\[6\].u_mux/VSS on Metal1 at (1235.73, 850.83) um

The VDD drop is worst along the row of the ``clk_core`` taps above cache
bank 0, and the VSS drop beside the south edge of the descriptor SRAM, both
in the middle of the core and far from every pad. The maps show the
peak-window drop over the die on a scale from none (blue) to the rail's worst
(red). SRAMs are drawn in black, the keep-out in magenta and the supply
ports as black squares.

.. image:: ../doc/images/ir_VDD.png
   :width: 400

.. image:: ../doc/images/ir_VSS.png
   :width: 400

Electromigration
----------------

``make check-em`` reads sign-off's currents, scales them by 1.25 and holds
each wire and via of the grid to 42% of its layer's LEF figure. Its report
now also gives each ring and strap layer's worst item at every core supply
pad, from the pad over the ring to 50 um inside the core, and within 100 um
of the keep-out, and it states the margin left on the worst item.

=========== ================= ======================= =====================================
Layer       Whole run         Peak window, new bench  Worst item (peak window)
=========== ================= ======================= =====================================
Metal1      30.2%             30.3%                   VDD rail at (760.56, 1716.12) um
Via1        4.9%              4.9%                    VDD at (854.13, 1338.12) um
Metal2      n/a               1.6%                    VSS at (1103.72, 1349.46) um
Via2 to 4   4.5%              4.5%                    VSS stack at (804.54, 1341.90) um
Metal3      n/a               0.2%                    VDD at (1853.72, 876.96) um
Metal4      3.7%              4.4%                    SRAM supply pin, cache bank 0
Metal5      5.2%              6.3%                    SRAM strap at (2050.95, 2136.79) um
TopVia1     3.2%              3.3%                    VDD at (2054.74, 2137.84) um
TopMetal1   1.6%              1.9%                    VSS pad strap at (714.83, 350.43) um
TopVia2     1.5%              1.8%                    VDD at (457.12, 1157.76) um
TopMetal2   2.9%              3.4%                    VDD strap at ``u_pad_vdd2``
=========== ================= ======================= =====================================

In the peak window the worst items at the pad junctions are 3.4%
(TopMetal2 strap of ``u_pad_vdd2``, 2.58 mA over 4.8 um) and 3.3% (TopVia1
at ``u_pad_vdd1``). The pad strap of ``u_pad_vdd1`` carries the most
current, 7.77 mA over 30 um (1.6%). Beside the keep-out no item exceeds 0.4%, because the straps
cut there carry little current. The margin line reads::

    em: margin: the worst grid item, VDD Metal1 at (760.56, 1716.12) um, uses 30.3% of the LEF against 42%, 11.7 points below it, so its current can grow 1.39 times beyond 1.25 times the workload

The worst grid item is a Metal1 rail, not a pad junction, and the pad
junctions use under 3% of the LEF figure. Inside standard cells a flop's
own Metal1 supply pin reaches 41.5% (42.0% in the peak window), which the
check reports apart and does not hold to the limit.

Failing cases
-------------

``make check-ir-negative`` writes three bad inputs from the same folder and
passes only when the check fails each for its own reason. One VDD pin 20 mV
below the supply (1.67% as solved, 2.08% of 1.2 V at 1.25 times) gave
``ir: FAIL, drop over 2% on VDD`` with VSS passing, a voltage of ``1.19x``
gave ``row not understood``, and a missing folder gave ``not found``.
``make check-em-negative`` still fails the overloaded and the unmatched
segment.

Not checked
-----------

- The figures are those of run 030's layout, the last one routed, since no
  later run reached the end of the flow. The run of record is to give them
  again.
- The pads' own current, and IOVDD and IOVSS, are not analysed.
- Currents and drops are those of the typical corner at 1.2 V. Slow-corner
  currents were not solved.
- The drop is static. No dynamic or vectored drop was computed.
- The bench's port figures come from an RTL run of the bench, not from the
  final netlist. The monitor prints them and does not fail on them.

On the run of record
--------------------

Run 036's ``make signoff`` ran both checks on its own layout and power
run: IR drop at 1.25 times 39.30 mW of core power VDD 0.335% and VSS
0.283% of 1.08 V; EM worst 34.6% (Metal1 rail) against 42%, pad junctions
at most 3.4%, beside the keep-out at most 0.8%, so the worst item's current
can grow 1.21 times more before it reaches the bar. The maps in
``doc/images`` are from that run.
