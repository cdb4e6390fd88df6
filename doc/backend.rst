Clock trees, routing and finishing
----------------------------------

The back end takes the placed database through fourteen more stages, each a
script in ``flow/`` with its rules in ``flow/backend.mk``. Each stage writes
its database and log under ``build/ats_chip/`` like the stages before it.

=========== ========================= ==================================== ==================================================
Target      Runs                      Reads                                Result
=========== ========================= ==================================== ==================================================
``scan``    ``flow/scan.tcl``         ``place/ats_chip.odb``               ``scan/ats_chip.odb``, netlist and ``chains.txt``
``cts``     ``flow/cts.tcl``          ``scan/ats_chip.odb``                ``cts/ats_chip.odb``: trunk, trees, timing repair
``route``   ``flow/route.tcl``        ``cts/ats_chip.odb``                 ``route/ats_chip.odb``, DEF, SPEF, DRC and antenna reports
``eco``     ``flow/eco.tcl``          ``route/ats_chip.odb``               ``eco/ats_chip.odb`` and SPEF after timing and antenna repairs (with ``flow/eco_route.tcl``)
``fix1``    ``flow/eco.tcl``          ``eco/ats_chip.odb``                 ``fix1/ats_chip.odb`` and SPEF after the last repairs, with only the touched nets routed again
``fix2``    ``flow/eco.tcl``          ``fix1/ats_chip.odb``                ``fix2/ats_chip.odb`` and SPEF, the same again
``fix3``    ``flow/eco.tcl``          ``fix2/ats_chip.odb``                ``fix3/ats_chip.odb`` and SPEF, the same again
``fix4``    ``flow/eco.tcl``          ``fix3/ats_chip.odb``                ``fix4/ats_chip.odb`` and SPEF, the same again
``fix5``    ``flow/eco.tcl``          ``fix4/ats_chip.odb``                ``fix5/ats_chip.odb`` and SPEF, the same again with the clock tree kept as it is
``resize``  ``flow/resize.tcl``       ``fix5/ats_chip.odb``                ``resize/fix5/ats_chip.odb`` and SPEF, the fifth stage's sessions again with setup repaired by sizing only
``gates``   ``flow/gate_buffers.tcl`` ``resize/fix5/ats_chip.odb``         ``gates/fix5/ats_chip.odb`` and SPEF, heavily loaded clock gates buffered, then the resize stage's repairs again
``diodes``  ``flow/diodes.tcl``       ``gates/fix5/ats_chip.odb``          ``diodes/fix5/ats_chip.odb`` and SPEF, the resize stage's repairs again, then an antenna diode beside each SRAM input
``settle``  ``flow/diodes.tcl``       ``diodes/fix5/ats_chip.odb``         ``settle/fix5/ats_chip.odb`` and SPEF, the same repairs on the diodes stage's routes, each diode kept on its pin's net
``finish``  ``flow/finish.tcl``       ``settle/fix5/ats_chip.odb``         ``final/ats_chip.odb``, DEF and netlist with filler cells
``gds``     ``flow/finish.tcl``       ``settle/fix5/ats_chip.odb``         ``final/ats_chip.gds`` with seal ring and metal fill
``views``   ``flow/views.tcl``        ``final/ats_chip.odb``               ``views/``: Liberty and SPEF at three corners, LEF, SDC, netlists, GDS
=========== ========================= ==================================== ==================================================

``finish`` and ``gds`` are made by one run of ``flow/finish.tcl``. Every
stage from here on loads the slow and the fast corner together, so that
hold is repaired at both while setup is kept at the slow corner.

Stage archives
~~~~~~~~~~~~~~

The repository holds no stage database: ``make signoff`` builds every
stage from an empty build folder. On a build machine,
``scripts/stage_archive.sh save STAGE THREADS`` keeps the database of one
repair stage (``eco``, ``fix1`` to ``fix5``, ``resize`` or ``gates``) in
``build/stages/`` (or ``STAGE_STORE``), outside the repository,
compressed, with a manifest that gives its SHA-256, the commit and thread
count that made it, and the SHA-256 of every input of the stages up to it
(the RTL, ``design.json``, the constraints and the flow scripts).
``scripts/stage_archive.sh restore STAGE`` puts the database back into the
build folder only if every one of those inputs is unchanged, and writes the
stage's SPEF again from it with ``flow/extract.tcl``; ``make ...
RESUME=STAGE`` then takes that stage's database as it is and builds the
stages after it, for work on the later stages. A run of record is not
made that way.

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

Note that the later stages of the flow repair hold on the SCD pins inside
each tree in the functional mode, where the functional clocks have the same
skew as the shift clock, and shift mode itself is first repaired on the
routed database. The scan enable is not timed as a switching signal in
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
limits every pin to a fanout of 8, clock pins included. The builder takes
the clock gates and the pattern output muxes for macro sinks, which it
otherwise clusters four to a buffer over up to 1.6 mm. They are clustered
eight to a buffer within 100 um (``-macro_clustering_size 8
-macro_clustering_max_diameter 100``), because such long leaf wires were
routed round the SRAMs and made the gated link registers 1 ns late.
``-obstruction_aware`` keeps the builder's buffers off the macros. With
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

