Clock trees, routing and finishing
----------------------------------

The back end takes the placed database through six more stages, each a
script in ``flow/`` with its rules in ``flow/backend.mk``. Each stage writes
its database and log under ``build/ats_chip/`` like the stages before it.

=========== ===================== ==================================== ==================================================
Target      Runs                  Reads                                Result
=========== ===================== ==================================== ==================================================
``scan``    ``flow/scan.tcl``     ``place/ats_chip.odb``               ``scan/ats_chip.odb``, netlist and ``chains.txt``
``cts``     ``flow/cts.tcl``      ``scan/ats_chip.odb``                ``cts/ats_chip.odb``: trunk, trees, timing repair
``route``   ``flow/route.tcl``    ``cts/ats_chip.odb``                 ``route/ats_chip.odb``, DEF, SPEF, DRC and antenna reports
``eco``     ``flow/eco.tcl``      ``route/ats_chip.odb``               ``eco/ats_chip.odb`` and SPEF after timing and antenna repairs (with ``flow/eco_route.tcl``)
``finish``  ``flow/finish.tcl``   ``eco/ats_chip.odb``                 ``final/ats_chip.odb``, DEF and netlist with filler cells
``gds``     ``flow/finish.tcl``   ``eco/ats_chip.odb``                 ``final/ats_chip.gds`` with seal ring and metal fill
``views``   ``flow/views.tcl``    ``final/ats_chip.odb``               ``views/``: Liberty at three corners, LEF, SDC, netlist, SPEF, GDS
=========== ===================== ==================================== ==================================================

``finish`` and ``gds`` are made by one run of ``flow/finish.tcl``. Every
stage from here on loads the slow and the fast corner together, so that
hold is repaired at both while setup is kept at the slow corner.

Scan chains
~~~~~~~~~~~

The floorplan stage has already swapped every flop for
``sg13g2_sdfrbpq_1`` and left its SCD and SCE pins open. The scan stage
stitches those flops into four chains on the placed database, so that the
chains follow the placement. It stops if any scan pin is already connected
when it starts.

===== ================ ====================================================
Chain Scan in          Scan out
===== ================ ====================================================
0     ``fill_data[0]`` ``pat_data[0]``, from ``gen_scan_select[0]``
1     ``fill_data[1]`` ``pat_data[1]``, from ``gen_scan_select[1]``
2     ``fill_data[2]`` ``pat_data[2]``, from ``gen_scan_select[2]``
3     ``fill_data[3]`` ``pat_data[3]``, from ``gen_scan_select[3]``
===== ================ ====================================================

Each chain starts on the core-side net of its ``fill_data`` pad. Its last
flop drives the A1 inputs of the two scan output selects of its bit in
``u_core.u_pat_tx`` (``u_low`` and ``u_high``), which the RTL ties low. The
selects are kit cells in the RTL so that synthesis keeps them. SCE of every
scan flop is on ``core_scan_en``, the core-side net of the ``scan_en`` pad.

Full scan is required, and the chain lengths may differ by at most one
flop. A flop's domain is the clock tree it sits on, found by tracing its
clock pin back through clock gates and buffers to a test clock mux or to
the ``clk_core`` pad. Each domain's flops are cut into four bands from
south to north, and chain ``i`` takes band ``i`` of every domain, in the
order link tree (``u_core.clk_link_root``), ``clk_core``, SPI tree
(``u_core.spi_clk_root``). The remainders of the domains go round the
chains in turn. Within a band the flops run from west to east over 30 um
columns, up one column and down the next. A band is further cut into rows
at the top and bottom edge of every SRAM, and the rows are taken from south
to north, each from west to east. Without the rows, every column of the
west half stepped over a cache bank, whose Metal1 to Metal4 blockage sent
each such scan net round through a corridor, and global routing overflowed
by 22 at the SRAM corners of the middle corridor (run 021). Every chain
therefore changes
domain exactly twice, and both changes cross ``clk_core``. This matters
because the timer checks the SCD pins in functional mode too, and the
functional constraints bound the paths between ``clk_core`` and each of
the other two clocks, but not those between the link and SPI clocks.

