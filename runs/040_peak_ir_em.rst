Run 040: IR drop and electromigration at 1.25 times peak
=========================================================

The specification limits static IR drop to 2% per rail and every supply wire
and via to 42% of the LEF's DC current density, both at 1.25 times peak
power. Peak power is the testbench's sustained workload. This run measures
both limits on run 030's layout with the project's own checks
``make check-ir`` and ``make check-em``, and it asks whether the workload is
the peak that the specification describes. Every figure below comes from
run 030's final database and sign-off outputs, so it must be replaced by
the figures of the run of record.

Workload
--------

The specification's peak condition has four parts: full-rate streaming of
random vectors, the fill port writing the cache, every site failing each
cycle, and a measurement every third link cycle. The testbench's
``workload`` run streams eight chained bursts of 32 lines, each played
three times, with every site failing every vector and a measurement framed
every third link cycle. The bench now records what the ports carry in the
printed peak window (``peak_start_ns`` to ``peak_end_ns``, vectors 192 to
1535) and prints it. On RTL, with ``+test=workload``::

    workload: peak window link cycles 19158 to 20501, 1344 cycles
    workload: peak vectors 1344 (1.0000 a link cycle), 4.01 of 32 pattern bits change from one vector to the next
    workload: peak fill beats 728 (0.5417 a link cycle, 182.0 cache lines), longest fill pause 441 link cycles
    workload: peak fail results 1344 (1.0000 a link cycle), failing sites 1344 1344 1344 1344 (1.0000 1.0000 1.0000 1.0000 a link cycle)
    workload: peak measurements 448 (one in 3.00 link cycles)

==================================== =================================== ===========
Part of the peak                     Figure in the window                Held
==================================== =================================== ===========
Full-rate streaming                  1.0000 vectors a link cycle         yes
Random vectors                       4.01 of 32 bits change a vector     no
Fill port writing the cache          0.54 beats a link cycle, idle for   in part
                                     the last 441 link cycles
Every site failing each cycle        1.0000 for each of the four sites   yes
Measurement every third link cycle   one in 3.00 link cycles             yes
==================================== =================================== ===========

The vectors are not random. The bench builds every pattern line from its
burst and line numbers (``pattern_vector`` in the bench package), so
consecutive vectors differ in about 4 bits where random data would change
16. The fill port is busy only while a prefetch is outstanding. In this
chain each burst start requests the burst two ahead, so nothing is fetched
while the last two bursts play, and the port rests for the last 441 link
cycles of the window. The stimulus was left as it is. The smallest changes
would be a pattern line drawn from a hash of burst and line number, which
the fill return and the expected stream both use, and two more bursts in the
chain with the window ending where the last fill ends.

Power window
------------

Sign-off computed its power over the whole workload run, 415,013 ns, of
which the peak window is 26,860 ns, because the ``[power]`` table of the
sign-off configuration names no window. The rest of the run is SPI setup,
register read-back and the device test case, at a fraction of the peak load.
To see the effect, sign-off's power and IR checks were run once more on run
030's layout from a copy of the configuration with
``from_ns = "peak_start_ns"`` and ``to_ns = "peak_end_ns"`` added to its
``[power]`` table (``signoff run ... --only power,ir -j 2``).

========================== ==================== =================
Figure                     Whole run (sign-off) Peak window
========================== ==================== =================
Total power                53.22 mW             103.24 mW
Pads                       19.78 mW             65.64 mW
Core, drawn from VDD       33.44 mW             37.60 mW
SRAM macros (estimate)     0.075 mW             0.607 mW
========================== ==================== =================

Most of the rise is in the pads, whose current sign-off's IR analysis
leaves out. The core draws 12% more in the window. You should add the two
keys to the sign-off configuration, so that the run of record judges the
peak. The SRAM figures rest on sign-off's own macro Liberty views and are
estimates.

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

======= ============= =========== ============ ============ =============== =======
Rail    Power window  Core power  Worst drop   At 1.25      Share of        Result
                                  as solved    times        1.2 / 1.08 V