Balancing
~~~~~~~~~

Each named net is balanced by the builder on its own. Registers behind a
clock gate therefore arrive later than those on a register tap, by the
gate and the tree below it, and the four taps' trees differ among
themselves. The stage balances every tree after it is built, with the
constraints read again and estimated wires. It times the tree at the slow
corner and takes its latest register or SRAM clock pin as the tree's target.
Delay cells then go in ahead of every tree cell whose whole subtree is
early, at the highest such cell, so that few cells serve many sinks. Sinks
that hang on a tree buffer beside the next level of its tree get a
``sg13g2_buf_4`` for each group of at most eight sinks within 60 um, placed
amid the group. One buffer for all the early sinks of a net, placed at the
first of them, drove sinks up to 500 um apart in run 030 and left 126 clock
pins over sign-off's 150 ps slew at typical. The trunk and its taps are never delayed, so
that the trunk nets keep only their own buffers.

================================== ==================================
Delay cell                         Delay assumed at the slow corner
================================== ==================================
``sg13g2_dlygate4sd3_1``           0.66 ns
``sg13g2_dlygate4sd1_1``           0.30 ns
``sg13g2_buf_2``                   0.15 ns
``sg13g2_buf_4`` (ahead of sinks)  0.15 ns
================================== ==================================

Four passes each time the cells of the pass before and fill the room that
is left, because a delay cell's real delay depends on its load. Only the
last pass may overshoot, by a quarter of the smallest step, since no pass
takes a cell out again and a late branch adds to the skew. The delay cells
are named ``clock_delay_N``. The link and SPI trees are balanced in the
same way below their test clock muxes.

After balancing, every register and SRAM clock pin whose slew at the slow
corner is over 0.18 ns (about 110 ps at typical) has its driver swapped for
the next larger buffer, or gets a ``sg13g2_buf_8`` of its own where the
driver is a delay cell or already the largest buffer. Two rounds are run.

The low half of the pattern port is loaded through ``u_low_clock``, an
``sg13g2_xnor2_1`` that inverts the link clock in functional mode. The tree
builder does not take that gate for a tree cell, so its net gets three
``sg13g2_buf_8`` of its own, each amid at most six of its 17 flops. The net
stays out of the balance, because its flops load half a link period before
the select shows them. Handed to the tree builder, the net was balanced as a
sink 10 ns late and the whole link tree was delayed towards it (run 030).

Each mux tap is then delayed so that in scan shift the registers below its
mux see ``clk_core`` about when the trunk's latest registers do. The stage
estimates that arrival in the functional session, as the arrival at the
mux's shift input plus the depth of the tree below the mux, and prints it.
The shift sessions at the end of the stage print the arrivals that shift
timing gives.

The cell that drives the selects of the pattern output muxes is found from
the pattern pads back, through each pad's core-side input and its mux. If
the selects hang on the link tree itself, they stay leaves of it. If a cell
of its own drives them (``u_select_gate``), it is placed at the middle of
the muxes, and its output net gets a tree of its own there, one leaf of the
link tree. The muxes themselves are moved by the placement stage, after
global placement, to the core's east edge level with their own pads, so
that each pad's core-side net stays short and its input edge sharp. Fixed
there before global placement, they drew the pattern FIFO's read side and
the half registers east, and the global route of the placement grew from
4,358 mm to 4,668 mm with one overflow (run 029). The four southern muxes
stand just north of the keep-out.

The pads' rising edge into 10 pF is slower than their falling edge, so with
equal paths the pins change late in the window on the setup side. A
``sg13g2_dlygate4sd2_1`` ahead of the select of the ``pat_clk`` mux delays
the forwarded clock's edges and centres them in the data window. On the
placement of run 031, at the slow corner with one corner loaded, the window
had 0.005 ns to spare on the setup side and 0.847 ns on the hold side
without it, and 0.316 ns and 0.529 ns with it (runs/031).

Run on the scan placement of run 028, the stage gave the figures below.
Skew, insertion and slew were read by ``scripts/check_clocks.tcl`` with
estimated wires in functional mode, and the rest comes from the stage's
log. Scan shift gave the same ``clk_core`` and ``clk_link`` skew at the
slow corner.

========================================== ==================== ====================
Figure (slow corner unless named)          Run 028 trees        Balanced trees
========================================== ==================== ====================
``clk_core`` skew                          1.085 ns             0.300 ns
``clk_core`` insertion, earliest to latest 1.505 to 2.589       2.357 to 2.657
``clk_core`` skew at typical               0.694 ns             0.199 ns
``clk_link`` skew                          0.479 ns             0.291 ns
``clk_link`` insertion, latest             2.757 ns             2.780 ns
Worst sink slew at typical                 0.359 ns             0.185 ns
Delay cells                                none                 418
Hold buffers                               864                  674
Clock tree cells, area                     1,618, 73,175 um2    2,030, 77,137 um2
Setup WNS after repair                     +0.254 ns            -0.024 ns
Hold WNS after repair, slow and fast       +0.035, +0.004       +0.030, +0.030
========================================== ==================== ====================