Where a chain passes from one tree to the next, a lockup latch
``scan_lockup_<chain>_<n>`` (``sg13g2_dllrq_1``) is placed beside the
launching flop. GATE_N is on the launching flop's clock net and RESET_B on
a tie-high cell of its own (``scan_lockup_<chain>_<n>_tie``). The latch is
open while that clock is low, so the next flop sees the new bit half a
shift period after the launching edge, whatever the skew between the two
trees. The shift constraints need no addition for the latches or the scan
ports, because they already set input and output delays on every port and
time the latches on ``clk_core``.

Each synchronizer's first stage (``stage1`` of ``ats_sync`` and
``ats_reset_sync``) is stitched directly ahead of its second stage and is
moved with it as one unit when the bands are cut. Its output then reaches
only the second stage, and no chain ends on a first stage, which the
sign-off crossing check would fail.

The functional constraints hold ``scan_en`` at 0, and the resizer leaves
a constant net alone. The stage lifts that case while ``repair_design``
buffers the scan enable and the scan wires, and then legalizes only the
new and resized cells, with every other cell locked. It then traces every
chain again from its scan input, through buffers, to the two selects of
its bit, and fails if any rule above is broken. ``chains.txt`` lists every
element with its chain, position, instance, domain, place and kind
(``flop`` or ``lockup``). ``make scan-negative`` runs the stage on a plan
that moves a first stage to the end of chain 0 and one flop from chain 1
to chain 2 (``tests/cases/scan_split_synchronizer.tcl``), and passes only
if the stage fails.

The run on the placement of commit 6a35cea gave these chains (run 021):

===== ===== ======= ========= =========================================================
Chain Flops Lockups Scan wire Last flop
===== ===== ======= ========= =========================================================
0     1,527 2       46.4 mm   ``u_core.spi_req_wdata[0]``
1     1,526 2       42.9 mm   ``u_core.u_spi.shift_reg[50]``
2     1,526 2       50.0 mm   ``u_core.u_spi.shift_reg[57]``
3     1,526 2       60.4 mm   ``u_core.spi_req_wdata[57]``
===== ===== ======= ========= =========================================================

Scan wire is the distance from each driver to its scan load, 199 mm in
all. The half-perimeter length of every signal net rose from 2,366 mm to
2,635 mm (11%), most of it in the 1,113 buffers of the scan enable tree.
``repair_design`` added 1,459 buffers in all, and the others serve
functional outputs whose fanout of 8 the SCD load had exceeded. The
placed ``clk_core`` setup slack went from 0.494 ns to 0.455 ns, with
estimated wires and ideal clocks.

Note that the later stages of the flow time the functional mode only. They
repair hold on the SCD pins inside each tree, where the functional clocks
have the same skew as the shift clock, but shift mode itself is first
timed at sign-off. The scan enable is not timed as a switching signal in
any mode, because every mode holds it constant.

Clock trunk
~~~~~~~~~~~

``clk_core`` enters at the middle of the south side and has no test clock
mux, because it is itself the shift clock. The clock stage builds its trunk
from its own buffers, which it places and fixes before the tree builder
runs:

================================= ============== ==============================================
Instance                          Cell           Placed
================================= ============== ==============================================
``clock_trunk_root``              sg13g2_buf_16  at the core's south edge, under the trunk
``clock_trunk_middle``            sg13g2_buf_16  where the trunk turns, near the core's middle
``clock_tap_0`` .. ``_3``         sg13g2_buf_8   at four points spread evenly across the core
``clock_gate_tap_0`` .. ``_3``    sg13g2_buf_8   20 um east of each register tap
``clock_mux_tap_0``, ``_1``       sg13g2_buf_8   beside the link and SPI test clock muxes
================================= ============== ==============================================

