Run 070: a routed trial of the current RTL through sign-off and the own checks
==============================================================================

On run 066's resize stage layout the own checks ``check-em`` and
``check-views`` (its ``netlist`` item) had failed, and that layout was
lost before their causes were read. Run 070 makes a layout of the current
RTL quickly, with no timing repair after the clock tree stage, and takes
it through finishing, views, the sign-off command and those own checks, to
see whether either check fails on any layout of this RTL, floorplan and
grid. It is a trial, not a run of record: its timing is not repaired.

Commit e3ed8c8 (the RTL of ab546ae and later), at six threads, beside run
069 on the same machine, in a clone with a build folder of its own:

1. synthesis to the clock tree stage copied from run 069's build folder
   (the same commit and inputs);
2. ``flow/route.tcl`` with ``ROUTE_STAGE=gates/fix5`` and the clock tree
   stage's database as ``ROUTE_INPUT``, so the routing script writes its
   database where the finishing stage reads it and, since the stage is not
   ``route``, skips the repairs on the global routes (2,909 s);
3. ``flow/finish.tcl`` (698 s) and ``flow/views.tcl`` for the three corners
   and the shift, capture and bist modes (164 s);
4. ``signoff run signoff/ats_chip.toml`` (5,464 s);
5. ``make check-em check-views check-ir check-tm2 check-route-layers``,
   each on its own.

Routing
-------

::

    route: global route overflow 0
    route: global route: slow corner setup WNS -6.042 ns, TNS -790.2 ns, hold WNS -2.818 ns, TNS -50.9 ns
    route: 0 violations after detailed route
    route: wrote build/ats_chip/gates/fix5/ats_chip.odb with 0 violations and 25 antenna nets
    route: extracted: slow corner setup WNS -6.742 ns, TNS -818.6 ns, hold WNS -3.344 ns, TNS -79.4 ns

Sign-off
--------

::

    SIGNOFF FAIL ats_chip (not signed off): 24 passed; failed: antenna, slack, clocks, electrical, record; not applicable: lock, frozen, rebuilt, levels, faults

The failures are those of a layout whose timing, slew and antennas were
not repaired after routing: setup -6.554 ns and hold -3.298 ns at the slow
corner, 522 slew and 194 capacitance pins over, 25 antenna nets, 32 clock
pins over 150 ps at typical, and the record's cell area (836,654 um2
against the recorded 867,757 um2). Everything else passed on this layout
of the current RTL: design, size, placement, structure, grid, parasitics,
equivalence, crossings (15 items), corners, macros, exceptions,
constrained, SDC, the bench (17 runs; re-targeting 10 core cycles, one
vector per link cycle), routing, coverage (lines 99.37%, branches
97.61%), power (110.93 mW), IR, gate simulation (24 runs), LVS, mutants
(90% of all and 90% of control; survivors 10, 24 and 25, control 90 and
92), RTL and DRC (5,454 s, with run 069's stages running beside it). The
lock check was not applicable in the clone.

Own checks
----------

=========================== ========================================================== ======
Check                       Figure                                                     Result
=========================== ========================================================== ======
``check-em``                worst 36.2% (VDD Metal1) against 42%; 717,271 rows read,    pass
                            none unmatched; pad junctions at most 3.4%
``check-views``             abstract and netlist: database and GDS have the SHA-256     pass
                            that sign-off read, netlists equal sign-off's, model arcs
                            within 0.054 / 0.035 / 0.026 ns (slow / typical / fast)
``check-ir``                VDD 0.390%, VSS 0.324% of 1.08 V at 1.25 times 39.60 mW     pass
``check-tm2``               0 markers                                                  pass
``check-route-layers``      9 wide clock nets with 1 to 4 pieces under twice minimum    MISS
                            width on Metal2 (0.20 um against 0.40 um)
=========================== ========================================================== ======

``check-route-layers`` misses because this trial skips the repair stage,
whose route widens the narrow pin accesses of the wide clock nets
(``widen_pin_access`` in ``flow/eco_route.tcl``); run 061's layout,
which had that stage, passed it.

What it decided
---------------

``check-em`` and ``check-views`` pass on a layout of the current RTL,
floorplan and grid, so neither the checks nor this RTL, floorplan and grid
make them fail by themselves. Run 066's resize stage layout, on which they
failed, had been through the repair, fix and resize stages, which this
trial skips. It was made in parts on one build folder, with the finishing
stage started before the resize stage was added and run again after it,
and it is gone, so the cause there was not found. The run of record of the
current tree runs both checks again on its own layout.