The worst sink slew at typical is still above sign-off's 150 ps, at the
leaves of a rule slot's gated tree (``clk_core``) and of the link register
tree, and setup repair left -0.024 ns at the slow corner on that run. Two
runs of the tree builder on the same placement gave different trees, with
a placed setup WNS of -5.60 ns in one and -7.24 ns in the other, so a figure
above can move by some tens of ps between runs.

Note that these figures rest on estimated wires. In run 028 the routed
skew was 0.28 ns above the estimate for ``clk_core`` and 1.1 ns above it for
``clk_link``, where a long leaf wire was routed round the SRAMs, so the
routed figures must be measured again before they are taken as met.

Repair
~~~~~~

The constraints are read again with ``::clock_tree_built`` set before
balancing, which propagates every clock and times the port budgets from
the mean clock arrival at the port registers. Setup is repaired first, then hold with a
margin of 0.03 ns at both corners. The SRAM address and data inputs need
0.85 to 1.05 ns of hold at the slow corner, so most of the hold buffers sit
in front of them.

The stage then reads its database in a session of its own with
``constraints/capture.sdc`` and repairs hold alone, with the same margin,
and writes the database again. In capture the link and SPI trees hang on
``clk_core`` behind their test clock muxes, so the functional paths between
the trees (the first synchronizer stages of the FIFOs and the handshake
toggles among them) are timed on one clock with the trees' skew, while the
functional constraints bound them as crossings with no hold check.

Note that the pattern port (``pat_data`` and ``pat_valid``) is left out of
repair in the func sessions. With two corners loaded, the forwarded clock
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
followed by legalization and an incremental global route. An incremental
route that leaves overflow is followed by a global route of every net with
its congestion passes, and the stage stops if that route still overflows
by more than 100 (``end_incremental_route`` in ``flow/checks.tcl``). The
detailed router refuses every guide that a congested route marks
(DRT-0352), even one made with ``-allow_congestion``, and antenna repair's
own rerouting marks them again, so every marked guide is saved unmarked
right before each detailed route (``unmark_congested_guides``). The few
crowded edges are then left to the detailed router, and the repair stage
must still end with no violation. Runs 031, 034 and 035 stopped at these
points in turn. On the first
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
scripts on the routed database, in four OpenROAD sessions:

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
3. ``flow/eco.tcl`` in capture mode (``ECO_MODE=capture``) reads the shift
   session's result with ``constraints/capture.sdc`` and the first session's
   parasitics and repairs hold alone, on the functional paths between the
   trees.

Each session works inside an incremental global route. After legalization
it takes the wires off every net of a new, resized, moved or reconnected
cell, and the global router routes those nets again, while every other net
keeps the global route of the routing stage. The capture session then takes
every signal wire off and writes ``eco/ats_chip_guided.odb``. The detailed
router in a new session draws every net with a guide again, and wires read
back into the off-grid SRAM and pad pins broke it (DRT-1010), so no wire is
kept.

4. ``flow/eco_route.tcl`` reads that database in a session of its own, adds
   antenna diodes with ``repair_antennas`` on the kept global routes, gives
   the trunk its top-metal guides again and routes the whole design in
   detail. It then repairs the antennas of the routed wires and widens the
   pin access of the wide clock nets (both described below), writes
   ``eco/ats_chip.odb`` before extraction and the SPEF after it, and
   reports the router's violations, the antenna nets and both corners.
   Should ``repair_antennas`` on the global routes stop the process, the
   stage routes once more without it (``ECO_ANTENNA=0``) and its log says
   so.

The global routes are kept because a trial that routed the whole repaired
design again from a clean global route detoured other nets than the first
route did, and a 240 um net on a repaired path came back 2 mm long, 3.5 ns
late. ``repair_antennas`` runs in a session of its own on a database
without wires: it stopped the process (signal 6 in the global router) after
an incremental route in the same session, and a round on a database read
back after detailed routing lost the trunk's TopMetal wires and left the
wide link and SPI clock nets open (run 025).

Two workarounds hold the repairs together. ``repair_timing -hold`` stopped
the process (signal 11 in ``RepairHold::repairEndHold``) on the routed
database wherever it worked on a net that a pad drives, so the func session
puts a ``sg13g2_buf_2`` on each input pad's core net beside the pad, and
the nets on pad pins are kept out of hold repair. The incremental global
route gives the resizer estimates for the nets that it changes.

