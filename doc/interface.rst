Foothill-ATS interface
======================

Foothill-ATS exchanges patterns, fail results, measurements and fill data
with the tester over link ports on ``clk_link`` and reports each device test
to the handler. You control it over SPI through 64-bit registers. The
function behind the ports is given in the Foothill-ATS specification.

Ports
-----

All signal pads are kit IO cells. Inputs use ``sg13g2_IOPadIn``, the pattern
port ``sg13g2_IOPadOut30mA`` and every other output, ``spi_miso`` included,
``sg13g2_IOPadOut16mA``. No output is tri-stated.

================== ===== ===== ======= ============================================================
Port               Dir   Width Side    Function
================== ===== ===== ======= ============================================================
``pat_clk``        out   1     east    forwarded ``clk_link``, edge-aligned with ``pat_data``
``pat_valid``      out   1     east    the vector on ``pat_data`` in this cycle is valid
``pat_data``       out   16    east    DDR vector, bits 15:0 while ``pat_clk`` is high and 31:16 while it is low, scan out on bits 3:0
``fail_valid``     in    1     north   one fail result in this link cycle
``fail_site``      in    4     north   bit ``s`` is 1 when site ``s`` failed the vector
``meas_valid``     in    1     north   a measurement beat in this link cycle
``meas_first``     in    1     north   first beat of a measurement
``meas_data``      in    8     north   measurement beat
``fill_valid``     in    1     west    a fill beat in this link cycle
``fill_data``      in    16    west    fill beat, scan in on bits 3:0
``fill_req``       out   1     west    serial fill request
``spi_sclk``       in    1     south   SPI clock, mode 0, idles low
``spi_cs_n``       in    1     south   SPI select, active low
``spi_mosi``       in    1     south   SPI data in
``spi_miso``       out   1     south   SPI data out, always driven, low while ``spi_cs_n`` is high
``hnd_start``      in    1     south   asynchronous start of a device test, rising edge
``hnd_done``       out   1     south   device test finished
``hnd_pass``       out   4     south   bit ``s`` is 1 when site ``s`` passed
``clk_core``       in    1     south   118 MHz core clock, and the shift clock
``clk_link``       in    1     south   50 MHz link clock
``rst_core_n``     in    1     south   core reset, active low
``rst_link_n``     in    1     south   link reset, active low
``rst_spi_n``      in    1     south   SPI reset, active low
``test_mode``      in    1     south   1 in ``shift`` mode
``scan_en``        in    1     south   scan shift enable
``bist_mode``      in    1     south   1 in ``bist`` mode
================== ===== ===== ======= ============================================================

Link ports
----------

Every link input is sampled on the rising edge of ``clk_link`` and every
link output but the pattern port is launched on it. The pattern port is
double data rate and moves at both edges. While the link or the core is in reset, every
input beat is dropped and every link output but ``pat_clk`` is low. The
first beat taken after a reset is given in the Foothill-ATS specification
(Resets).

Fail results
~~~~~~~~~~~~

The tester returns one result beat for each vector that the chip sent, in
order, with ``fail_valid`` high and ``fail_site`` giving the failing sites.
Passing vectors also return a beat, with ``fail_site`` zero. A beat that
arrives while no burst is waiting for results is dropped and counted in
``COUNTERS.dropped``.

A vector is sent when ``pat_valid`` is high for its whole link cycle, so a
vector that a reset cuts short is not sent and gets no beat. The tester
must also return the beats of vectors sent before an abort, a core reset or
a link reset, however late they come. The chip drops them and never counts
them for a later test (Foothill-ATS specification, Device test flow).
After a reset in which the core and link resets are both active, as at
power-up, the tester returns no beat for a vector sent before it.

Measurements
~~~~~~~~~~~~

A measurement is three consecutive beats with ``meas_valid`` high.