The root buffer takes the pad net. Its output net ``clock_trunk_north`` runs
north on TopMetal1 to the middle buffer, and the middle buffer's net
``clock_trunk_east_west`` runs east and west on TopMetal2 to the taps, at
most eight of them because of the kit's fanout limit.
The script finds the trunk's x from the ``clk_core`` pad and its y from the
core's middle, each moved into the nearest gap between the power straps of
its layer, with four times the layer's spacing to either strap. Each tap
sits in a gap of the TopMetal1 straps too, so that its via stack can rise to
TopMetal2. Every register clock pin of the pad net moves to the nearest
register tap, and every clock gate and lockup latch to the nearest gate
tap. A tap that finds no load is removed. The tree builder then builds
a tree below each tap with ``-clk_nets``, so that it leaves the trunk alone.

Each test clock mux takes ``clk_core`` from a mux tap of its own, whose
output net the tree builder leaves alone. In scan shift the link and SPI
trees hang on ``clk_core`` behind their muxes, and a mux fed from a gate
tap's buffered tree put the link registers 1.28 ns behind the trunk's
registers at the slow corner, which broke shift hold on every path from
the core into the link synchronizers. A mux whose registers spread wider
than those of any register tap (the link mux) has its tap on the north run,
one level ahead of the taps. A mux with a smaller tree (the SPI mux) has its
tap on the output of the nearest gate tap, a level behind them. With
estimated wires this took the link registers' mean arrival to 0.37 ns
behind the trunk's and the SPI registers' to 0.31 ns ahead, and shift hold
from -1.104 ns to -0.247 ns at the slow corner. After writing its database
the stage times shift mode in one session a corner and prints these
arrivals.

The gate taps are there because the tree builder does not balance a gated
branch against the registers beside it when the nets are named. A clock
gate on a shallow tree of its own is clocked earlier, which takes up part
of the depth of the tree below it (see run 100).

The trunk is at twice the minimum width of its layers (3.28 um on
TopMetal1, 4.0 um on TopMetal2). Both are under 5 um, so TM2.bR does not
bind the TopMetal2 run. The routing stage guides the two trunk nets onto
their top metals with a via stack over each buffer pin, and the detailed
router draws them under the ``clock_double`` rule.

Trees
~~~~~

The tree builder builds a tree below each tap, below the link and SPI test
clock muxes, and below every clock gate of those trees. A buffer drives at
most eight sinks (``-sink_clustering_size 8``), because the kit's Liberty
limits every pin to a fanout of 8, clock pins included. With
``-distance_between_buffers 200`` the builder places a buffer only every
200 um and at the leaves, so the root of a tree smaller than that drove all
of its leaf buffers (32 under the SPI mux). The stage therefore splits every
tree buffer over eight pins into groups of at most eight by place, each
behind a new ``clock_split_N`` buffer. The SRAM clock pins
are taken off their gated nets while the trees are built and joined again
afterwards, so each macro hangs on its own clock gate, which is a sink of
the register tree. The trees are built without a non-default rule, because
repair after the tree can stop on one (ODB-0445), and the rule is set in the
routing stage instead.

The constraints are then read again with ``::clock_tree_built`` set, which
propagates every clock and times the port budgets from the mean clock
arrival at the port registers. Setup is repaired first, then hold with a
margin of 0.03 ns at both corners. The SRAM address and data inputs need
0.85 to 1.05 ns of hold at the slow corner, so most of the hold buffers sit
in front of them.

Note that the pattern port (``pat_data`` and ``pat_valid``) is left out of
repair in these sessions. With two corners loaded, the forwarded clock
``pat_clk`` takes its latency from both, and ``repair_timing`` crashes on the
output muxes whose data is a clock. The port must be timed with one corner
loaded, as sign-off does, and its balance between ``pat_clk`` and the data is
still open.

Wide clock nets
~~~~~~~~~~~~~~~

The routing stage creates the rule ``clock_double`` at twice the minimum
width and spacing of every routing layer and assigns it to these nets:

- the net from each clock pad into the core (``clk_core``, ``clk_link``,
  ``spi_sclk``),
- the two nets of the ``clk_core`` trunk,
- the output net of the link and SPI test clock muxes and the nets one
  buffer level below them,