Repairs on the routed layout: the fix stages
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The repair stage's last detailed route draws every net again, so its own
repairs no longer hold once it is done: in run 036 its extraction read
-0.398 ns setup and -0.164 ns hold at the slow corner where its repairs
had left -0.145 and +0.038 ns, and sign-off found 120 slew and 31
capacitance misses and 112 slow clock pins. Five fix stages (``make fix1
fix2 fix3 fix4 fix5``) repair that routed layout again, with the same scripts run
with ``ECO_STAGE=fix1`` to ``fix5``. Each reads the database and the per-corner
SPEF of the stage before it, so every net that it does not change keeps
its extracted wires, and:

1. splits the clock leaves whose register or SRAM clock pins see a slow
   edge (``flow/clock_leaves.tcl``, below), in the first four stages only;
2. strengthens the drivers of detoured nets (``flow/drivers.tcl``, below);
3. repairs slew and capacitance with a 20% margin, setup with a 0.15 ns
   margin and hold with 0.06 ns in func mode, and hold in shift and capture mode, as
   the repair stage does, without buffering the input pads again;
4. takes the wires off the nets of every new, resized, moved or
   reconnected cell and routes those nets alone, globally and then in
   detail, while every other net keeps its wires; the antenna rounds and
   the pin access of the wide clock nets follow as in the repair stage.

The wide clock nets and the trunk are routed again in each fix stage as
well: read back into a new session, their wires came out of the detailed
router open at the clock pads, muxes and taps, with Metal2 to TopMetal2
pieces below the rule's width, and sign-off's routing check failed on
seven open nets (first trial, runs/043). Routed again from their guides
they pass.

The detailed router reads the kept wires back here without DRT-1010 (a
trial on run 036's repair database routed 20 nets, among them the SRAM
address nets of ``u_desc_ram``, in 410 s at eight threads with no
violation). Each later stage repairs what the stage before it left, on the
extraction of its new routes: the new nets are timed on estimates in the
stage that makes them, and a net that crosses an SRAM is routed round its
end. On run 036's repair database the first two stages met setup and left
4 slew, 4 capacitance and 2 clock-pin misses and two hold endpoints at
-0.014 ns at the fast corner (runs/043). No stage measures the routes of
its own last detailed route, so the fourth stage is there for what the
third one moves: in run 046 three slow pins on one net and two slow clock
pins went to sign-off after the third stage (runs/046, runs/049). The
fourth stage's own route is not measured either, and in run 050 it left
three slow pins (runs/050); the drivers' slew margin below is the answer.

In run 052 every fix stage's own route took hold below zero again (the
repairs left +0.150 ns at the slow corner on estimates, the extractions
after the routes read -0.072 to -0.110 ns), since each stage's hold repair
times the clock wires of the leaves that it has just split on estimates.
The fourth stage's split took one fill FIFO entry's capture clock 0.27 ns
later (sign-off hold -0.0009 ns), and its route gave a new ``sg13g2_buf_1``
324.9 fF against 300 fF (runs/052). The fifth stage therefore keeps the
clock tree as it is: it splits no leaf, so its small route moves no clock
arrival after its repair. On run 052's build it changed 54 cells, its
route moved hold by 1 ps (slow) and 18 ps (fast), and sign-off's slack,
electrical, clocks, routing, antenna, DRC and LVS checks passed (runs/053).

The resize stage (``make resize``, ``flow/resize.tcl``) runs the fifth
stage's sessions once more on its database, with ``repair_timing
-setup`` limited to sizing and pin swaps: it neither buffers, clones nor
removes buffers for setup, so it makes no new net whose wires the repair
can only estimate. Slew, capacitance and hold are repaired as in the fix
stages, and the drivers of slow nets are strengthened as in them. It
works in a folder of its own (``build/ats_chip/resize``), in which
``fix4`` is a link to the fifth stage's folder and ``fix5`` is its own
output, so that the fix stages' scripts serve it unchanged. In run 066
the second to fourth fix stages each left new ``sg13g2_buf_1`` buffers on
long summarizer and BIST address nets, driving 0.24 to 0.56 pF (1.3 to
3.1 ns each), and their extractions read -0.312, -0.991 and -1.134 ns of
setup where their repairs had read it positive; the fifth stage ended at
-0.012 ns, and the resize stage at -0.020 ns on the same endpoint
(``u_param.squares_low[23]``, a path whose two hold delay cells take
1.36 ns), though its repair had read +0.163 ns.

