Run 045: pin access of the wide clock nets
==========================================

Run 036's ``check-route-layers`` left six clock nets with 0.20 um pieces
at the clock pads and the test clock muxes, and the mixed build of run 043
five (``core_clk_core``, ``core_clk_link``, ``core_spi_sclk``,
``clock_mux_tap_1_out``, ``clknet_0_u_core.spi_clk_root``). This trial
reads why each piece stayed narrow and changes the widening step of the
repair and fix stages (``widen_pin_access`` in ``flow/eco_route.tcl``) and
their detailed routes (``block_pad_pin_metal2`` in ``flow/trunk.tcl``).
It is a trial on run 043's development build, not a run of record: the
run of record (run 044) ran on the commit before these changes.

What blocked each piece
-----------------------

A copy of the widening step that names, for each piece, the first shape
that stops it, on run 043's third fix stage (committed flow of run 043,
built from run 036's repair database)::

    blocked core_clk_core Metal2 at (1252.78 319.63) by u_pad_clk_core  (1213.00 140.00 1293.00 320.00)
    blocked core_clk_link Metal3 at (1169.80 319.65) by u_pad_clk_link  (1130.00 140.00 1210.00 320.00)
    blocked core_clk_link Metal2 at (1292.44 1423.18) by clock_mux_tap_1_out Metal2 (1293.02 1423.28 1293.70 1423.48)
    blocked clock_mux_tap_1_out Metal2 at (1292.92 1423.18) by core_clk_link Metal2 (1292.54 1423.28 1292.74 1423.52)
    blocked clknet_0_u_core.spi_clk_root Metal2 at (1707.64 1612.18) by VSS  (1702.16 1613.43 1708.16 1614.69)
    blocked clknet_0_u_core.spi_clk_root Metal2 at (1820.92 1689.80) by u_core.site_fails\[56\]_sg13g2_a22oi_1_B2_Y Metal2 (1821.50 1691.20 1821.70 1691.49)

- At the pads the whole outline of the pad stood as metal on every layer.
  The input pad's view has its core pin 0.29 um wide on Metal2 inside a
  Metal2 obstruction that reaches the pad's edge, and 0.5 um wide on
  Metal3, whose obstruction ends 2 um short of the edge. The kit's layout
  of the pad has 0.5 um of Metal2 at the pin and no other Metal2 within
  5 um (read with KLayout from the kit's GDS).
- At the ``clk_link`` test clock mux two wide nets reach neighbouring
  pins 0.48 um apart; each wide piece reached 0.2 um past the narrow
  piece's end into the other's spacing.
- The ``VSS`` shape was a via array of the grid, counted by its outline
  on every layer.
- Signal wires beside the pieces were held to 0.24 um, the spacing for a
  facing length over 1 um, where they faced the piece over 0.2 um, which
  needs 0.21 um (the LEF's spacing table).

Trials
------

Each trial ran the widening step alone on the third fix stage's database
(``openroad`` with the step's procedures, 4 threads), then
``check-route-layers`` on the result, except the last, which ran the whole
routing part of the third fix stage again (``ECO_STAGE=fix3 openroad
flow/eco_route.tcl`` on its ``_guided.odb``, 4 threads), the finish stage,
and sign-off's ``routing``, ``antenna`` and ``drc`` checks on its own
output folders.

========================================================= ============= ==================== ======================
Widening step                                             Narrow left   check-route-layers   Sign-off
========================================================= ============= ==================== ======================
As committed at run 043                                   18 of 40      5 nets miss          routing pass (run 043)
Pads by view, own obstructions not held; tested in turn   15 of 40      3 nets miss          not run
Wide piece also to either side of the narrow one          15 of 40      3 nets miss          not run
Ends flush with the narrow piece                          8 of 40       2 nets miss          not run
Grid vias by layer; spacing by facing length              4 of 40       pass                 routing: 5 shorts
Pads' obstructions held; pad pins reached on Metal3       4 of 40       pass                 routing, antenna,
(committed)                                                                                  drc pass
========================================================= ============= ==================== ======================

The second to fifth rows held a pad's obstructions only against other nets, on the
kit's layout above; sign-off's routing check reads the view and found five
Metal2 shorts into ``u_pad_clk_core`` and ``u_pad_spi_sclk``, so the pads'
obstructions count again and the router is kept off their Metal2 pins
instead. In the committed trial the router reached all three clock pads on
Metal3 with no violation (``eco: 0 violations after detailed route``), one
antenna round left no antenna net, and the stage's extraction gave the same
slacks as before (slow setup +0.259 ns, hold +0.093 ns; fast hold
+0.043 ns). The four pieces left narrow are on ``clock_mux_tap_0_out``,
which the flow routes wide but which lies below the top two tree levels
that the check judges. Sign-off on that trial's finish stage::

    PASS  antenna      1 of 1 items passed, 49 s
    PASS  routing      4 of 4 items passed, 175 s
    PASS  drc          3 of 3 items passed, 2467 s

Weaknesses
----------

- A trial on one database: the run of record after these changes will
  show whether the pads are reached on Metal3 and the pieces widened on
  its own layout.
- The flow's spacing test is its own reading of the LEF; sign-off's
  routing and DRC checks judge the result.
