Foothill-ATS physical design
============================

Foothill-ATS is placed and routed flat as ``ats_chip``: a square die with an
87-pad ring, the eight SRAMs in two columns, and the standard cells of
``ats_core`` in the channels between them. The flow is the project's own
Yosys and OpenROAD Tcl in ``flow/``, one script per stage, driven by the
``Makefile``. The constraints are in ``constraints/``, one file for each mode.

Running the flow
----------------

You run every stage from the repository's root. Each stage reads the
database of the stage before it and writes its own under ``build/ats_chip/``.

=================== ====================================== ============================================
Target              Runs                                   Result
=================== ====================================== ============================================
``synth``           ``flow/synth.tcl``                     ``synth/ats_chip.v``, with clock gates
``floorplan``       ``flow/floorplan.tcl``                 die, pad ring, SRAMs, keep-out, unit zones
``pdn``             ``flow/pdn.tcl``                       ring, straps, rails, SRAM and pad straps
``place``           ``flow/place.tcl``                     placed and legalized cells
``groute``          ``flow/groute.tcl``                    global routes, guides, ``congestion.rpt``
``check-floorplan`` ``scripts/check_floorplan.tcl``        the floorplan targets on the placed design
``early``           ``signoff run --early``                constraints of every mode on the placed design
``bench``           ``signoff run --only``                 lock, design and bench checks
``picture``         ``flow/picture.tcl``, KLayout          ``doc/images/ats_chip_placed.png``
``model``           ``model/murphi/run.sh``                the Murphi models of the pattern cache
``ci``              the targets below, in order            stops at the first failure
=================== ====================================== ============================================