The gates stage (``make gates``, ``flow/gate_buffers.tcl``) takes the
clock gates. A gate (``sg13g2_slgcp_1``, the kit's only size) drives its
gated subtree's net itself, and no stage before it repairs that net: the
leaf split takes only leaves driven by a buffer, ``strengthen_drivers``
leaves clock nets alone, and ``repair_design`` leaves them to the clock
tree. Every gate whose output net holds more than 90% of the pin's
300 fF at the slow corner on the extraction gets a ``sg13g2_buf_8``
beside its output pin, which then drives the net; the margin is for the
stage's own route of it. The resize stage's sessions then run once more,
in the stage's own folder, on the resize stage's database. In run 066
sign-off's electrical check had failed the resize stage's layout on two
pattern FIFO entry gates at 330.1 and 306.7 fF.

The diodes stage (``make diodes``, ``flow/diodes.tcl``) gives each SRAM
input pin a ``sg13g2_antennanp`` of its own on its net. The gates behind
an SRAM input and the macro's own wire to them lie inside the macro: its
LEF gives each input an ``ANTENNAGATEAREA`` and its own cumulative ratio
(``ANTENNAMAXAREACAR``, up to 70 against the kit's 200, on ``A_ADDR[5]``),
and ``check_antennas`` judges only the wire outside it. The kit's rule
counts a diode or a driver only from the metal that joins it, so a net
that climbs above Metal2 before it reaches its driver leaves the macro's
gate unprotected on the layers below. The pins are on Metal2 on the
macro's pin edge. The stage runs the resize stage's sessions in its own
folder on the gates stage's database; after the func session's repairs
and just before its legalization, each diode is placed in the first row
outside the halo beside its pin, named after the SRAM's wrapper and the
pin (``sram_diode_u_cache_bank0_A_DIN_23``), and the legalization finds
it a free site. Around each session's legalization every cell that the
session has not changed is locked, so that only the diodes and the new or
resized cells move.
Each diode's net is then routed again with the other touched nets. The
settle stage (``make settle``) runs the same sessions once more on the
diodes stage's routes and extraction, so that the repairs see what those
routes did; it places a diode only where a pin has none.

In both stages every repair runs with the diodes taken off their nets, so
that no repair counts them as loads (the kit's Liberty counts each as one
against its fanout limit of 8, which sign-off's electrical check does not)
or puts a buffer between a diode and its pin, and each diode goes back on
its pin's net after the repair, behind any buffer that the repair put
before the pin. Each session stops if a diode is missing or off its pin's
net, and its log gives the farthest diode's distance from its pin. Before
the func session's repairs, every sink delay buffer (``clock_delay_*``,
0.15 ns by its size) whose input edge is slower than 0.8 ns at the slow
corner is sized down to ``sg13g2_buf_1``: at the far end of a long clock
wire its input loads that wire's end. On the gates stage's database the
one before ``u_link_rx.fill_valid_q``'s clock pin sees a 0.97 ns edge and
takes 0.94 ns, which puts that port register at the edge of sign-off's
port-skew limit (0.6 ns from the mean arrival of ``clk_link``'s port
registers), so that a new route of the clock nets can take it over.
Sized down, it takes about 0.1 ns less. ``make
check-antenna`` judges the GDS with the macros' own metal and gates (see
the physical design guide, Metal checks).

The last stage's own route is not measured by a later stage of the flow;
sign-off reads it.

``flow/owed_eco.tcl`` is not part of the build. It is a functional ECO for
a gates stage database made from RTL in which the core reset alone
cleared the link receiver's counts of results owed: it adds the copy
``core_rst_sync_data`` as a scan flop after ``link_rst_sync_data`` on its
chain, feeds the logic that read ``link_rst_sync_data`` from the AND of
both copies, clears the 34 counting flops from ``count_rst_n`` (an OR of
the link and the core reset), feeds the new loads of the two reset nets
through a ``sg13g2_buf_4`` beside each net's driver, and then runs the
resize stage's sessions. It runs at commit 70ef0dd, whose ``make owed
KEEP_LAYOUT=gates`` took it as a stage between the gates stage and
finishing. A layout made from the current RTL already holds the change.

Drivers of detoured nets
^^^^^^^^^^^^^^^^^^^^^^^^

The same macros detour data nets: in run 036 a ``sg13g2_buf_1`` drove
0.44 pF of scan-enable wire to eight pins on both sides of ``u_desc_ram``,
and a ``sg13g2_xor2_1`` drove 0.29 pF up its side. ``repair_design``
buffers such a net along its Steiner estimate, which the next route
detours again, so on the first fix trials sign-off still found about 110
slew and 22 to 30 capacitance misses at the slow corner. ``strengthen_drivers`` reads the
extracted wires before any repair and takes the driver of every net with
a load pin over 80% of its slew limit (the design's limit is lowered to
80% of the kit's 2.5074 ns while the list is read, and raised above every
limit again after it) or a driver over its capacitance limit, and of every
load pin slower than 0.8 ns on a setup path within 0.3 ns of failing. The
margin is there for the stage's own last route: in run 050 a net read
2.27 ns, under its limit, when the fourth stage took its list, and 2.59 ns
once that stage had routed (runs/050, runs/051). A buffer or inverter below eight-fold is resized to
``sg13g2_buf_8`` or ``sg13g2_inv_8``; any other driver (a gate, a
register, an SRAM output) gets a ``sg13g2_buf_8`` beside its output pin,
which then drives the whole net. Where a driver is eight-fold already and
a load pin is still slow, the wire's own resistance sets the edge (two
SRAM data pins at 0.63 and 0.72 ns against 0.595 ns after two stages), so
that load gets a ``sg13g2_buf_4`` beside it; antenna diodes are never
buffered. Clock nets, the nets between ports and pads and nets driven by
a pad are left alone and named in the log.