==== ============== ================================
Beat ``meas_first`` ``meas_data``
==== ============== ================================
1    1              site in bits 7:6, test in bits 5:0
2    0              value bits 15:8
3    0              value bits 7:0
==== ============== ================================

Idle cycles may stand between the beats. A ``meas_first`` beat before a
frame is complete drops the open frame and starts a new one. A beat with
``meas_first`` low and no frame open is dropped. Each drop counts in
``COUNTERS.meas_errors``.

Fill requests and returns
~~~~~~~~~~~~~~~~~~~~~~~~~

``fill_req`` idles low. A request is a start bit of 1 followed by the burst
number, most significant bit first, nine link cycles in all. Requests follow
each other with at least one idle cycle between them.

The tester returns the bursts in request order. Each return is preceded by
at least one idle cycle (``fill_valid`` low) and is contiguous. It holds a
header beat ``{0x5A, burst}`` and then four beats a line, bits 15:0 of the
line first. A line holds vector 0 in bits 31:0 and vector 1 in bits 63:32.
The return ends with the next idle cycle, and ``fill_data`` is ignored in
that cycle. Beats are dropped until a header matches the oldest outstanding
request. A return with too few or too many beats is discarded and counted in
``COUNTERS.fill_errors``, and its burst is requested again if it is still
wanted.

Requests are sent only while ``CTRL.fill_arm`` is 1, which a core or link
reset clears.

A lost or corrupted header is not recovered. The oldest request is then
never answered, every later return is dropped, and filling stops until a
core or link reset. This is a known limit.

Pattern output
~~~~~~~~~~~~~~

``pat_clk`` is ``clk_link`` forwarded through the same output stage as the
data, so ``pat_data`` and ``pat_valid`` change within 2 ns of each
``pat_clk`` edge. A vector's bits 15:0 are driven while ``pat_clk`` is high
and bits 31:16 while it is low. ``pat_valid`` stays high for both halves,
and ``pat_data`` is 0 while ``pat_valid`` is low. ``pat_clk`` keeps running
while the link or the core is in reset.

In ``shift`` mode ``pat_clk`` is held low, and ``pat_data`` and ``pat_valid``
change only after a rising edge of ``clk_core``, within the 12 ns
clock-to-out of every other output. ``pat_data[3:0]`` carry the scan
outputs, and the other pattern pins show the shifted contents of the output
registers.

Handler
~~~~~~~

``hnd_start`` is asynchronous and is synchronized into the core. A rising
edge starts a device test when the sequencer is idle. ``hnd_done`` falls when
a test starts and rises when it ends. After ``CTRL.abort`` it rises once the
vectors already queued have left the pattern port, and no vector of the
ended test follows (Foothill-ATS specification, Device test flow).
``hnd_pass`` is updated one link cycle before ``hnd_done`` rises and stays
stable until the next test ends.
``hnd_done`` is low for at least one link cycle between two results, because
the link side clears it in the cycle in which it loads new pass bits and
raises it a cycle later. In ``bist`` mode ``hnd_done`` shows BIST done and
``hnd_pass[0]`` BIST pass, and ``hnd_pass[3:1]`` are 0.

SPI
---

SPI is mode 0. ``spi_mosi`` is sampled on the rising edge of ``spi_sclk``,
and ``spi_miso`` is launched on the rising edge, a full period ahead of the
host's sample on the next rising edge. Bits go most significant first.
``spi_cs_n`` high ends a frame and clears the bit counter.

====== ==================================================================== ==========
Frame  Bits                                                                 Length
====== ==================================================================== ==========
write  ``1``, address (15 bits), data (64 bits)                             80 bits
read   ``0``, address (15 bits), 8 turnaround bits, data out (64 bits)      88 bits
====== ==================================================================== ==========