A stage runs again only when the content of one of its inputs has changed,
because make compares a digest of the inputs (``inputs.sha256`` in each
stage's folder) and not their dates. ``RTL_FILES`` selects the sources and
defaults to the ``files`` list of ``design.json``. ``THREADS`` sets the
OpenROAD threads (8 by default). Each stage writes its log beside its
result and prints its run time.

Every stage that reads the constraints stops on a constraint whose object is
not found and on an endpoint that no clock or ``set_max_delay`` reaches. The
floorplan stage stops on an SRAM that is missing, lands off its planned
place, overlaps another or enters the keep-out. The power-grid stage stops
on a supply pin without a net and on a supply shape that does not reach a
pad. Placement runs the same supply check after legalization.

Die and core
------------

The die side is the larger of two figures, which the floorplan script
computes and prints:

- The pad ring: the longest side's pads at 80 um each, a 10 um filler on
  both sides of every supply pad, two 180 um corners and 140 um for the bond
  pads and seal ring on each edge. The east and south sides give
  22 x 80 + 6 x 10 + 2 x (180 + 140) = 2,460 um.
- Utilization: the synthesized standard-cell area with scan flops, plus the
  973,132 um2 of the SRAMs, over the core less the 250 um keep-out, at 53%.
  The core then needs ``sqrt((A + 973132) / 0.53 + 62500)``, and the die that
  plus twice the 380 um from the die edge to the core (140 um bond pads and
  seal ring, 180 um pads, 60 um for the core ring).

At RTL freeze the die was rounded up to 10 um and grown until the core,
snapped to the 0.48 um sites and 3.78 um rows, met 53%. For the RTL of that
revision (34,454 cells, 665,048 um2 with scan flops) utilization decided,
and the outline is frozen since (``frozen_die_side`` in
``flow/config.tcl``), as the specification's limits require. The script
prints both needs and the utilization that the frozen outline gives, and it
stops if the pad ring no longer fits or the core is too narrow for the two
784.48 um SRAM columns and two 60 um corridors. The RTL changes after run
028 (34,424 cells, 677,323 um2) give 53.2%.

=================== =====================================
Item                Value
=================== =====================================
Die                 2,540 x 2,540 um
Core                1,779.84 x 1,776.60 um at (380.16, 381.78)
Keep-out            250 x 250 um at the core's south-east corner
Utilization         52.9% by the definition above
=================== =====================================

Utilization is 53% at most at RTL freeze. The floorplan check allows two
points more on the placed design for the buffers that placement adds on pad
loads and long wires.

Pad ring
--------

Pads are placed by name from ``pad_order`` in ``flow/config.tcl``. Each side
lists its pads from west to east or from south to north. The spare length of
a side is spread over all its gaps, after every supply pad has its 10 um
filler on both sides, because some of the kit's supply pads break its rules
where they abut another pad. The gaps and corners are then filled with the
kit's IO fillers. The kit has no bond pad view, so no bond pad is placed at
this stage. Each signal port is a pin on its pad's bond pin on Metal5.

===== ======================================================================
Side  Pads in order
===== ======================================================================
north VDD, VSS, ``fail_valid``, ``fail_site[0..3]``, IOVDD, IOVSS, ``meas_valid``,
      ``meas_first``, ``meas_data[0..7]``, VDD, VSS (21)
east  ``pat_data[0..7]``, ``pat_valid``, ``pat_clk``, ``pat_data[8..9]``, VDD, VSS,
      ``pat_data[10..12]``, IOVDD, IOVSS, ``pat_data[13..15]`` (22, south to north)
south ``test_mode``, ``scan_en``, ``bist_mode``, VDD, VSS, ``rst_core_n``,
      ``rst_link_n``, IOVDD, IOVSS, ``clk_link``, ``clk_core``, ``rst_spi_n``,
      ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, ``hnd_start``,
      ``hnd_done``, ``hnd_pass[0..3]`` (22)
west  IOVDD, IOVSS, ``fill_req``, ``fill_valid``, ``fill_data[0..4]``, VDD, VSS,
      ``fill_data[5..15]`` (22, south to north)
===== ======================================================================

The supply pads of the east side sit in its upper half and those of the
south side in its west half, away from the keep-out. The core supply pair
of the west side faces the back-to-back banks 3 and 0, where no signal can
enter the core, so that the fill data pads face the fill channel.
``clk_core`` sits at the middle of the south side, where its trunk starts.
``pat_clk`` sits among
the pattern data so that the forwarded clock and the data see alike pads and
wires.

SRAMs and channels
------------------

Every SRAM has its pins on its bottom edge in R0, so a macro whose pins face
north is placed mirrored (MX). The script places the macros from the plan
below, fixes them, and takes the channel heights of the west column from
``flow/config.tcl``.

================== ====== ====== ================================================
Instance           Column Orient Placed
================== ====== ====== ================================================
``u_hist_ram``     west   R0     at the core's north edge
``u_cache_bank1``  west   R0     330 um below, across the result-counter channel
``u_cache_bank0``  west   MX     180 um below, facing bank 1 across the fill channel
``u_cache_bank3``  west   R0     20 um below, back to back with bank 0
``u_cache_bank2``  west   MX     180 um below, facing bank 3 across the cache channel
``u_param_lo_ram`` east   R0     at the core's north edge
``u_param_hi_ram`` east   MX     150 um below, facing it across the summarizer channel
``u_desc_ram``     east   R0     level with the cache channel, facing down to the stream engine
================== ====== ====== ================================================

The west column is flush with the core's west edge. The width that the two
columns leave is split between the middle corridor and the east corridor
(105.12 um and 105.76 um at this revision). Rows are cut 5 um around each
macro. The south band under bank 2 (about 174 um) holds the SPI, the
registers, the memory BIST and the clock and reset roots.

The 20 um gap between banks 3 and 0 is a hard placement blockage. A cell
there could reach the rest of the design only through the two ends of the
gap, and placement fills it with bank registers and BIST compares whose
nets then crowd the west edge (Run 015 in ``runs/``).

Soft blockages at 15% keep the mouths of the fill and cache channels light,
so that the nets that turn there find tracks. At the middle corridor they
reach 40 um into the channel and 20 um into the corridor, and at the west
edge 40 um into the channel, where the fill data pads' nets come in from
the core margin. The middle corridor is kept light in the same way for
40 um below the top of bank 1, where it passes the corner of
``u_param_hi_ram`` (Run 018), and from the top of bank 3 down to the foot
of ``u_desc_ram``, where the read data of banks 0 and 1 pass the cache
channel's mouth on their way to the stream engine (run 065).

Metal1 to Metal4 are blocked over the macros and Metal5 runs east and west,
so a net whose pins lie above and below a macro's band crosses it on Metal2
or Metal4 where no macro stands. Global routing derates Metal2 by 0.65 and
Metal4 by 0.15 (see Global route), which leaves (0.35 + 0.85) / 0.48 = 2.5
vertical tracks an um. Two 100 um corridors therefore carry only 500
crossings, against the 828 nets that the first placement put across the
band where ``u_desc_ram`` stood level with bank 0 (Run 010 in ``runs/``).
The east column is therefore staggered against the west one, so that no
band is blocked in both columns. The result-counter channel is 330 um tall,
so that bank 1 stands below ``u_param_hi_ram``, and ``u_desc_ram`` stands
centred on the height of the cache channel. The middle of the east column,
between ``u_desc_ram`` and ``u_param_hi_ram``, is about 865 um tall and
holds the rule engine. Every band below the north edge has about 985 um of
free width beside its macros. The two macros at the north edge have nothing
above them, so nothing crosses their band.

The floorplan prints the corridors of each band and the crossings that they
hold, and stops when a band holds fewer than the 850 planned
(``band_crossings`` in ``flow/config.tcl``) or when a corridor would be
narrower than 60 um. The floorplan check counts the nets that cross each
band on the placed design and gives each net to a corridor that its pins
span, or else to the nearest one, and then holds each corridor to its own
tracks. A net that can cross only by a long detour is so counted against
the corridor beside it.

Unit zones
~~~~~~~~~~

Left to itself, global placement bunches the logic in the middle and east
of the core, puts rule slots on both sides of ``u_param_hi_ram`` and leaves
the south band empty. The floorplan therefore reserves a zone for each unit
at the plan's edges. A zone is a partial placement blockage whose density
limit admits the standard-cell area of its own units plus 10 points, so the
rule engine cannot flood it, while the units' own pins, pads and macros
pull them in. The rule engine, the tag table, the fill controller and the
bank registers fill the middle between ``u_desc_ram`` and
``u_param_hi_ram`` and the west channels. The limits below are those of
this revision's RTL.

The fill FIFO's zone lies in the fill channel alone. Spread over the fill
and the cache channel, the FIFO's own nets would have to pass banks 0 and 3
at the west edge, where only the 60 um core margin is free, and the router
took them round through the pads (Run 017 in ``runs/``).

=============== ================================================== =========================================================== =========
Zone            Place                                              Units                                                       Limit
=============== ================================================== =========================================================== =========
``results``     result-counter channel under ``u_hist_ram``        ``u_results``, the fail FIFO, the ``u_hist_ram`` collar      25%
``summarizer``  between ``u_param_hi_ram`` and ``u_param_lo_ram``  ``u_param``, the measurement FIFO, both parametric collars   50%
``stream``      under ``u_desc_ram``, above the keep-out           ``u_stream``, ``u_sequencer``, ``u_pat_tx``, desc collar     53%
``fill``        west 400 um of the fill channel, behind its mouth  the fill FIFO                                                50%
``south``       south band, west of the keep-out                   SPI, registers, BIST, ``u_link_tx``, clock and reset roots  20%
=============== ================================================== =========================================================== =========

Regions with groups (``odb::dbRegion``) would hold the units exactly, but
with them the timing-driven placement stops (Run 012 in ``runs/``), and
without the timing-driven mode the worst slack falls by several ns.

The keep-out is blocked for placement, by a routing obstruction on every
routing and cut layer, and by cutting the rows under it, so it holds no
cell, macro, wire or supply metal of this design. The power grid stops at
it.

Power grid
----------

The core ring runs on TopMetal1 (east and west sides) and TopMetal2 (north
and south sides), VDD outside and VSS inside. Straps of TopMetal1 run north
to south and straps of TopMetal2 east to west over the core, each stopping at
the keep-out, and Metal1 rails follow the rows. Each SRAM gets Metal5 straps
across its Metal4 supply pins, tied down to them and up to TopMetal1.

The kit's supply pads have their core supply bars inside the cell, so the
flow draws a strap from each of the ten core pads to its ring line. A VDD
pad leaves on its TopMetal2 pin. A VSS pad leaves on TopMetal1 on the north
and south sides, crossing the VDD ring on the other layer, and on TopMetal2
on the east and west sides, with TopVia2 arrays on its bar and on the ring.
The supply ports VDD and VSS are pins on these straps over the pads. Where
a strap's TopVia2 array falls on an array that the grid already placed
between the ring and a core strap, its cuts are left out there, because two
arrays on different pitches overlap into cuts of the wrong size (TV2.a,
TV2.b).

The pads join their four supply rails by abutment, and the pad placement's
abutment step puts those pins on nets of their own, named after a corner
cell (``IO_CORNER_NORTH_WEST_INST.vdd_RING`` and so on). The power grid
stage moves every such pin to VDD, VSS, IOVDD or IOVSS and removes those
nets, so that the pad ring and the core grid are one net each. The I/O
supplies IOVDD and IOVSS have their ports on the bond pads of their own
supply pads.

Widths come from electromigration. Every supply wire and via must stay under
42% of the technology LEF's DC current density (70% of the product limit,
which is 60% of the LEF figure), at 1.25 times the first power estimate of
150 mW, 187.5 mW. At the slow corner's 1.08 V that is 173.6 mA on each rail,
34.7 mA a core pad on average. Current crowds where the pads meet the ring
and straps, so each junction is sized for twice its average share.