Clock leaves
^^^^^^^^^^^^

The leaf nets of the trees below the cache tags' entry clock gates reach
registers above and below ``u_desc_ram``. The macro blocks the vertical
layers, so such a leaf is routed round its end, five to six times its half
perimeter (1,706 um for a 320 um leaf in run 036), and its far pins saw up
to 461 ps at the typical corner. ``split_clock_leaves`` takes every leaf
with a register or SRAM clock pin over 0.16 ns at the slow corner (about
130 ps typical; the slow corner read 1.2 to 1.3 times the typical on run
036's clock pins) and parts its sinks in two by position:

- Behind a ``sg13g2_buf_8`` or ``sg13g2_buf_16`` the far group gets a copy
  of the leaf driver, placed amid it and fed from the driver's own input
  net, and the driver moves amid the group that it keeps, so both groups
  stay at one tree level.
- Behind a weaker cell, a balancing delay cell of the tree stage, the far
  group gets a ``sg13g2_buf_8`` of its own below the leaf driver. In the
  first trial a copy on the input net of such a cell loaded a
  ``sg13g2_buf_2`` with the crossing (0.30 pF, 0.95 ns slew), and an SRAM
  clock then arrived 0.5 ns late (runs/043).
- A leaf driven straight by a clock gate gets a ``sg13g2_buf_8`` amid its
  sinks (``u_desc_ram``'s gated clock, 0.97 ns at its BIST clock pin).
- A leaf whose sinks lie more than 120 um from its driver gets a
  ``sg13g2_buf_8`` amid all of them instead of a split. In run 046 the
  fill FIFO's entry 11 leaf had its driver about 300 um from its sinks,
  and each stage's split left two sinks on the long wire (183.65 ps at
  typical at sign-off, runs/049). In run 050 the four stages buffered 30
  leaves this way and sign-off's clock pins passed at 120.02 ps; each such
  leaf has one stage more than its neighbours, and the ``clk_core`` skew
  of ``check-clocks`` rose from 1.225 to 1.331 ns (runs/050).

The tree's dummy loads stay with the driver, and clock-gate inputs are
left out of the search, since sign-off's clock-pin check reads registers
and SRAMs. Hold repair in the same session then takes up the skew that
the split moves.

Antenna repair on the routed wires
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The detailed routes differ from the global routes, so nets that were clean
at global routing can break the antenna rules once they are drawn (28 nets
in run 028). After its detailed route the repair stage therefore checks the
antenna rules on the wires and, while nets break them, runs a round of
repair, at most four rounds in all:

1. ``repair_antennas`` places a ``sg13g2_antennanp`` diode at each failing
   gate, legalizes it and takes the wires off the nets that it changed.
2. The ``clock_double`` rule is given back to any wide clock net that lost
   it, and the trunk gets its top-metal guides again if its wires were taken
   off.
3. The detailed router, in the same session, routes the nets without wires
   again, and the antenna rules are checked once more.

Any antenna net that is left after the last round, or after the pin access
is widened, stops the stage with the names of the nets, and the database
is written as ``eco/ats_chip_unfinished.odb``. The reports are
``antenna_routed.rpt`` after the first detailed route, ``antenna_N.rpt``
after round N and ``antenna.rpt`` for the written database.

For these rounds the global router's grid reaches TopMetal2, with no
capacity on TopMetal1 and TopMetal2. ``repair_antennas`` takes the wires off
every net that it changes, and with a grid that ended at Metal5 it stopped
the process on the trunk's TopMetal wires (signal 6 in
``GlobalRouter::removeWireUsage``), because ``clock_trunk_east_west`` is
one of the nets that need a diode.

The stage's route session, run on the guided database of run 028 with six
threads, gave these rounds. The detailed route before them took 27 minutes
and each round 6.5 to 8 minutes, of which about 3 minutes are the router's
pin access to every instance.

===== ============== ====== =========== ================= =============
Round Antenna nets   Diodes Nets routed Router violations Antenna nets
      before                again       after             after
===== ============== ====== =========== ================= =============
1     28             42     169         0                 4
2     4              12     36          0                 2
3     2              3      8           0                 0
===== ============== ====== =========== ================= =============

Sign-off's routing and antenna checks passed on that database, before and
after the pin access was widened (below). The rounds must run in the
session of the detailed route. Run alone on run 028's routed database in a
new session, they also ended without antenna nets (28, 5, 1, 0), but the
router read the routed wires back there, and sign-off's routing check found
six wide clock nets open at pad and mux pins.

