Run 028: third full sign-off, on a rebuilt layout
=================================================

The chip was rebuilt from an empty build folder in a clone of f90e5ef with
``make eco THREADS=8``. The repository was brought forward with ``git
pull`` as the repair stage was reworked (runs 026 and 027), and make then
ran again each stage whose inputs had changed. At ee72295 every stage up to
the repair stage was current, and ``make signoff THREADS=8`` ran the finish
stage, the hand-off views, ``signoff run signoff/ats_chip.toml`` in full
(every mode at every corner) and the project's own checks. Stage times at
eight threads, with other runs on the machine: synthesis 42 s, placement
257 s, scan 39 s, clock trees 92 s, routing 2,845 s, repair 1,677 s, finish
310 s, views 60 s, sign-off about 2,700 s.

What changed since run 025
--------------------------

- The pad ring's supply pins are on VDD, VSS, IOVDD and IOVSS, and IOVDD
  and IOVSS have ports on their bond pads.
- The pad straps leave out TopVia2 cuts over the grid's own arrays.
- Each test clock mux has a mux tap of its own, and tree buffers over eight
  pins are split.
- Port nets are kept from every repair.
- TopMetal1 and TopMetal2 are obstructed outside the trunk's corridors while
  the router works.
- The repair stage repairs func mode, then shift-mode hold, then adds
  diodes on the kept global routes and routes the design in detail once.
- The finish stage adds an own Metal2 to Metal5 fill in the core.

Flow figures
------------

::

    route: global route overflow 0
    route: repaired on the global routes: slow corner setup WNS -0.470 ns, TNS -1.4 ns, hold WNS 0.047 ns, TNS 0.0 ns
    route: 0 violations after detailed route
    route: 25 nets break the antenna rules
    route: 0 signal nets on TopMetal1 or TopMetal2 besides the trunk
    route: extracted: slow corner setup WNS -3.257 ns, TNS -105.2 ns, hold WNS -0.690 ns, TNS -9.0 ns
    eco: repaired, func mode: slow corner setup WNS 0.192 ns, TNS 0.0 ns, hold WNS 0.087 ns, TNS 0.0 ns
    eco: routed, shift mode: slow corner setup WNS -20.487 ns, TNS -24.8 ns, hold WNS -0.399 ns, TNS -2.5 ns
    eco: repaired, shift mode: slow corner setup WNS -20.487 ns, TNS -24.8 ns, hold WNS 0.042 ns, TNS 0.0 ns
    [INFO GRT-0012] Found 223 antenna violations.
    [INFO GRT-0012] Found 0 antenna violations.
    eco: 28 nets break the antenna rules
    eco: extracted: slow corner setup WNS -0.828 ns, TNS -1.2 ns, hold WNS 0.081 ns, TNS 0.0 ns

The verdict
-----------

::

    SIGNOFF FAIL ats_chip (not signed off): 19 passed; failed: grid, routing, drc, lvs, parasitics, record; open: antenna, slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults

``grid``, ``routing``, ``drc``, ``lvs`` and ``parasitics`` failed only on
their rows in ``signoff/pending``, under which nothing failed any more; the
rows were removed after the run. ``record`` failed because
``runs/signoff.csv`` still held run 025's figures, and now stands in
``signoff/pending``. ``lock`` was not applicable in the clone, which sat
outside the project's folder; ``signoff run --only lock`` passed in the
project's own checkout.

=============================== ============ ============
Figure                          Run 025      Run 028
=============================== ============ ============
Open signal nets                5            0
Shorts                          2            0
Router markers (sign-off)       20           0
DRC markers                     183          0
LVS                             fail         pass
Grid                            fail         pass
Antenna nets                    2            28
func setup, slow, core          -0.795 ns    -1.433 ns
func recovery, slow             -0.863 ns    -0.210 ns
Pattern port, slow              -2.96 ns     -2.65 ns
func hold, worst                -0.341 ns    +0.028 ns
shift hold, worst               -1.446 ns    +0.028 ns
shift recovery, slow            -1.60 ns     -0.619 ns
Slew misses, slow               205          147
Capacitance misses, slow        161          82
Fanout misses                   6            0
Clock-pin slew, typical         729 ps       643 ps
Power at the workload           50.7 mW      50.5 mW
IR drop                         0.20%        0.20%
Utilization, final              58.2%        57.4% (sign-off), 58.5% (own check)
=============================== ============ ============

The project's own checks
------------------------

=========================== ===================================================== =======
Check                       Figure                                                Result
=========================== ===================================================== =======
``check-floorplan-final``   utilization 58.5% against 55%; trunk on the top metals MISS
``check-scan-shift``        6,105 scan flops on 4 chains of 1,526 to 1,527        pass
``check-bist-netlist``      pass, and fails on a flipped bit                      pass
``check-reset-x``           no unknown control output after reset                 pass
``check-em``                37.2% worst (Metal1 rail) against 42%                 pass
``check-tm2``               0 markers                                             pass
``check-route-layers``      0.20 um Metal2 pin stubs on 11 wide clock nets        MISS
``check-clocks``            ``clk_core`` skew 1.363 ns, ``clk_link`` 1.592 ns     MISS
``check-retarget``          160 ns worst of 40 picks against 201.7 ns             pass
=========================== ===================================================== =======

The floorplan check also flagged the ``clk_core`` trunk's two nets as signal
wires above Metal5, which the specification allows for the trunk. In run
025 the trunk had lost its top-metal wires, so the rule never met them. The
check now leaves those two nets out; run again on run 028's final database
it misses only on utilization, and its negative case still fails the
misplaced floorplan.

``make signoff`` ended with::

    make: signoff failed: signoff check-floorplan-final check-route-layers check-clocks

Weaknesses
----------

- The repair stage's setup repair can only resize on the extracted
  database: every buffering move failed (RSZ-0075), since the resizer has
  no estimate for the nets of the cells that it adds. The BIST compare
  paths, with nets of 300 to 460 fF driven by ``sg13g2_buf_1`` cells,
  stayed 1.43 ns short.
- The antenna repair on the global routes left no violation, but the
  detailed route then left 28 nets over the ratio, because its wires differ
  from the global routes.
- The route stage's extraction read 2.8 ns worse than its last global-route
  timing (-3.257 against -0.470 ns), from nets that the global router
  detoured.