- the output nets of the mux taps.

Every repair in the flow leaves the nets between the ports and their pads
alone (``protect_port_nets`` in ``flow/checks.tcl``). Hold repair at the
clock tree stage once put buffers on them, and the global router then had
to route those nets through the pad ring (an overflow of 701).

Routing
~~~~~~~

Global routing uses Metal2 to Metal5 for signals and clocks, with the layer
adjustments of ``flow/config.tcl``, and stops on any overflow. Timing is
then repaired on the global routes, before any wire is drawn:
``repair_design`` buffers the nets that the routes made long, and
``repair_timing`` repairs setup and then hold with a margin of 0.03 ns, each
followed by legalization and an incremental global route. On the first
routable placement with scan chains this took the slow-corner setup slack
from -9.86 ns to -0.31 ns (run 022), because a few long nets driven by
small gates had passed placement with their estimated length.

The stage then adds ``sg13g2_antennanp`` diodes where the global routes
break the antenna rules and legalizes them. Detailed routing runs on Metal1
to TopMetal2, and only the trunk's guides reach above Metal5. After it, the
stage counts the router's violations and the antenna nets on the routed
wires, checks that no net besides the trunk and the supply has a wire on
TopMetal1 or TopMetal2, extracts parasitics with the kit's OpenRCX rules and
reports both corners. It fails on overflow and on a signal wire on the top
metals. Router violations and antenna nets go on to the repair stage.

The number of congestion passes is ``groute_iterations`` from
``flow/config.tcl``. For a trial on a placement that still overflows,
``ALLOW_OVERFLOW=1`` lets the stage go on past global routing, and
``GROUTE_ITERATIONS`` and ``DROUTE_ITERATIONS`` cut the global and detailed
passes. A stage that fails, a trial included, writes
``route/ats_chip_unfinished.odb`` and never ``route/ats_chip.odb``.

During detailed routing, TopMetal1 and TopMetal2 carry obstructions over
the whole die but the trunk's two corridors (``block_top_metals`` in
``flow/trunk.tcl``), which are taken off again afterwards. Without them the
router took the wide SPI clock pad net ``core_spi_sclk`` up to TopMetal1 for
212 um where Metal4 had no room for its double spacing.

The global router takes the rule off a clock net when it cannot otherwise
ease congestion (GRT-0273). The stage gives the rule back to every such net
before detailed routing and prints how many there were.

Repairs on the routed database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The repair stage (``make eco``) fixes what is left after routing, as
scripts on the routed database, in three OpenROAD sessions:

1. ``flow/eco.tcl`` in func mode extracts the routed wires, times both
   corners and repairs slew and capacitance with a 20% margin, setup with a
   0.5 ns margin and hold with 0.03 ns. The setup margin covers the routes
   of the changed nets and sign-off's own extraction, which read 0.43 ns
   worse than the flow's in run 025.
2. ``flow/eco.tcl`` in shift mode (``ECO_MODE=shift``) reads the result with
   ``constraints/shift.sdc`` and the first session's parasitics and repairs
   hold alone. In shift mode the link and SPI trees hang on ``clk_core``
   behind their test clock muxes, so the scan paths and the paths that
   cross between the domains in func mode are timed on one clock there.

Each session works inside an incremental global route. After legalization
it takes the wires off every net of a new, resized, moved or reconnected
cell, and the global router routes those nets again, while every other net
keeps the global route of the routing stage. The shift session then takes
every signal wire off and writes ``eco/ats_chip_guided.odb``. The detailed
router in a new session draws every net with a guide again, and wires read
back into the off-grid SRAM and pad pins broke it (DRT-1010), so no wire is
kept.

3. ``flow/eco_route.tcl`` reads that database in a session of its own, adds
   antenna diodes with ``repair_antennas`` on the kept global routes, gives
   the trunk its top-metal guides again and routes the whole design in
   detail. It writes ``eco/ats_chip.odb`` before extraction and the SPEF
   after it, and reports the router's violations, the antenna nets and both
   corners. Should ``repair_antennas`` stop the process, the stage routes
   once more without it (``ECO_ANTENNA=0``) and its log says so.