Signal nets on the top metals
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The detailed route leaves TopMetal1 and TopMetal2 open over the trunk's
two corridors (``block_top_metals``), since the trunk is routed in the same
session, and the router may use them there for any net. In run 052 the
fourth fix stage's route gave ``net19932``, a net to the data pins of cache
banks 0 and 1, a 2.9 um TopMetal1 piece and two vias inside the
``clk_core`` corridor. After the antenna rounds the stage therefore lists
every signal net other than the trunk's two nets with metal on TopMetal1
or TopMetal2 (``lower_top_metal_nets`` in ``flow/eco_route.tcl``). With
none, nothing is routed. Otherwise the nets lose their wires, both layers
are blocked over the whole die but round the trunk's own metal, and the
detailed router draws them again:

- The holes are the trunk's wires and via pads on each layer, grown by
  4.0 um on TopMetal1, where a track needs 1.64 um of width and 1.64 um of
  spacing on each side, and by 5.5 um on TopMetal2, whose spacing to
  metal 5 um wide or more is 5.0 um. No signal track fits beside the trunk.
- The stage prints the nets that are still on the top metals as a warning;
  the routing-layer check of the final layout fails on them.

On run 052's build, with the fifth stage's route run again at four threads
(runs/055), the step routed ``net19932`` again in 9.5 minutes with 0
violations and no net left above Metal5, and the slow-corner extraction
read setup and hold as run 053 had (+0.186 ns and +0.138 ns). In run 056,
the first run of record with the step, the fourth fix stage found the same
net and routed it again with 0 violations (the stage took 194 s longer than
in run 054), the other stages found none, and ``check-route-layers``
passed on the final layout.

Pin access of the wide clock nets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The detailed router draws the pin access of every net, and the tracks
next to each pin of a net under a non-default rule, at the layer's default
width. Each wide clock net therefore reaches its pins through short pieces
of Metal2 or Metal3 only 0.20 um wide, which the router offers no option to
widen. After the antenna rounds the stage lays a segment at the rule's
width over each such piece (``widen_pin_access`` in
``flow/eco_route.tcl``), wherever the wider metal keeps the layer's spacing
from other nets, the supply grid, pads and SRAMs, and the pieces of other
nets already widened:

- The spacing comes from the LEF's spacing table for the wider of the two
  widths and the length over which the two shapes face each other, so a
  wide piece that faces a neighbour over less than 1 um keeps 0.21 um, not
  0.24 um.
- Pads and SRAMs count by the obstructions and pins of their views, and
  the grid's vias by the metal of each of their layers. Their outlines
  alone kept the accesses to the clock pads narrow, and a via array's
  outline on every layer kept one at a Metal2 rail narrow.
- The wide piece ends where the narrow one ends wherever that is at least
  the width's difference long, and it may lie over the narrow piece or to
  either side of it, as long as it covers it. Two wide nets on neighbouring
  pins of one test clock mux then both fit.
- Pieces on Metal1, where the cells' pins lie, stay as drawn, and so does
  every piece that touches a narrow piece of its own net, because a partly
  widened pin access left notches that broke the spacing rule. The pieces
  are tested in turn, and again with those held narrow, until none more
  is held. The log names each piece that stays narrow.

The input pad's core pin is 0.29 um wide on Metal2, inside the pad's
Metal2 obstruction, and 0.5 um wide on Metal3, whose obstruction ends 2 um
short of the pad's edge. A wide Metal2 access there shorts into the
obstruction in sign-off's routing check (five shorts at the ``clk_core``
and ``spi_sclk`` pads in one trial), so every detailed route of the repair
and fix stages runs with Metal2 blocked 1 um around those pins
(``block_pad_pin_metal2`` in ``flow/trunk.tcl``), and the router reaches
them on Metal3.

The first two rows below are for the route session's database of the
table above, the third for run 028's repaired database, and the last for
the third fix stage of run 043's build routed again (runs/045). Sign-off's routing check
holds the wide nets to the LEF's spacing, not to the rule's double
spacing.