============================ ============ =========== =============== ======= ====
Wire or via                  Width        Limit (42%) Design current  Carries Use
============================ ============ =========== =============== ======= ====
Pad strap, TopMetal2         30 um        6.72 mA/um  69.4 mA (pad)   202 mA  34%
Pad strap, TopMetal1         30 um        6.30 mA/um  69.4 mA (pad)   189 mA  37%
Ring, TopMetal1              20 um        6.30 mA/um  69.4 mA (pad)   126 mA  55%
Ring, TopMetal2              20 um        6.72 mA/um  69.4 mA (pad)   134 mA  52%
Strap, TopMetal1, 100 um     6 um         6.30 mA/um  19.5 mA         37.8 mA 52%
Strap, TopMetal2, 100 um     4.8 um       6.72 mA/um  19.5 mA         32.3 mA 60%
Rail, Metal1                 0.44 um      0.42 mA/um  0.021 mA        0.18 mA 11%
SRAM strap, Metal5, 40 um    4 um         0.84 mA/um  0.5 mA          3.4 mA  15%
TopVia2 array, pad to ring   150 cuts     4.2 mA/cut  69.4 mA         630 mA  11%
============================ ============ =========== =============== ======= ====

A TopMetal1 strap collects the current of a 100 um stripe of the core, 9.75
mA of the 173.6 mA, and the straps cut at the keep-out are fed from one end
only, so each strap is sized for twice that. A rail between two straps
carries at most 50 um of one row. The SRAM current is an estimate of 10 mA a
macro, shared by at least three Metal5 straps that each reach TopMetal1 every
100 um. The table rests on the first power estimate, not on a measured
workload.

TopMetal2 lines wider than 5 um keep 5 um from parallel TopMetal2 lines that
run beside them over 50 um (TM2.bR). The TopMetal2 straps are 4.8 um wide,
so the rule does not bind them, and the two ring lines are 6 um apart. The
pad straps keep 5 um from the other net's shapes. ``make check-tm2`` found
no TM2.bR marker on the GDS of run 028.

