Foothill-ATS integration notes
==============================

Foothill-ATS is a 2,540 um square die in IHP SG13G2 with an 87-pad ring of
the kit's IO cells. It is timed for a 1.2 V core supply and a 3.3 V IO
supply at the typical corner. It takes three asynchronous clocks and three
asynchronous resets, and it talks to the tester over link ports on
``clk_link``, to the handler over six pins and to the host over SPI. This
guide gives what you need to place it on the instrument board and in its
package. The function behind the ports is given in the Foothill-ATS
specification and the Foothill-ATS interface, and the place of every pad in
the Foothill-ATS pad order.

Supplies
--------

The core and the IO ring have supplies of their own. Each signal pad takes
its core side from VDD and VSS and drives or receives at its bond pin on
IOVDD and IOVSS. The four rails run round the whole ring by abutment, so
every pad of a net is joined on the die.

====== ==== ======================== ================================================
Supply Pads Timed at (slow/typ/fast) Port pin
====== ==== ======================== ================================================
VDD    5    1.08 / 1.20 / 1.32 V     strap over each VDD pad, TopMetal2
VSS    5    0 V                      strap over each VSS pad, TopMetal1 on the north
                                     and south sides, TopMetal2 on the east and west
IOVDD  4    3.0 / 3.3 / 3.6 V        bond pin of each IOVDD pad
IOVSS  4    0 V                      bond pin of each IOVSS pad
====== ==== ======================== ================================================

The slow corner is at 125 C and the fast corner at -40 C. You must bond
every supply pad. The core grid and the pad straps are sized for
electromigration at 187.5 mW, which is 1.25 times the first power estimate
of 150 mW. At 1.08 V that is 173.6 mA on each core rail, or 34.7 mA a core
pad when all five pads of the rail carry their share (Foothill-ATS physical
design, Power grid). Sign-off's power check gave 110.74 mW in the
workload's peak window on run 056's layout, at the typical corner, of which
71.3 mW is in the pads.

Power-up and reset
~~~~~~~~~~~~~~~~~~

The project specifies no order between the core and the IO supplies. What
it does fix is the reset:

1. Keep ``rst_core_n``, ``rst_link_n`` and ``rst_spi_n`` low from power-up.
2. Hold ``test_mode``, ``scan_en`` and ``bist_mode`` low for functional
   operation. For the memory BIST, raise ``bist_mode`` before the core reset
   ends (see Memory BIST).
3. Start ``clk_core`` and ``clk_link``. The reset lengths below count their
   cycles, so both clocks must run for the whole of the minimum length.
   ``spi_sclk`` need not run.
4. Release the resets in any order. Each reset alone is specified
   (Foothill-ATS specification, Resets).

====================== =============================== ====================================================
Reset                  Minimum low time                Clears
====================== =============================== ====================================================
``rst_core_n``         8 ``clk_link`` cycles (160 ns), every core register. The sequencer goes idle, every
                       more than 18 ``clk_core``       cache tag is invalid, outstanding fill requests are
                       cycles                          forgotten, the rule slots are disabled and the
                                                       registers take their reset values, with
                                                       ``CTRL.fill_arm`` cleared and ``STATUS.abort`` set.
``rst_link_n``         8 ``clk_link`` cycles (160 ns), the link logic, the five FIFOs, outstanding fill
                       more than 18 ``clk_core``       requests, ``CTRL.fill_arm`` and the parametric
                       cycles                          summarizer. A running device test ends and
                                                       ``STATUS.abort`` is set.
``rst_spi_n``          40 ns with ``clk_core``         the SPI frame state, the request toggle and the held
                       running, no ``spi_sclk`` edge   request
                       needed
====================== =============================== ====================================================

SRAM contents, and so the descriptors, history and parametric words, are
kept through every reset. Cached bursts stay valid through a link reset.
The core and link resets are asserted asynchronously and released through
two-flop synchronizers in their own clock domains. ``rst_spi_n`` clears the
SPI logic directly and reaches the core through a synchronizer. The core
leaves reset on the third ``clk_core`` edge after ``rst_core_n`` rises (the
fourth if the first stage resolves late). The link inputs take their first beat on the third
``clk_link`` edge after the later of ``rst_core_n`` and ``rst_link_n``
rises, and every beat before it is dropped. While the link or the core is in
reset, every link output but ``pat_clk`` is low, and ``pat_clk`` keeps
running. Through a core or link reset alone the tester still returns the
result beats of the vectors sent before it, and after a reset of both it
returns none (Foothill-ATS interface, Fail results).

Clocks
------

================ ========= ================= ============================================================
Clock            Frequency Setup / hold      Source and use
                           uncertainty, ns
