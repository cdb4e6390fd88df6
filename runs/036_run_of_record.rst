Run 036: the run of record
==========================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran on a clean clone of
5e051a4 with an empty build folder and no pull while it ran. It is the
first run since run 030 to go from synthesis to sign-off as one command,
and the first ever on one commit. ``signoff run signoff/ats_chip.toml
--release --out build/signoff/release`` then ran on the same build for
release 1.0. Stage times at eight threads, with other runs on the
machine: synthesis 37 s, placement 186 s, scan 45 s, clock trees 203 s,
routing 3,828 s, repair 3,230 s, finish 350 s, views 100 s, sign-off about
3,200 s.

Flow figures
------------

Every stage up to the routing stage gave the figures of run 035 and its
continuation by hand, so the flow repeats exactly at eight threads::

    cts: clock-pin slew round 2: worst 0.145 ns, 0 pins over 0.18 ns, 0 drivers upsized, 0 buffers added
    route: global route overflow 0
    route: every net routed globally again, overflow 9
    route: 37978 congested guides saved unmarked
    route: 0 violations after detailed route
    route: 17 nets break the antenna rules
    route: extracted: slow corner setup WNS -0.719 ns, TNS -43.9 ns, hold WNS -0.432 ns, TNS -7.0 ns
    eco: repaired, func mode: slow corner setup WNS -0.145 ns, TNS -0.1 ns, hold WNS 0.038 ns, TNS 0.0 ns
    eco: repaired, shift mode: slow corner setup WNS 1.981 ns, TNS 0.0 ns, hold WNS 0.038 ns, TNS 0.0 ns
    eco: antenna round 2 leaves 0 violations and 0 antenna nets
    eco: extracted: slow corner setup WNS -0.398 ns, TNS -0.4 ns, hold WNS -0.164 ns, TNS -0.2 ns

The cache channel's east mouth, where runs 031 to 035 stopped, was
cleared by the detailed router from unmarked guides.

The verdicts
------------

``make signoff``::

    SIGNOFF FAIL ats_chip (not signed off): 26 passed; failed: record; open: slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults
    make: signoff failed: signoff check-floorplan-final check-route-layers check-clocks

``--release``::

    SIGNOFF FAIL ats_chip (not signed off): 26 passed; failed: slack, clocks, electrical, record; not applicable: frozen, rebuilt, levels, faults

``record`` failed only on its own row in ``signoff/pending`` (``nothing
fails under the pending row ats_chip:record:*: remove the row``), since
``--record`` wrote ``runs/signoff.csv`` anew. The row was removed after
the run. ``lock`` passed. The three open checks read::

    fail setup/func/slow_1p08V_125C: -0.2455 ns, u_core.u_fill_ctrl.send[1]_sg13g2_dfrbpq_1_Q/Q to u_core.u_fill_ctrl.send[1]_sg13g2_dfrbpq_1_Q/D; 1 of 13940 endpoints miss
    fail hold/func/slow_1p08V_125C: -0.10893 ns, u_core.u_desc_ram.local_addr[0]_sg13g2_dfrbpq_1_Q/Q to u_core.u_desc_ram.gen_256x64.u_macro/A_BIST_ADDR[0]; 1 of 13882 endpoints miss
    fail slew/func/typ_1p20V_25C: 461.24 ps (at most 150), u_core.u_cache_tags.gen_entry[29].entry_owner[6]_sg13g2_dfrbpq_1_Q/CLK; 112 of 6311 pins over
    fail slew/func/slow_1p08V_125C: 120 pins over; worst u_core.spi_rdata[24]_..._sg13g2_nand3_1_Y/A 3.454 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 31 pins over; worst load_slew20686/X 438.5 fF (at most 300)

The hold miss is the same endpoint at every corner and mode (-0.058 ns
typical, -0.023 ns fast); the setup miss is the only one, in func and
bist. The pattern port meets its window at every corner. Its worst
sign-off slacks are, setup side and hold side: +0.464 and +0.551 ns
(slow), +0.636 and +0.871 ns (typical), +0.763 and +1.084 ns (fast). Shift
mode meets setup (+1.215 ns at the slow corner, outputs included) and
recovery.

Against run 028
---------------