Placement
---------

Placement reads the power grid's database and the functional constraints,
and times at the slow corner with the 5% derates. Signals are routed on
Metal2 to Metal5, and wires are estimated with per-um values fitted to the
kit's extraction (``flow/config.tcl``), with the slow corner's capacitance.
Global placement is timing and
routability driven at a target density of 0.60, with the unit zones in
place. The zones are then
removed, because the legalizer treats a partial blockage as a full one and
would push each zone's own units out of it. The 18 pattern output muxes are
then moved to the core's east edge, each level with its own pad, so that
the nets into the pads stay short (see the back-end guide, Balancing).
Every constant input then gets a
tie cell beside it, because one tie cell for the whole design would drive
over 3,000 pins, mostly the SRAMs' byte masks. Each tie cell then takes
over the pins of its neighbours within 40 um, up to eight pins (the kit's
fanout limit), because one tie cell for each pin took 22,000 um2 (run 029).
This leaves 566 tie cells for 3,130 pins (run 063). ``repair_design``
buffers long and heavily loaded nets, and the cells are legalized. The
clock-tree stage repairs slew and capacitance again with a 20% margin, once
the tree's buffers stand. The
output pads' own pins stay above their Liberty capacitance limit, since the
10 pF board load is outside the chip (see Constraints).

Global route
------------

``make groute`` is the first stage of routing. It checks that the
floorplan's tracks lie at 0.48 um (x) and 0.42 um (y) on Metal1 to Metal5,
on the cells' grid, and routes signals and clocks on Metal2 to Metal5, never
on TopMetal1 or TopMetal2. Each layer is derated for the global router as
detailed routing needs it: Metal2 by 0.65, Metal3 by 0.45, Metal4 by 0.15
and Metal5 by 0.10. Metal3 and Metal5 were derated by 0.5 and 0.15 until
the cache channel's east mouth overflowed by 14 (run 033). The router may take 100 extra iterations
(``groute_iterations`` in ``flow/config.tcl``). A placement that routes
needs far fewer (36 in the routing stage of run 065), so a run that uses
them all points at the floorplan, not at the router's settings (run
064).

The stage writes its database, the route guides and ``congestion.rpt``
under ``build/ats_chip/groute/``, prints the ten worst g-cells with their
places and the worst setup slack of each clock on the routed estimate, and
fails when any overflow is left.

Clocking
--------

Each clock pad drives a test clock mux in ``ats_core`` and then its tree.
``clk_core`` enters at the middle of the south side, and its trunk is planned
north on TopMetal1 to the middle of the core and then east and west on
TopMetal2, at twice minimum width for the pad net and the top two tree
levels. Below the trunk the tree has at most eight sinks a buffer, the
kit's fanout limit, and the SRAM clock pins hang on the register tree.
Clock gates with a test enable sit on every register bank with an enable
(inferred in synthesis, their test pins joined to ``scan_en``) and on each
SRAM's clock.

Up to placement the clocks are ideal. The placement report propagates
``clk_link`` and ``pat_clk``, so that the forwarded clock carries the same
pad delays as the pattern data it is compared with. After the clock tree is
built, the flow sets ``::clock_tree_built`` and reads the constraints again,
which then propagate every clock and time the port budgets from the mean
clock arrival at the port registers.

Constraints
-----------

``func.sdc`` and ``bist.sdc`` hold the test pins by case analysis and read
``mission.sdc``, which has the four mission clocks, the port budgets and the
crossings. ``shift.sdc`` and ``capture.sdc`` hold the test pins by case
analysis and read ``scan.sdc``. It has the tester's pin budgets and
``clk_core`` alone at 50 ns, which reaches the link and SPI roots through
the test clock muxes. ``common.sdc`` holds the board (the
``sg13g2_IOPadOut16mA`` driver and 10 pF on every output), the 5% derates
and the asynchronous inputs.

====================================================== =========================================================
Exception                                              Reason
====================================================== =========================================================
case analysis on the test pins                         each mode holds the test pins at its levels
case analysis 1 on the resets in the scan modes        the tester holds the resets high through a scan test
max delay 8.474 ns, no hold, resets and start          asynchronous inputs into synchronizers and clears
max delay 8.474 ns, no hold, between clocks            Gray-pointer FIFOs and held-data handshakes, in the
                                                       modes that have the three clocks
multicycle 0 and -1 through ``u_select_gate/Y``        the select meets the ``pat_clk`` edge that it carries
false path between opposite edges through the select   the select moves the pins only at the edge it carries
====================================================== =========================================================

The output pads drive the board's 10 pF, above their Liberty capacitance
limit but within their delay tables, so they are listed under
``[[timing.macro_pin]]`` in ``signoff/ats_chip.toml``.

Layout picture
--------------

``doc/images/ats_chip_placed.png`` is generated, not drawn by hand. ``make
picture`` writes the DEF of the placed database (``flow/picture.tcl``) and
draws it at 900 pixels with ``scripts/layout_picture.py`` in KLayout. Run it
again after a change of the floorplan or placement, and commit the new
picture with that change.

Continuous integration
----------------------