================ ========= ================= ============================================================
``clk_core``     118 MHz   0.25 / 0.05       every SRAM and all core logic, and the shift clock at 20 MHz
``clk_link``     50 MHz    0.6 / 0.05        the tester's system clock, for the link ports and the
                                             handler outputs
``spi_sclk``     20 MHz    1.5 / 0.05        the host's SPI clock, mode 0, idle low, may stop between
                                             frames
``pat_clk`` out  50 MHz    0.6 / 0.05        ``clk_link`` forwarded on its own pad with the pattern data
================ ========= ================= ============================================================

The three input clocks are asynchronous to each other, so you need not
derive one from another or align their phases. Data between them crosses in
Gray-coded FIFOs and toggle handshakes. While ``test_mode`` is high,
``clk_core`` also drives the link and SPI trees through test clock muxes, so
``clk_link`` and ``spi_sclk`` are not used in scan shift.

Port timing at the board
------------------------

Every budget below is the specification's and is measured at the pads, from
the edge at the clock's own pad, where the tester sees the clock. Every
output drives a 10 pF board load, and every input is timed with the kit's
16 mA output pad as its driver.

=============================================== ================= ===============================================
Ports                                           Reference         Budget
=============================================== ================= ===============================================
``fail_valid``, ``fail_site``, ``meas_valid``,  ``clk_link`` rise change between 2 ns and 10 ns after each edge
``meas_first``, ``meas_data``, ``fill_valid``,
``fill_data``
``fill_req``, ``hnd_done``, ``hnd_pass``        ``clk_link`` rise change between 0 ns and 12 ns after each edge
``pat_data``, ``pat_valid``                     both ``pat_clk``  change within 2 ns either side of each edge
                                                edges
``spi_mosi``, ``spi_cs_n``                      ``spi_sclk`` rise change between 0 ns and 20 ns after each edge
``spi_miso``                                    ``spi_sclk`` rise change between 0 ns and 25 ns after each edge
``hnd_start``, ``rst_core_n``, ``rst_link_n``,  none              asynchronous, synchronized on the die
``rst_spi_n``
``test_mode``, ``bist_mode``                    none              static in each mode
=============================================== ================= ===============================================

The pattern port is double data rate and edge aligned. Bits 15:0 of a vector
are driven while ``pat_clk`` is high and bits 31:16 while it is low, so each
half is stable from 2 ns after one ``pat_clk`` edge to 2 ns before the next.
At 50% duty that is 6 ns of each 10 ns half period, and your receiver must
sample inside it. ``pat_data`` is 0 while ``pat_valid`` is low.

On run 056's layout the pattern port meets its window at every corner.
Sign-off timing left 0.511 ns to spare on the setup side and 0.583 ns on
the hold side at the slow corner, and 0.769 ns and 1.088 ns at the fast
corner.

SPI is sampled and launched on the rising edge of ``spi_sclk``, and
``spi_miso`` is launched a full period ahead of your sample. Note that a
mode 0 host that changes ``spi_mosi`` on the falling edge of a 20 MHz
``spi_sclk`` at 50% duty does so 25 ns after the rising edge, later than the
20 ns that the chip is timed for.

Setting up over SPI
-------------------

A write frame is ``1``, a 15-bit word address and 64 data bits (80 bits). A
read frame is ``0``, the address, 8 turnaround bits and 64 data bits out (88
bits). Bits go most significant first, and every register is 64 bits wide.
The registers are listed in the Foothill-ATS interface (Registers). After
the resets, you set the chip up and start a device test in this order:

==== ============================ ================= =====================================================
Step Access                       Address           Data and what to wait for
==== ============================ ================= =====================================================
1    read ``ID``                  0x0000            0x4154_5300_0001_000E with ``RULE_SLOTS`` = 14
2    write ``STATUS``             0x0002            0x6A clears the sticky ``abort`` that the reset set,
                                                    and ``desc_rejected``, ``slot_rejected`` and
                                                    ``param_sat``
3    write ``CTRL.clear``         0x0001            0x4, with no device test running and the
                                                    measurement port idle, then read ``STATUS`` until
                                                    ``clear_busy`` (bit 7) is 0, about 4.4 us
4    write ``DESC[b]``            0x1000 + b        one descriptor for each burst in use
5    write ``SLOT_LO``,           0x0005, 0x0006,   staging bits 63:0, then bits 95:64, then the slot
     ``SLOT_HI``, ``SLOT_COMMIT`` 0x0007            number, for each rule slot in use
6    read ``STATUS``              0x0002            ``desc_rejected`` (bit 3) and ``slot_rejected``
                                                    (bit 5) must be 0