A write frame issues its request on the 80th rising edge, and the
Foothill-ATS specification (section Pattern cache) gives the ``clk_core``
edges at which the core takes it and a descriptor write takes effect. A read
request is sent to the core on the 16th rising edge, and the core has eight
SPI periods (400 ns) to return the data. It returns every read within
186 ns, as the specification derives (section SPI read deadline). The data
bits appear on ``spi_miso`` from the 24th rising edge on, each valid for the host's sample at the following rising edge. You
may start the next frame at once. The chip takes exactly one access a
frame, and the held request stays valid until the core has taken it, or
until a core or SPI reset drops it, even if ``spi_cs_n`` rises right after
the last edge. A frame cut short does nothing.

``spi_miso`` is driven at all times. It is low while ``spi_cs_n`` is high or
``rst_spi_n`` is low, and during a frame it carries bit 63 of the SPI shift
register, which holds data only from the 24th rising edge of a read. You
must ignore it at every other time. In ``shift`` mode it follows the scan
data of that register. The path from ``spi_cs_n`` through the frame clear
to ``spi_miso`` is not timed, since the host samples no earlier than the
24th edge after ``spi_cs_n`` falls.

The chip must be the only device on its SPI bus, because ``spi_miso`` is
never released for another device to drive. The kit's tri-state output pads
are characterized only up to 10 pF at the pad, which the board's 10 pF and
the pad's own pin capacitance (0.25 pF) together exceed, so ``spi_miso``
uses the plain 16 mA output pad, whose tables reach 15 pF. A board that needs a shared bus must put its own
buffer with an enable from ``spi_cs_n`` on ``spi_miso``.

Registers
---------

Addresses are 15-bit word addresses and every register is 64 bits wide.
Unlisted bits read 0 and ignore writes. A W1C bit is cleared when you write
1 to it.

======== ================ ====== ===================================================
Address  Name             Access Contents
======== ================ ====== ===================================================
0x0000   ``ID``           R      0x4154_5300_0001_0000 ORed with ``RULE_SLOTS``
0x0001   ``CTRL``         RW     control
0x0002   ``STATUS``       R/W1C  status
0x0003   ``RETARGET``     R/W    bits 7:0 last, 15:8 max, and a write clears max
0x0004   ``COUNTERS``     R/W    15:0 dropped, 31:16 fill_errors, 47:32 meas_errors, each saturating at 65,535, and a write clears all three
0x0005   ``SLOT_LO``      W      staging bits 63:0 of a rule slot, reads 0
0x0006   ``SLOT_HI``      W      staging bits 95:64 of a rule slot in bits 31:0, reads 0
0x0007   ``SLOT_COMMIT``  W      bits 4:0 give the slot to commit the staging register to, reads 0
0x0008   ``SITE_FAILS``   R      fail count of sites 0 to 3 of the last ended burst, 16 bits each, saturating at 65,535
0x1000+b ``DESC[b]``      RW     descriptor of burst ``b`` (0 to 255)
0x2000+b ``HIST[b]``      RW     failing-run counts of burst ``b``
0x3000+a ``PARAM_LO[a]``  RW     minimum, maximum and sum of ``a = {site, test}``
0x4000+a ``PARAM_HI[a]``  RW     count and sum of squares of ``a``
======== ================ ====== ===================================================

After a core reset the registers at 0x0001 to 0x0008 read 0, except
``STATUS.abort``, which reads 1.

An access to an unlisted address reads 0 and does nothing. A commit to a
slot number at or above ``RULE_SLOTS`` is ignored, whether or not a test is
running, and leaves ``STATUS.slot_busy`` at 0.

``CTRL``
~~~~~~~~

===== ================ ==============================================================
Bits  Name             Function
===== ================ ==============================================================
0     ``start``        write 1 to start a device test, reads 0
1     ``fill_arm``     fill requests may be sent, cleared by a core or link reset
2     ``clear``        write 1 to zero the parametric and history SRAMs, reads 0
3     ``bist``         write 1 to run the memory BIST, reads 0
4     ``abort``        write 1 to end a running device test, reads 0
15:8  ``start_burst``  first burst of a device test
===== ================ ==============================================================