``make ci`` runs four groups side by side: ``bench``, ``coverage``,
``mutants``, and the flow through ``place`` and ``scan`` followed by the
floorplan check, its negative cases, the chain trace and the scan stage's
negative case. Each group stops at its first failure, and its log is
printed when it ends. ``early`` runs once all four have passed, because it
shares the bench's sign-off folder. Global route is not part of it,
because a routable placement still takes several minutes to route and an
unroutable one can take far longer.

Floorplan check
---------------

``make check-floorplan`` reads the placed database and the flow's settings
and prints each item as it goes. It fails on a miss in any of these:

- utilization by the definition above, at most 55% on the placed design,
  and 973,132 um2 of SRAM,
- no instance, row, supply shape or signal wire in the keep-out, and the
  keep-out blocked for placement and on every routing and cut layer,
- every port on its interface's side, and the supply pads of the east and
  south sides in their halves away from the keep-out,
- each SRAM in its column and orientation, fixed, and each facing pair
  across its channel,
- the crossings of each SRAM band within its corridors' capacity at 2.5
  tracks an um, and every corridor at least 60 um wide,
- signals routed on Metal1 to Metal5, with no port pin or signal wire above
  Metal5.

``make check-floorplan-negative`` builds a database from the placed one with
cache bank 0 turned to R0 and one cell moved into the keep-out
(``tests/cases/floorplan_misplaced.tcl``), and passes only if the check
fails it.

Clock tree check
----------------

``make check-clocks`` measures the clock trees of the final layout in each
mode (``func``, ``shift`` and ``bist``) at each corner (slow, typical and
fast). ``scripts/check_clocks.tcl`` starts one OpenROAD session for each
mode and corner, because with several corners loaded a generated clock's
latency mixes them. A session reads the corner's Liberty, the database, the
mode's SDC with ``::clock_tree_built`` set, and then the parasitics.

=============== ====================================== ================================================
Variable        Default                                Use
=============== ====================================== ================================================
``ODB``         ``build/ats_chip/final/ats_chip.odb``  the database that is measured
``PARASITICS``  ``spef``                               ``spef``, ``extract`` or ``placement``
``SPEF_DIR``    ``build/signoff/ats_chip/parasitics``  sign-off's SPEF of each corner, for ``spef``
=============== ====================================== ================================================

With ``spef`` the check reads the SPEF that ``signoff run`` extracted for
each corner, so you run it after sign-off. With ``extract`` it extracts the
layout once with the kit's rules, as the routing stage does, and uses the
same nominal RC at every corner. ``placement`` estimates the wires from the
placement and serves only for a database that is not yet routed.

The sinks are the clock pins of the flip-flops and the clock inputs of the
SRAMs. Each sink belongs to the tree of the clock pad that drives its root,
so in ``shift`` mode, where ``clk_core`` drives all three trees through the
test clock muxes, every sink still counts in its own tree. ``pat_clk``
reaches no register, and its sink is the core-side input of its pad. The
scan lockup latches pass data on the low phase of the clock, so their
arrivals are printed but kept out of the skew.

For each clock and tree the check reads the late arrival of the rising
clock edge at every sink, with the SDC's 5% derate. The insertion delay is
given as the least, mean and greatest arrival, and the skew is the greatest
less the least. ``report_clock_skew`` is not used for this, because it
takes the capture arrival early and adds the clock uncertainty. On the
routed database of this revision it gave 1.84 ns for ``clk_core``, where
the late arrivals spread by 1.51 ns.

The slew is read at every connected pin that a clock reaches: pads, test
clock muxes, buffers, clock gates, antenna diodes and sinks, and the
pattern output muxes, where ``clk_link`` is the data. Each pin is held to
the limit that the timer applies there, which is the kit Liberty's
``max_transition`` unless an SDC sets a tighter one with
``set_max_transition -clock_path``. None of the SDCs sets one at present.
The Liberty limit is 2.507 ns on the standard cells and, at the SRAMs'
clock inputs, 0.595 ns (slow), 0.476 ns (typical) and 0.38 ns (fast). The
pads' board-side pins are not judged, since the board's 10 pF sets their
slew and the port budgets cover them.

The targets are in ``scripts/clock_targets.tcl``.

=================== =========== ==============================================
Figure              Target      Applies to
=================== =========== ==============================================
Skew                0.35 ns     the ``clk_core`` tree, every mode and corner
Skew                0.60 ns     the ``clk_link`` and ``spi_sclk`` trees
Insertion delay     3.0 ns      every tree at the slow corner
Slew                pin's limit every clock pin, every mode and corner
=================== =========== ==============================================

The check prints the earliest and latest sink of each tree and every miss,
and writes ``clocks.tsv`` under ``build/clocks/clocks/``, with one row for
each mode, corner, clock and tree. It fails on a miss. It also fails when a
session cannot run, a report line does not parse, a clock pin has no slew
limit, or a tree with a target is measured in no mode.

``make check-clocks-negative`` runs the ``func`` mode at the typical corner
with ``tests/cases/clock_targets_tight.tcl``, which sets the ``clk_core``
skew target to 1 ps, and passes only if the check fails on that skew.

Re-targeting check
------------------