7    write ``HIST[b]``,           0x2000 + b,       only where a test needs preset history or
     ``PARAM_LO/HI[a]``           0x3000/0x4000 + a parametric words
8    write ``CTRL``               0x0001            ``fill_arm`` (bit 1) set and the first burst in bits
                                                    15:8, once the tester has discarded any fill request
                                                    from before the reset
9    write ``CTRL``               0x0001            the value of step 8 with ``start`` (bit 0) set, or
                                                    raise ``hnd_start``
==== ============================ ================= =====================================================

A write to ``CTRL`` writes every field, so the start in step 9 must carry
the ``fill_arm`` and ``start_burst`` of step 8. For burst 5 the two writes
are 0x0502 and 0x0503. The chip sends fill requests only while
``CTRL.fill_arm`` is 1, and a core or link reset clears it. Set it again
only after the tester has dropped its old requests, so that an old return
can't be taken for a new request.

``hnd_done`` falls when the test starts and rises one link cycle after
``hnd_pass`` has settled at its end. ``STATUS.pass`` (bits 15:12),
``SITE_FAILS``, ``COUNTERS`` and ``RETARGET`` then give the results. A start
is ignored while a test runs or while the link is in reset, and
``hnd_start`` starts a test only on a rising edge that the core sees after
it has seen the pin low.

Test modes
----------

=========== ============= ============= ============= ===============================================
Mode        ``test_mode`` ``scan_en``   ``bist_mode`` Clocks
=========== ============= ============= ============= ===============================================
``func``    0             0             0             all three
``shift``   1             1             0             ``clk_core`` at 20 MHz
``capture`` 1             0             0             ``clk_core`` at 20 MHz
``bist``    0             0             1             ``clk_core``, and ``clk_link`` for ``hnd_done``
=========== ============= ============= ============= ===============================================

``test_mode`` and ``bist_mode`` stay constant within a mode. A scan test
alternates ``shift`` and ``capture``. You lower ``scan_en`` for each
capture cycle and raise it again to shift. Capture cycles are timed as mode
``capture``.

Scan shift
~~~~~~~~~~

Scan is full, on four chains shifted by ``clk_core`` at 20 MHz. The lengths
are the specification's, and the scan stage lists every element of each
chain in order in ``build/ats_chip/scan/chains.txt``.

===== ================ ================ ======
Chain Scan in          Scan out         Flops
===== ================ ================ ======
0     ``fill_data[0]`` ``pat_data[0]``  1,597
1     ``fill_data[1]`` ``pat_data[1]``  1,597
2     ``fill_data[2]`` ``pat_data[2]``  1,597
3     ``fill_data[3]`` ``pat_data[3]``  1,597
===== ================ ================ ======

The tester changes the scan inputs between 2 ns and 10 ns after each rising
edge of ``clk_core``, and the scan outputs change between 0 ns and 12 ns
after it. The same budgets hold for every other pin in this mode and in
``capture``. The tester holds ``rst_core_n``, ``rst_link_n`` and
``rst_spi_n`` high for the whole of a scan test, through shift and capture
cycles alike, because the resets reach every flop straight from their pins
while ``test_mode`` is high. A pattern may pulse a reset only in a capture
cycle with ``clk_core`` stopped.

During shift ``pat_clk`` is held low, and ``pat_data`` and ``pat_valid``
change only after a rising edge of ``clk_core``. ``pat_data[15:4]`` and
``pat_valid`` show the shifted contents of the pattern output registers,
and ``spi_miso`` shows the SPI shift register's scan data. The tester
compares only ``pat_data[3:0]``. ``spi_cs_n`` does not clear the SPI frame
state in this mode.

Memory BIST
~~~~~~~~~~~

With ``bist_mode`` high, the BIST starts when the core reset ends. It runs
March C- over the four cache banks and then the four 256x64 SRAMs, and ends
15,400 core cycles later, about 130.5 us at 118 MHz. ``hnd_done`` then shows
done and ``hnd_pass[0]`` pass. These are link outputs, so ``clk_link`` must
run and ``rst_link_n`` must be high for them to show. You can read the same
result over SPI in ``STATUS``: ``bist_done`` (bit 8), ``bist_pass`` (bit 9)
and ``bist_fail_group`` (bits 11:10, bit 10 for the cache banks and bit 11
for the other SRAMs).

In functional mode you start the BIST by writing 0x8 to ``CTRL``, which
also clears ``fill_arm``. Do this only with no device test running and with
the fill, fail and measurement ports idle, because their inputs are not taken while it runs. The March
overwrites every SRAM, so after it you must reset the core and load the
descriptors, rules and any parametric words again.