=========================================== ================== ======================== ==============
Pin access                                  Pieces widened     ``check-route-layers``   Sign-off routing
=========================================== ================== ======================== ==============
As routed                                   0 of 41            11 nets miss             pass
Widened with the spacing test               19 of 41           6 nets miss              pass
Every piece widened (run 028's database)    33 of 33           pass                     18 violations
Pad pins on Metal3, facing length, sides    36 of 40           pass                     pass
=========================================== ================== ======================== ==============

Without the spacing test the wide metal made 7 shorts into the clock pads'
Metal2 and 11 spacing violations at the test clock muxes. With the present
test the four pieces left narrow are on ``clock_mux_tap_0_out``, two of
them on Metal1; that net is routed wide, but it is not among the pad nets
and top two tree levels that ``check-route-layers`` judges.

Extraction and corners
~~~~~~~~~~~~~~~~~~~~~~

The repair stage extracts the routed wires once with OpenRCX and the kit's
rules (``IHP_rcx_patterns.rules``), which give nominal resistance and
capacitance. ``flow/parasitics.tcl`` then scales the capacitance with
``adjust_rc`` and writes one SPEF for each corner, and each corner reads its
own:

====== ============ ========== ===============================
Corner Capacitance  Resistance SPEF
====== ============ ========== ===============================
slow   1.12 x       nominal    ``eco/ats_chip_slow.spef``
fast   0.88 x       nominal    ``eco/ats_chip_fast.spef``
====== ============ ========== ===============================

The nominal SPEF (``eco/ats_chip.spef``) is still written for the hand-off
views. The first func session writes ``eco/routed*.spef`` in the same way,
and the shift and capture sessions read them. The 5% derates come from the constraints
(``constraints/common.sdc``), so the flow and sign-off apply the same ones.
Via resistance is the technology LEF's at both corners.

Before this change the flow read one nominal SPEF at both corners, and its
slow-corner setup slack was optimistic. On the repaired database of run 028
(``eco/ats_chip.odb``), the ten worst func setup endpoints at the slow
corner read as follows, with the pattern port left out as in the flow's own
sessions:

============================================================ ======== ========== ========
Endpoint                                                     Nominal  Per corner Sign-off
============================================================ ======== ========== ========
``u_core.u_param_hi_ram.bist_fail`` (D)                      -0.828   -1.523     -1.433
``u_core.u_desc_ram.bist_fail`` (D)                          -0.071   -0.722     -0.649
``u_core.u_cache_bank0.addr[5]`` (D)                         -0.019   -0.482     -0.346
``u_core.u_cache_bank0.addr[4]`` (D)                         -0.142   -0.460     -0.277
``u_core.spi_rdata[27]`` (D)                                 0.310    -0.351     -0.248
``u_core.u_hist_ram.bist_fail`` (D)                          0.201    -0.334     -0.229
``u_core.u_hist_ram.gen_256x64.u_macro/A_DIN[60]``           0.162    -0.400     -0.227
``u_core.u_pat_tx.u_pat_fifo.wr_bin[3]`` (RESET_B)           0.314    -0.280     -0.210
``u_core.u_pat_tx.u_pat_fifo.wr_bin[2]`` (RESET_B)           0.314    -0.280     -0.210
``u_core.u_pat_tx.u_pat_fifo.u_wr_gray_sync.async_in[0]``    0.314    -0.280     -0.210
============================================================ ======== ========== ========

The per-corner SPEF equals sign-off's own parasitics of run 028 to the
last digit of every net's total, and read into the flow's session it gives
the same slacks as sign-off's SPEF. With the standard-cell Liberty that
sign-off reads for run 028 (revision 0.1.3), the flow's session matches
sign-off's slack exactly at all ten endpoints above, and at the ten worst
fast-corner hold endpoints. The flow reads the kit's own Liberty
(revision 0.1.4), whose cells are about 1% slower at the slow corner, so
its setup slack is 70 to 170 ps worse than sign-off's and its fast-corner
hold slack 20 to 30 ps worse. Both differences are on the safe side. You
will see the flow and sign-off agree within a few picoseconds once both
read the same Liberty.

Loading both corners in one session changed none of these figures. The
pattern port is still timed only at sign-off, with one corner loaded.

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

``make views`` writes the views that an integrator takes, all from the
final database:

=============================================== ================================================
View                                            Written as
=============================================== ================================================
Timing model, slow, typical and fast            ``ats_chip_slow.lib``, ``_typ``, ``_fast``
SPEF at each corner                             ``ats_chip_slow.spef``, ``_typ``, ``_fast``
Abstract                                        ``ats_chip.lef``
Netlist, without and with supply pins           ``ats_chip.v``, ``ats_chip_pg.v``
SDC of each mode                                ``ats_chip_func.sdc``, ``_shift``, ``_capture``, ``_bist``
GDS with seal ring and fill                     ``ats_chip.gds``
=============================================== ================================================

Each corner is written in an OpenROAD session of its own, so that the
corners do not mix, and its timing model reads its own SPEF. The SPEF is
extracted once with the kit's OpenRCX rules and scaled in capacitance as
sign-off's corners are (1.12, 1.0 and 0.88). Before a model is written, the
generated clock on ``pat_clk`` is removed and the port gets an output delay
on ``clk_link``, so that the model carries a ``clk_link`` to ``pat_clk``
arc. The netlists leave the filler cells out, as sign-off's own export does.

``make check-views`` uses each view once as you would: it reads the LEF
with the kit's LEFs and links the netlist in a fresh session, checks the
ports against the LEF pins, compares the netlists with the ones that
sign-off's equivalence and LVS read, and times 24 arcs per corner on the
timing model and on the final database with the SPEF view. A model may be
up to 0.10 ns later or 0.02 ns earlier than the flat timing. The model
counts the tester's driver on the clock pin twice, which makes every
clock-to-out arc about 0.05 ns late at the slow corner.