``make check-retarget`` runs the testbench's ``workload`` and ``retarget``
runs on the final netlist (``NETLIST``, by default
``build/ats_chip/final/ats_chip.v``) and holds the port-to-port latency
that they print to the bound of 201.7 ns in the specification
(Re-targeting path, Port-to-port bound). ``scripts/check_retarget.tcl``
takes the bench's files and plusargs from ``design.json`` and builds it
with Verilator, as sign-off builds the bench, on the netlist with the kit's
Verilog models of the cells, pads and SRAMs (the SRAMs in their
``FUNCTIONAL`` form) and no delays.

The kit's cell models do not run unchanged in Verilator, so the script
writes a copy of them under ``build/clocks/retarget/`` with three changes:

- The ``specify`` blocks are removed.
- Each ``delayed_*`` input, which only a timing check would drive, is tied
  to its input.
- Each flip-flop and latch output passes a nonblocking copy, so that it
  changes only after every register clocked in the same instant has
  sampled. Without it the order of zero-delay events behind a buffered
  clock tree decides which register sees new data.

The pads' models declare their pad pin ``inout``, so Verilator's
``ASSIGNIN`` error is lowered to a warning. Every pick that the bench times
at the ports counts, and the ``retarget`` run must also print its worst
port-to-port latency. The check fails when a figure is above the bound or
missing, when a run does not end with ``BENCH PASS``, and when a run times
out. It writes ``retarget.tsv`` under ``build/clocks/retarget/``. The build
takes 5 to 8 minutes and the two runs about 3 minutes together.

``make check-retarget-negative`` builds a netlist from ``NETLIST`` with
three more link-domain registers behind each fail and measurement pad
(``tests/cases/retarget_extra_stage.tcl``), and passes only if the check
fails it on the bound. One register would not do, because the 160 ns that
the bench measures leaves two link cycles of margin under the bound.

Results
~~~~~~~

The figures below come from ``make signoff`` in run 028: the final
database and sign-off's SPEF of each corner for the clock check.

======================= ======== ============== ========= ================ ===========
Tree                    Mode     Insertion, max Skew      Worst slew       Result
======================= ======== ============== ========= ================ ===========
``clk_core``            all      2.659 ns       1.363 ns  1.475 ns         skew over
``clk_link``            ``func`` 3.798 ns       1.592 ns  1.655 ns         both over
``clk_link``            shift    3.773 ns       1.592 ns  1.655 ns         both over
``spi_sclk``            ``func`` 1.608 ns       0.012 ns  0.851 ns         pass
``spi_sclk``            shift    1.671 ns       0.012 ns  0.134 ns         pass
``pat_clk`` (pad input) ``func`` 2.291 ns       none      none             pass
======================= ======== ============== ========= ================ ===========

All figures are at the slow corner. The ``clk_core`` skew is also over its
target at the typical (1.094 ns) and fast (0.909 ns) corners, and the
``clk_link`` skew at the typical (0.978 ns) and fast (0.616 ns) corners. No
pin is over its slew limit. The worst ``clk_core`` slew is at the input of
a leaf buffer (``clkbuf_leaf_59_clock_tap_1_out``). The earliest
``clk_core`` sink is the clock input of ``u_cache_bank0`` (1.296 ns), and
the registers alone spread from 1.409 to 2.659 ns, the gated registers
latest. In shift mode the link tree hangs on the trunk through its own mux
tap, and its registers arrive 0.43 ns after the trunk's on average.

======================= ============================ ========== =============
Netlist                 Figure                       Bound      Result
======================= ============================ ========== =============
final, ``workload``     port-to-port, 2 picks        201.7 ns   160.0 ns
final, ``retarget``     port-to-port, 40 picks       201.7 ns   160.0 ns
final, both runs        ``retarget_cycles``          11         10
three added registers   port-to-port, ``retarget``   201.7 ns   220.0 ns, fails
======================= ============================ ========== =============

Metal checks
------------

Four layout targets of the specification are not measured by sign-off, so
the project measures them itself on the final layout: electromigration of
the supply grid, TM2.bR spacing, the width of the clock trunks and the
layers of signal wires. A fifth check measures the antenna rules on the
GDS with the metal and gates inside the SRAMs, which sign-off's antenna
check does not see. The rules are in ``scripts/metal.mk``, and every
check prints each item as it goes and fails on a miss or on anything that it
cannot read.

======================== ========================================= =====================================================
Target                   Runs                                      Reads
======================== ========================================= =====================================================
``check-em``             ``scripts/check_em.py`` (OpenROAD Python) ``METAL_ODB`` and signoff's ``ir/VDD.current.csv``,
                                                                   ``ir/VSS.current.csv`` in ``METAL_IR``
``check-tm2``            ``scripts/check_tm2.py`` (KLayout)        ``METAL_GDS``
``check-route-layers``   ``scripts/check_routing_layers.tcl``      ``METAL_ODB`` and the slow corner's Liberty views
``check-antenna``        ``scripts/check_antenna.py`` (KLayout's   ``METAL_GDS``, and ``METAL_DEF`` with the kit's LEFs
                         antenna deck, in a stricter copy)         to name the instance of each marked gate
``check-metal``          the four above
``check-ir``             ``scripts/ir_rails.py`` (OpenROAD Python) ``METAL_ODB`` and signoff's ``ir/VDD.voltage.csv``,
                                                                   ``ir/VSS.voltage.csv`` in ``METAL_IR``
======================== ========================================= =====================================================