Pad ring and keep-out
---------------------

The Foothill-ATS pad order gives every pad with its number, side, centre,
cell and domain. Pattern outputs are on the east side, fail and parametric
inputs on the north, fill on the west, and SPI, handler, clocks, resets and
test pins on the south. ``clk_core`` is at the middle of the south side.
Inputs use ``sg13g2_IOPadIn``, the pattern port ``sg13g2_IOPadOut30mA`` and
every other output ``sg13g2_IOPadOut16mA``. No output is tri-stated.

Every core VDD pad stands beside a VSS pad, and every IOVDD pad beside an
IOVSS pad. The pad numbers below are those of the pad order, read from run
056's layout (the same pads and places as runs 036, 044 and 054).

===== ===================== ================ ==========================================================
Side  Core pairs            IO pair          Place
      (VDD, VSS)            (IOVDD, IOVSS)
===== ===================== ================ ==========================================================
north 87 and 86, 68 and 67  80 and 79        a core pair at each end, the IO pair between the fail and
                                             measurement pads
east  57 and 58             62 and 63        upper half, away from the keep-out
south 26 and 27             30 and 31        west half, away from the keep-out
west  13 and 12             22 and 21        the core pair at mid-side facing cache banks 3 and 0, the
                                             IO pair at the south end
===== ===================== ================ ==========================================================

The kit has no bond pad view, so the layout holds no bond pads. You add
them in the 140 um band between the pads and the die edge, which also holds
the seal ring, and you must clear the fill of that band where they go.

Temperature sensor keep-out
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A 250 x 250 um square at the core's south-east corner is held for the analog
group's temperature sensor. In die coordinates, with the origin at the die's
south-west corner as in the pad order, it runs from (1,910.00, 381.78) to
(2,160.00, 631.78) um. It holds nothing of this design:

- no standard cell or macro, since it is blocked for placement and the
  rows under it are cut,
- no wire or via on any layer from Cont and Metal1 to TopMetal2, since each
  of these layers carries a routing obstruction over it,
- no supply metal, since the core straps stop at its edges and the straps
  cut there are fed from their other end,
- no fill of any layer, since the GDS marks it with NoMetFiller,
  Activ:nofill and GatPoly:nofill.

The core ring passes outside it, on TopMetal1 along the core's east edge and
on TopMetal2 along its south edge. The pads that face it are signal pads
(``pat_data[3:0]`` on the east side, ``hnd_pass[3:0]`` on the south), and
the supply pads of both sides stand in their halves away from it. The
project does not specify how the sensor is supplied or wired out of the
keep-out. ``make check-floorplan-final`` found no instance, row, supply
shape or signal wire in the keep-out on run 056's final layout, and found it
blocked on every routing and cut layer.

Hand-off views
--------------

``make views`` writes what you take into the package and board design under
``build/ats_chip/views/``. These are Liberty timing models of the chip at
the three corners, the abstract LEF, the constraints, the final netlist,
the parasitics and the GDS with its seal ring and fill. The files are
listed in Clock trees, routing and finishing (Hand-off views). ``make
pad-order`` writes the pad order from the final layout.

The timing models are written under the ``func`` constraints, which drive
every input from a 16 mA pad driver (the tester's) and load every output
with 10 pF. Their arcs are single values that already hold that driver's
edge at the pins, so give your board tool no second driver on the inputs.
Written with no driver, the fast model of run 044 differs by up to
0.196 ns (0.087 ns on average over its 158 values), and the minimum
clock-tree arcs of ``clk_core`` read 0.023 ns less rising and 0.191 ns less
falling.

Known limits
------------

As of run 061 (release 1.6) the sign-off command passes, and two of the
project's own checks still miss (clock skew and insertion, utilization of
the final layout), and the README lists each
open target with its figure. These limits of the function hold by design:

- The chip must be the only device on its SPI bus, because ``spi_miso`` is
  driven at all times. A shared bus needs a buffer on the board, enabled
  from ``spi_cs_n``.
- A lost or corrupted fill header is not recovered. The oldest request is
  then never answered and filling stops until a core or link reset.
- The compare of a waiting burst can use a measurement that arrived after
  the burst's last result. The pick is independent of the clock phases only
  when no measurement arrives between the last result and the compare.
- Measurements that arrive during ``CTRL.clear`` can overflow the
  measurement FIFO and are lost without a count.
- Fill, fail and measurement inputs that arrive during a BIST are not
  taken, and their FIFOs can fill.
- Scan does not test the stuck-at-1 faults of the flops' reset pins unless
  a pattern pulses a reset in a capture cycle. The scan enable is not timed
  as a switching signal in any mode.
