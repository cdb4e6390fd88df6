Run 055: signal nets taken off the top metals after a fix stage's route
========================================================================

In run 052 the fourth fix stage's detailed route drew a 2.9 um TopMetal1
segment and two vias on ``net19932`` (``load_slew19933`` to ``A_DIN[54]``
of cache banks 0 and 1) inside the ``clk_core`` trunk's corridor, where
the route leaves TopMetal1 and TopMetal2 open for the trunk, which it
routes in the same session. ``check-route-layers`` and
``check-floorplan-final`` missed on it (runs/052). One earlier attempt, a
route of the net alone with the layers lowered to Metal2 to Metal5,
stopped on the trunk's guides (DRT-0155).

Change
------

``lower_top_metal_nets`` in ``flow/eco_route.tcl`` runs in the repair
stage and in every fix stage after the antenna rounds. It lists the signal
nets, the trunk's two nets aside, with a segment or via pad on TopMetal1 or
TopMetal2. With none it routes nothing, so a stage without such a net
keeps its result. Otherwise it takes their wires off, blocks both layers
over the whole die but round the trunk's own wires and via pads (grown by
4.0 um on TopMetal1 and 5.5 um on TopMetal2, which leaves no signal track
beside them), runs the detailed router with the trunk's layers as before,
takes the obstructions off and lists the nets again; any still there are
printed as a warning. The cut of the die into boxes round holes is now
``die_outside`` in ``flow/trunk.tcl``, shared with ``block_top_metals``,
whose obstructions are the same as before.

Trial
-----

On a copy of run 052's build continued by the fifth fix stage (runs/053),
``flow/eco_route.tcl`` with ``ECO_STAGE=fix5`` ran again from the fifth
stage's guided database, at four threads::

    eco: 0 violations after detailed route
    eco: antenna round 1 leaves 0 violations and 0 antenna nets
    eco: 1 signal nets on the top metals routed again: net19932
    eco: 41 obstructions keep the top metals to the trunk's own metal
    eco: 0 violations after the top-metal nets' route, 0 signal nets left on the top metals
    eco: extracted: slow corner setup WNS 0.186 ns, TNS 0.0 ns, hold WNS 0.138 ns, TNS 0.0 ns
    eco: extracted: fast corner setup WNS 2.849 ns, TNS 0.0 ns, hold WNS 0.043 ns, TNS 0.0 ns

The router's first pass over the layout with the net unrouted read 127
violations (shorts and rechecks on Metal4, Metal5 and TopMetal1 round the
new route), 0 after the fourth pass; the step took 9.5 minutes (3.9 for
pin access). The extraction reads as run 053's at eight threads, but for
1 ps of fast-corner setup.

``scripts/check_routing_layers.tcl`` on the two fifth-stage databases::

    run 053's:  check: MISS  1 nets with wires, vias or pins above their layers
                check:   net19932: segment on TopMetal1 at (1116.84, 1328.88)
    this one:   check: pass  0 nets with wires, vias or pins above their layers
                check: PASS

``flow/finish.tcl`` then made the final database and GDS of that layout,
and ``signoff run signoff/ats_chip.toml --only routing,antenna,drc -j 4``
judged them::

    PASS  antenna      1 of 1 items passed, 35 s
    PASS  routing      4 of 4 items passed, 330 s
    PASS  drc          3 of 3 items passed, 2363 s
    SIGNOFF PARTIAL ats_chip (not signed off): 3 passed

Not run on this layout: the other sign-off checks (LVS, slack, clocks and
electrical among them) and the other own checks. Run 054, the run of record started before this change, does
not have it, so its final layout keeps the TopMetal1 piece of run 052;
``signal_layers_final`` stays in ``signoff/pending`` until a run of record
has the step.