``METAL_ODB`` and ``METAL_GDS`` default to ``build/ats_chip/final/``, and
``METAL_IR`` to ``build/signoff/ats_chip/ir``, which a full sign-off run
writes. You can point them at another run, for example
``make check-em METAL_IR=build/metal/signoff_ir/ir``. Run the checks after
``make gds`` and after sign-off's power and IR checks, since no rule here
rebuilds their inputs.

Electromigration
~~~~~~~~~~~~~~~~

Sign-off's IR check solves each supply net as a resistor network at the
workload's power and writes the current of every wire segment and via of
that network, in amperes. The check scales every current by 1.25 and holds
it to 42% of the DC current density of its layer in the technology LEF.
The LEF gives mA per um of width for a metal and mA per cut for a via. The
files give no widths or cut counts, so the check takes them from the
database:

- A segment is measured across the widest shape of the net that holds both
  of its ends. The shapes are the net's special wires, the metal of its
  vias, the supply pins of cells, pads and SRAMs, and the supply ports.
  Where no one shape holds both ends, the narrower end counts.
- The solver merges the nodes of a layer that lie within half its node
  pitch (ten routing pitches, at most 10 um) and adds up the cuts of the
  vias that it merges. The current of a via is therefore shared equally by
  every cut of that via layer that lies within that distance of its lower
  node, and each cut is judged on the sum of its shares.

A row whose layers are unknown, whose via joins layers that are not
neighbours, or which lies outside every shape or beside no cut, fails the
check. The report gives the five worst items of each layer with their net,
place, current and width.

Metal that only a standard cell's own pin holds (a supply finger inside the
cell) carries that cell's current alone, and its layout is the kit's. Those
items are printed apart under "inside standard cells" and are not held to
the limit. The pins of the SRAMs and pads are held to it, because the
grid's current can pass through them.

Note that the currents are those of sign-off's power corner (typical, by
default), not of the slow corner, and that the share of a merged via among
its cuts is an average, so a cut at the edge of a large array may carry
more than its share.

The report also gives the worst TopVia1, TopMetal1, TopVia2 and TopMetal2
item where each of the ten core supply pads meets the ring and the straps
(from the pad to 50 um inside the core), the worst item within 100 um of
the keep-out, and the margin left below the limit.

IR drop at 1.25 times peak
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-ir`` (``scripts/power.mk``) reads sign-off's
``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv`` in ``METAL_IR``. The grid
is a linear resistor network, so the drop at 1.25 times the power is 1.25
times the solved drop. The check gives the worst scaled drop of each rail
as a share of the supply, judged against the specification's 2% at the
slow corner's 1.08 V, lists the ten worst instances with their places and
writes a map of each rail to ``doc/images/ir_VDD.png`` and
``doc/images/ir_VSS.png``. It fails on a missing or unreadable file, on a
disagreement between the file's worst drop and sign-off's log, and on a
drop over 2%. ``make check-ir-negative`` must see it fail on a drop that
passes as solved and fails once scaled, and on an unreadable row.

TM2.bR
~~~~~~

TopMetal2 lines wider than 5 um must keep 5 um from TopMetal2 lines that
run beside them for more than 50 um. The check reads the final GDS, merges
drawn TopMetal2 (134/0) with its fill (134/22) and takes away any slits
(134/24), so that rings, straps, pad straps, the trunk, pads and fill are
all measured. The parts wider than 5 um are found by shrinking the metal by
2.5 um and growing it back. Each wide part is then measured against the
narrow metal and against the other wide parts, edge to facing edge, and a
pair closer than 5 um over a parallel run of more than 50 um is a marker.
Pin shapes (134/2) are not counted, because every pin of the stream lies on
drawn metal. The markers are printed with the cells that own the metal
beside them and written to ``build/metal/tm2_markers.lyrdb``, which you can
open in KLayout's marker browser over the GDS.

Clock trunk width and signal layers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The check finds the clock nets by query, starting from the ports
``clk_core``, ``clk_link`` and ``spi_sclk`` (``CLOCK_PORTS``). The pad net is
the net that the port's pad drives, and each tree level is the set of nets
driven from the level above through a unate combinational arc of a cell's
Liberty view, which passes a buffer, an inverter, a mux input or a clock
gate and ends at a register or at a mux select. The pad net and the first
two levels must have every wire segment and special wire at least twice the
minimum width of its layer, unless it lies wholly inside a wide segment of
the same net. Vias and the router's patches are counted but not judged.
For ``clk_core`` the two levels are the trunk nets ``clock_trunk_north`` and
``clock_trunk_east_west``.