The global routes are kept because a trial that routed the whole repaired
design again from a clean global route detoured other nets than the first
route did, and a 240 um net on a repaired path came back 2 mm long, 3.5 ns
late. ``repair_antennas`` runs in a session of its own on a database
without wires: it stopped the process (signal 6 in the global router) after
an incremental route in the same session, and a round on a database read
back after detailed routing lost the trunk's TopMetal wires and left the
wide link and SPI clock nets open (run 025). Antenna nets that the stage
leaves are reported and stay open.

Two workarounds hold the repairs together. ``repair_timing -hold`` stopped
the process (signal 11 in ``RepairHold::repairEndHold``) on the routed
database wherever it worked on a net that a pad drives, so the func session
puts a ``sg13g2_buf_2`` on each input pad's core net beside the pad, and
the nets on pad pins are kept out of hold repair. The incremental global
route gives the resizer estimates for the nets that it changes.

Finishing and GDS
~~~~~~~~~~~~~~~~~

The finish stage fills every empty site with ``sg13g2_fill_1`` to
``sg13g2_fill_8``. Decap cells are not used, because they break the kit's
M1.b next to routed wires. It writes the final database, DEF and netlist,
and then builds the GDS in four KLayout steps:

1. The DEF is streamed with the kit's layer map (``sg13g2.map``), and every
   kit cell is read from the kit's GDS (standard cells, pads and the two
   SRAMs). The SRAM's empty bit-cell helper cells are the only cells
   allowed to stay empty.
2. The kit's ``sealring.py`` adds the seal ring around the whole die, in the
   design's top cell.
3. The stage's own Activ and GatPoly fill covers the area inside the seal
   ring where no instance stands, which is the band between the pad ring
   and the core and the band outside the pads. Each tile (5.5 x 6.2 um)
   holds a 5 um Activ square crossed by two 1.4 um GatPoly bars with
   0.18 um end caps, which keeps to the kit's filler widths and spacings.
   The kit's own Activ and GatPoly step does not finish in reasonable time
   on a die of this size. The same step marks the sensor's keep-out on
   NoMetFiller, Activ:nofill and GatPoly:nofill, so that no fill of any
   layer enters it.
4. The kit's ``filler.py`` fills Metal1 to TopMetal2.
5. ``flow/metal_fill.py`` fills Metal2 to Metal5 again in the core, outside
   the SRAMs. It takes the area at least 0.42 um from wires and from the
   kit's fill, keeps out of the no-fill marks, and cuts it into squares of
   4.58 um on a 5 um grid, dropping any piece under 1 um wide. The kit's
   fixed squares fit few of the gaps between routed wires and covered under
   3% of the logic area, so 800 um windows of the core stayed under the
   kit's 25% coverage (M2Fil.h to M5Fil.h), and Metal2 under its global 35%
   (M2.j). With this step the kit's density deck passed on the layout of
   run 025, with the worst window at 35.8% on Metal2.

Only a hard blockage that also blocks routing is marked as keep-out for
fill, which is the sensor's. The placement blockage between cache banks 3
and 0 is 784 um long, and a GatPoly:nofill mark along it broke the kit's
limit of 400 um (GFil.i).

Without the own fill the chip reaches 30.5% Activ and 12.3% GatPoly
density, against the kit's minimums of 35% and 15%, because filler cells
carry no Activ. The kit has no bond pad view in the pad library, so no bond
pads are placed, and the fill in the band outside the pads must be cleared
where bond pads are added.

Hand-off views
~~~~~~~~~~~~~~

``make views`` writes the views that an integrator takes: a timing model of
the chip at each corner (``ats_chip_slow.lib``, ``_typ`` and ``_fast``, each
in an OpenROAD session of its own so that the corners do not mix), the
abstract LEF, the SDC as read, and copies of the final netlist, the SPEF of
the repair stage and the GDS.