A write to ``CTRL`` writes every field. A write that sets ``start`` must
therefore also carry the ``fill_arm`` and ``start_burst`` that you want.

``STATUS``
~~~~~~~~~~

===== ==================== ============================================================
Bits  Name                 Meaning
===== ==================== ============================================================
0     ``running``          a device test is running
1     ``abort``            W1C, a test was aborted, or the core or the link was reset
2     ``desc_busy``        a descriptor write is pending
3     ``desc_rejected``    W1C, a descriptor write was refused
4     ``slot_busy``        a slot commit is pending
5     ``slot_rejected``    W1C, a slot write or commit was refused
6     ``param_sat``        W1C, a parametric count stepped from 65,534 to 65,535
7     ``clear_busy``       the SRAM clear is running
8     ``bist_done``        the memory BIST has finished
9     ``bist_pass``        the memory BIST found no fault
11:10 ``bist_fail_group``  bit 10 set when the cache banks failed, bit 11 when the other SRAMs failed (3 means both)
15:12 ``pass``             pass vector of the last device test
23:16 ``burst``            burst streaming now, or last streamed
===== ==================== ============================================================

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Requests
     - Outcome
   * - stream read and fill write on one cache bank
     - the stream read goes first, and the write waits one cycle; it also waits for a read that may be issued to its bank in that cycle, even if the lookup then misses
   * - engine and SPI on the descriptor SRAM
     - the engine goes first, then the fill controller, then SPI
   * - measurement update and SPI read of a parametric word
     - the update's write goes first, and SPI reads after it and sees the new word. While the read waits, at most one update that had not started when the read reached the summarizer goes ahead of it, and later measurements are updated after the read
   * - history update and SPI read
     - the update goes first, and SPI sees the new word
   * - SPI write and measurement update on one word
     - the order is free, and the word written last stays
   * - SPI write to a parametric word while ``CTRL.clear`` runs
     - the order is free
   * - SPI access to a history word while ``CTRL.clear`` runs
     - the SPI access goes first and sees the current word
   * - ``CTRL.clear`` while a clear runs
     - ignored
   * - ``rst_spi_n`` falls while a request waits for the core
     - the request is carried out whole or dropped, never in part or twice, and the held request is not taken again
   * - SPI access to an SRAM while the memory BIST runs
     - a read returns 0, and a write is dropped
   * - slot staging write or commit while a commit is pending
     - refused, and ``slot_rejected`` is set
   * - slot commit and a burst end
     - the commit waits for the next burst start or for idle
   * - any descriptor write
     - passes through the pending register, so ``desc_busy`` is high for at least one core cycle even when the write applies at once
   * - descriptor write of a streaming, next or filling burst, or during the re-targeting freeze (from the read of the last result to the tag lookup of the pick)
     - held pending, and applied when that is no longer so, at the edges that the Foothill-ATS specification gives (section Pattern cache)
   * - descriptor write while the engine waits to start a burst (after a miss, or with the burst record queue full)
     - held only for the waiting burst and the pending resume burst, and any other write is applied at the edges that the specification gives
   * - second descriptor write while one is pending
     - refused, and ``desc_rejected`` is set
   * - descriptor read while a write of the same burst is pending
     - returns the stored word, not the pending one
   * - descriptor write of a cached burst
     - applied, and the burst's cache blocks are freed
   * - an event and a W1C clear, or a ``COUNTERS`` or ``RETARGET`` write, in one cycle
     - the event wins, and the register reads its value after the clear plus that event
   * - ``hnd_start`` or ``CTRL.start`` while a test runs or while the link is in reset
     - ignored
   * - ``CTRL.abort`` while no test runs
     - ignored
   * - link reset and a test's last result, within four link cycles of its capture
     - the test either ends with its pass bits or is aborted with 0000