Every net that is not a supply must have its wires, vias, patches and port
pins on Metal1 to Metal5. Only the two ``clk_core`` trunk levels may also
use TopMetal1 and TopMetal2. The check fails when the database holds no
routed signal net, and it lists the nets with two or more pins but no wire
(the ports that sit on their pads' pins), whose connection is judged by
sign-off's routing check.

Antennas on the GDS
~~~~~~~~~~~~~~~~~~~

The routed database's SRAM views give each input an ``ANTENNAGATEAREA``
but not the macro's own gates and wire, which ``check_antennas`` in the
flow and sign-off's antenna check therefore leave out. The kit's KLayout
deck (``antenna.drc``) measures them in the GDS, but it takes a net as
protected on every layer once any of its metal joins a diode or a driver.
``check-antenna`` runs a copy of that deck, written at run time into
``build/metal/antenna/``, in which a diffusion of more than 0.16 um2 (a
diode or a driver) counts on a layer only where the metal up to that layer
joins it: that layer's ratio is then zero, and every net is held to the
rules without a diode (Ant.b, a cumulative metal ratio of 200, and Ant.d,
a cumulative via ratio of 20). The check stops unless each of its edits of
the kit's deck applies exactly once. Every marker is a miss, with its rule,
the place of its gate, the cumulative ratio and the instance in which the
gate lies; none is let stand. The deck takes about half an hour on the
chip. The check fails on any marker, on a deck that ends with an error or
after three hours, and on a report that lacks a category of the 31 rules.

On run 071's GDS the check marked two gates inside ``u_hist_ram``, next
to its ``A_ADDR[1]`` pin, at 209.8 on Metal3 and 226.8 from Metal4 up, ten
markers in all (runs/072); the kit's own deck marked nothing there. Since
the diodes stage gives each SRAM input a diode of its own (the back-end
guide), the check marked nothing on run 074's GDS (runs/074).

Failing cases
~~~~~~~~~~~~~

Each check has a target that passes only if the check fails a bad input,
which is generated from the current one:

=============================== ==================================== ==================================================
Target                          Case                                 The check must report
=============================== ==================================== ==================================================
``check-em-negative``           ``tests/cases/em_overload.py``       a TopMetal1 segment of VDD at 1 A, and a Metal3
                                                                     segment where the die has no metal
``check-tm2-negative``          ``tests/cases/tm2_spacing.py``       exactly three markers among seven pairs of lines
``check-route-layers-negative`` ``tests/cases/route_layers_bad.tcl`` a minimum-width segment on the ``clk_core`` pad
                                                                     net, and a TopMetal2 segment on a signal net,
                                                                     each by the net's name
``check-antenna-negative``      ``tests/cases/antenna_cases.py``     the gate without a diode and the one whose diode
                                                                     only Metal2 joins, each on all seven metal
                                                                     layers, and not the gate whose diode its own
                                                                     Metal1 joins (14 markers)
=============================== ==================================== ==================================================

The antenna cases are a small GDS of their own, and their target also runs
in CI (``make ci``, beside the bench): three 0.13 um2 gates,
each with 60 um2 of Metal1 (a ratio of 461.5), one without a diode, one
whose diode joins through Via1 and Metal2 only, which the kit's own deck
counts on Metal1 too, and one whose diode is on its Metal1. The spacing cases are a small GDS of their own. They cover a wide line 3 um
from a narrow one over 100 um and over 40 um, fill 3 um away, 5 um away,
two 4.8 um and two 5.0 um lines 3 um apart, and two 6 um lines 3 um apart.

Results
~~~~~~~

The checks were run on the first final layout that ``make gds`` wrote from
the working tree after commit 853252a, repair stage included, and on
sign-off's power and IR checks of that layout (``signoff run --only power,ir``, typical corner, 50.7
mW at the workload). The three failing-case targets passed on the same
inputs.

==================== ====== ==========================================================================
Check                Result Worst item
==================== ====== ==========================================================================
Electromigration     pass   Metal1 rail of VSS at (892.26, 1341.90) um, 37.2% of the LEF figure
TM2.bR               pass   no marker among 32 wide TopMetal2 lines and 26,617 fill shapes
Trunk width          fail   7 of 10 nets with 1 to 8 minimum-width Metal2 segments at pins, 0.01 to
                            3.6 um long
Signal layers        pass   45,762 routed nets, none above Metal5 outside the ``clk_core`` trunk
==================== ====== ==========================================================================

The worst rail runs along the row of the ``clk_core`` taps, which sit at
about y = 1339 um. Every other layer of the grid stays under 10%.

=========== ============== ========================================
Layer       Worst use      Item
=========== ============== ========================================
Metal1      37.2%          rail, 0.164 mA over 0.44 um
Via1 to 4   6.0%           rail to strap stack, 0.024 mA a cut
Metal4      6.2%           SRAM supply pin, 0.349 mA over 2.81 um
Metal5      4.7%           SRAM strap, 0.379 mA over 4 um
TopVia1     4.2%           0.059 mA a cut
TopMetal1   3.1%           ring, 9.2 mA over 20 um
TopVia2     2.7%           0.266 mA a cut
TopMetal2   4.2%           strap at the west ring, 3.2 mA over 4.8 um
=========== ============== ========================================

The narrow clock segments are the detailed router's pin access, which it
draws at the default width whatever the net's rule: on the pads' ``p2c``
pins for ``core_clk_link`` and ``core_spi_sclk``, and on buffer and mux pins
of the tree roots and ``clock_trunk_east_west``. The ``clk_core`` pad net,
``clock_trunk_north`` and ``u_core.clk_link_root`` have none.

Not yet judged: the EM figures rest on sign-off's power of 50.7 mW, in which
the eight SRAMs together draw 0.08 mW, far below the plan's estimate of
10 mA a macro. Sign-off feeds VSS from its two pins on TopMetal2 only,
because the other three VSS pads leave on TopMetal1, so the VSS currents
are those of two pads.