======= ============= =========== ============ ============ =============== =======
VDD     whole run     33.40 mW    2.267 mV     2.834 mV     0.236 / 0.262%  pass
VSS     whole run     33.40 mW    2.256 mV     2.820 mV     0.235 / 0.261%  pass
VDD     peak window   37.60 mW    2.395 mV     2.994 mV     0.249 / 0.277%  pass
VSS     peak window   37.60 mW    2.629 mV     3.286 mV     0.274 / 0.304%  pass
======= ============= =========== ============ ============ =============== =======

The worst pins of the whole-run solve at 1.25 times::

    ir:   VDD   2.834 mV  clkbuf_4_4__f_clock_tap_0_out/VDD on Metal1 at (808.56, 1338.63) um
    ir:   VDD   2.831 mV  clkbuf_4_5__f_clock_tap_0_out/VDD on Metal1 at (820.56, 1338.63) um
    ir:   VDD   2.829 mV  FILLER_253_930/VDD on Metal1 at (826.80, 1338.12) um
    ir:   VDD   2.769 mV  FILLER_131_2725/VDD on Metal1 at (1688.64, 876.96) um
    ir:   VSS   2.820 mV  FILLER_124_1817/VSS on Metal1 at (1252.56, 850.50) um
    ir:   VSS   2.820 mV  clkbuf_leaf_5_clock_tap_2_out/VSS on Metal1 at (1258.80, 850.89) um
    ir:   VSS   2.820 mV  u_core.u_pat_tx.u_pat_fifo.rd_gray\[2\]_sg13g2_dfrbpq_1_Q_D_sg13g2_o21ai_1_Y/VSS on Metal1 at (1250.91, 850.65) um
    ir:   VSS   2.817 mV  fanout16844/VSS on Metal1 at (1231.64, 850.71) um

The VDD drop is worst along the row of the ``clk_core`` taps above cache
bank 0, and the VSS drop beside the south edge of the descriptor SRAM, both
in the middle of the core and far from every pad. The maps show the
whole-run drop over the die on a scale from none (blue) to the rail's worst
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

=========== ================= ================= =====================================
Layer       Whole run         Peak window       Worst item (whole run)
=========== ================= ================= =====================================
Metal1      30.2%             30.3%             VDD rail at (760.56, 1716.12) um
Via1        4.9%              4.9%              VDD at (854.13, 1338.12) um
Via2 to 4   4.5%              4.5%              VSS stack at (804.54, 1341.90) um
Metal4      3.7%              4.1%              SRAM supply pin, cache bank 0
Metal5      5.2%              6.1%              SRAM strap at (2050.95, 2136.79) um
TopVia1     3.2%              3.2%              VSS at (803.90, 1341.90) um
TopMetal1   1.6%              1.8%              VSS pad strap at ``u_pad_vss3``
TopVia2     1.5%              1.7%              VDD at (457.12, 1157.76) um
TopMetal2   2.9%              3.3%              VDD strap at ``u_pad_vdd2``
=========== ================= ================= =====================================

At the pad junctions the worst items are 2.9% (TopMetal2 strap of
``u_pad_vdd2``, 2.26 mA over 4.8 um) and 2.7% (TopVia1 at ``u_pad_vdd1``).
The pad strap of ``u_pad_vdd1`` carries the most current, 6.59 mA over
30 um (1.4%). Beside the keep-out no item exceeds 0.4%, because the straps
cut there carry little current. The margin line reads::

    em: margin: the worst grid item, VDD Metal1 at (760.56, 1716.12) um, uses 30.2% of the LEF against 42%, 11.8 points below it, so its current can grow 1.39 times beyond 1.25 times the workload

The worst grid item is a Metal1 rail, not a pad junction, and the pad
junctions use under 3% of the LEF figure. Inside standard cells a flop's
own Metal1 supply pin reaches 41.5% (41.9% in the peak window), which the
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

- The workload lacks random vectors and keeps the fill port busy for only
  part of the window, so neither figure set is the specification's peak.
- The sign-off run judged the whole-run average. The peak-window figures
  come from a copy of the configuration outside the project.
- The pads' own current, and IOVDD and IOVSS, are not analysed.
- Currents and drops are those of the typical corner at 1.2 V. Slow-corner
  currents were not solved.
- The drop is static. No dynamic or vectored drop was computed.
- The bench's new port figures come from an RTL run of the bench, not from
  the final netlist.