=============================== ================== ==================
Figure (sign-off unless named)  Run 028            Run 036
=============================== ================== ==================
Run                             by hand, 2 commits one command, 5e051a4
Checks passed                   19                 26
func setup, slow                -1.433 ns          -0.246 ns, 1 endpoint
func recovery, slow             -0.210 ns          met
func hold, worst                +0.028 ns          -0.109 ns, 1 endpoint
Pattern window, slow            -2.65 ns           +0.464 ns
Pattern window, typical, fast   -1.02, -0.20 ns    +0.636, +0.763 ns
shift outputs                   -22.8 ns           met
shift recovery, slow            -0.619 ns          met
Slew misses, slow               147                120
Capacitance misses, slow        82                 31
Fanout misses                   0                  0
Clock-pin slew, typical         643 ps, 73 pins    461 ps, 112 pins
Antenna nets                    28                 0
DRC, LVS, routing               pass               pass
Power                           50.5 mW (whole run) 110.63 mW (peak window)
IR drop at the workload         0.20%              0.24%
clk_core skew (check-clocks)    1.363 ns           1.195 ns
clk_link skew (check-clocks)    1.592 ns           1.473 ns
Utilization, final              58.5%              59.0%
=============================== ================== ==================

The project's own checks
------------------------

========================== ======================================================== ======
Check                      Figure                                                   Result
========================== ======================================================== ======
``check-floorplan-final``  utilization 59.0% against 55%; every other item passes   MISS
``check-scan-shift``       6,303 scan flops on 4 chains of 1,575 to 1,576           pass
``check-scan-capture``     23,164 bits of 4 patterns, 0 mismatches, 2,048 masked    pass
``check-bist-netlist``     pass, and fails on a flipped bit                         pass
``check-reset-x``          no control output unknown after reset                    pass
``check-em``               34.6% worst (Metal1 rail) against 42%; pad junctions at  pass
                           most 3.4%, beside the keep-out at most 0.8%
``check-ir``               VDD 0.335%, VSS 0.283% of 1.08 V at 1.25 times 39.30 mW  pass
``check-tm2``              0 markers                                                pass
``check-route-layers``     6 clock nets with 0.20 um pieces at the clock pads and   MISS
                           test clock muxes
``check-clocks``           clk_core skew 1.195 ns, insertion 3.621 ns; clk_link     MISS
                           skew 1.473 ns, insertion 4.016 ns (slow, func)
``check-retarget``         160 ns worst of 40 picks against 201.7 ns                pass
``check-views``            abstract, netlist and flat timing pass; model arcs       pass
                           within 0.054 ns (slow), 0.035 ns (typical), 0.026 ns
                           (fast)
========================== ======================================================== ======

``make check-sims-sdf`` and ``make pad-order`` ran afterwards on the same
build: the reset run with the layout's cell delays passed at the slow and
fast corners, and the pad order table (87 pads) was written again with
the same pads and places.

Clock pins over 150 ps
----------------------

Read again on the final database with sign-off's typical SPEF (an own
OpenSTA session, not part of the flow), the clock pins over 150 ps hang on
30 leaf nets, every one driven by a ``sg13g2_buf_16`` of the tree stage:

======================================================= ===== ========== ==========
Leaf nets (driver's output net)                         Nets  Half       Worst slew
                                                              perimeter  (typical)
======================================================= ===== ========== ==========
``clknet_*_u_core.u_cache_tags.gen_entry[N].entry_clk`` 13    250-758 um 462 ps
``clknet_*_u_core.u_link_rx.u_fill_fifo.gen_entry[N]``  10    408-652 um 238 ps
``clknet_4_*_u_core.u_param.state[7]_..._GATE_GCLK``    6     227-410 um 232 ps
``clknet_leaf_7_u_core.clk_link_root``                  1     515 um     156 ps
======================================================= ===== ========== ==========

Beside these, ``clknet_1_0_0_clock_gate_tap_0_out`` reaches three clock
gates (``sg13g2_slgcp_1``) over 817 um at 519 ps; sign-off's 6,311 pins are
the registers and SRAMs and leave the gates out. Each leaf drives 5 to 14
pins spread over several hundred micrometres, and the routed wires run
well past the half perimeter (the gate net above read about 1.9 kohm and
343 fF in the routing stage's extraction of run 035).

Causes of what is open
----------------------

- Setup and hold: the repair stage repairs on extracted wires and global
  routes, then routes every net again in detail. That final route moved
  the one setup path by -0.10 ns and gave the BIST address pin of
  ``u_desc_ram`` a hold miss that was repaired before it. No repair runs
  after the final route.
- Electrical: the nets that break the limits run five to six times their
  Steiner length (for example 381 um of half perimeter and 2,187 um
  routed), around the crowded cache channels. ``repair_design`` sizes them
  from their Steiner length and finds nothing to do.
- Clock-pin slew: the pins over 150 ps are on the leaf nets below the cache
  tags' and fill FIFO's entry clock gates, whose routed wires are several
  times their estimate. Buffers beside them cured the slew in run 038, but
  broke hold there.
- Skew: the gated subtrees and the SRAM clock pins are not balanced with
  the trunk's taps once routed.

Weaknesses
----------

- ``make signoff`` ran beside other runs (runs 038 and a hand continuation
  of run 035's build), so its stage times are longer than alone.
- ``lock`` was judged against the locked files through a link beside the
  clone, since the clone sat outside the project's folder.
