Foothill-ATS specification
==========================

Foothill-ATS is an adaptive test sequencer for a production tester's
instrument board, and it serves four device sites. You load burst
descriptors and rules over SPI, and the chip streams pattern bursts to the
pin electronics. At the end of a burst that waits for its results, the rule
engine picks the burst that runs next from the fail results and measurements
of the four sites.

The chip is built flat as ``ats_chip`` in IHP SG13G2. ``ats_chip`` holds only
the pad ring and ``ats_core``, and ``ats_core`` holds all logic and the eight
SRAMs. The ports and registers are specified in the Foothill-ATS interface,
and the rules of the fill controller in the Pattern cache protocol.

Clocks
------

============ =========== ============================= =====================================================
Clock        Period      Setup / hold uncertainty       Clocks
============ =========== ============================= =====================================================
``clk_core`` 8.474 ns    0.25 / 0.05 ns                 every SRAM and every unit but the link and SPI logic
``clk_link`` 20.0 ns     0.6 / 0.05 ns                  input capture, fill request, pattern output, handler
``pat_clk``  20.0 ns     0.6 / 0.05 ns                  forwarded copy of ``clk_link`` on the pattern port
``spi_sclk`` 50.0 ns     1.5 / 0.05 ns                  SPI shift register and frame state
============ =========== ============================= =====================================================

The three input clocks are asynchronous to each other. In ``shift`` and
``capture`` mode ``clk_core`` runs at 50 ns and clocks every flop. The roots of the link and
SPI trees are test clock muxes (``ats_clock_mux``) that select ``clk_core``
while ``test_mode`` is high. ``clk_core`` is itself the shift clock, so its
root has no mux.

Modes
~~~~~

======== =============== ============= =============
Mode     ``test_mode``   ``scan_en``   ``bist_mode``
======== =============== ============= =============
func     0               0             0
shift    1               1             0
capture  1               0             0
bist     0               0             1
======== =============== ============= =============

``test_mode`` and ``bist_mode`` are static in each mode. A scan test
alternates ``shift`` and ``capture``, and ``scan_en`` falls for each capture
cycle. Capture cycles are timed as mode ``capture``, with ``clk_core`` at
50 ns clocking every tree, so the paths between the link, SPI and core
trees have setup and hold checks there.

Scan is full: every one of the 6,388 flops is a scan flop on one of four
chains, and no flop is left off. Chain ``i`` shifts in on ``fill_data[i]``
and out on ``pat_data[i]`` at 20 MHz on ``clk_core``, with ``test_mode`` and
``scan_en`` high. The chains are 1,597 flops long each.
Each passes from the link tree to the ``clk_core`` tree and on to the SPI
tree through a lockup latch at each change, and the resets come straight
from their pins while ``test_mode`` is high.

The tester holds ``rst_core_n``, ``rst_link_n`` and ``rst_spi_n`` high for
the whole of a scan test, through shift and capture cycles alike. The
bypass makes every reset pin of a flop follow its pad, so a chain never
clears itself from the shifted contents of a synchronizer, and because the
pads stay high no reset pin switches under the shift clock. A test pattern
may pulse a reset only in a capture cycle with ``clk_core`` stopped, so that
no recovery or removal check applies. Without such patterns the stuck-at-1
faults of the flops' reset pins are not tested by scan.

Crossings
~~~~~~~~~

Link and core traffic crosses in five asynchronous FIFOs (``ats_async_fifo``)
with Gray-coded pointers and two-flop synchronizers.

============ ============ ========================================================== =======
FIFO         Direction    Entry                                                      Depth
============ ============ ========================================================== =======
``fail``     link to core stale flag (1), measurement count (4), fail sites (4)        8
``meas``     link to core error flag (1), site (2), test (6), value (16)               8
``fill``     link to core beat type (2), data (16)                                     16
``pattern``  core to link one 32-bit vector                                            16
``fill_req`` core to link burst number (8)                                             4
============ ============ ========================================================== =======

The device test result crosses from core to link as a held 5-bit word (done
and the four pass bits) with a request toggle and an acknowledge toggle.
``hnd_start`` is synchronized into the core by two flops, and its rising
edge is detected there. The detector counts a rising edge only after the
synchronizer has shown the pin for a cycle after the core reset ends, so a
start needs ``hnd_start`` seen low first, and a level held high across a
reset starts no test. The SPI domain talks to the core over a toggle
handshake, described under Resets. Every crossing has a maximum delay of one
core period (8.474 ns) in the constraints.

SPI read deadline
~~~~~~~~~~~~~~~~~

A read frame issues its request on the 16th rising ``spi_sclk`` edge and
loads the read word (``spi_rdata``) into its shift register on the 24th,
400 ns later, with no synchronizer. The core must therefore have written
``spi_rdata`` well before the 24th edge, and it holds the word until the
next frame's request. The core counts its edges from the request as for a
descriptor write (section Pattern cache): edge 1 samples the changed toggle
and the core takes the request at edge 3. The table gives the edge that
writes ``spi_rdata``.

===================================================== ================ ==============
Read                                                  Written at edge  Longest wait
===================================================== ================ ==============
register, unlisted address, any SRAM during the BIST  4                none
``DESC``                                              8 to 17          9 cycles
``HIST``                                              7 to 10          3 cycles
``PARAM_LO``, ``PARAM_HI``                            8 to 19          11 cycles
===================================================== ================ ==============

The tag table and the rule slots have no SPI read path, and a slot register
reads 0 like the other registers. The waits come from the other users of
each SRAM:

* The descriptor SRAM serves a burst start, the look-ahead, the fill
  controller and a descriptor write ahead of an SPI read. An SPI read that
  has waited eight cycles goes ahead of all of them but a burst start, and
  the engine never starts bursts in two cycles running.
* The history SRAM serves the result counters' read at a run's first result
  and write-back after its last result ahead of SPI. Neither comes in two
  cycles running, and only a write-back can be followed at once by the other,
  so they hold an SPI access for at most two cycles. A ``CTRL.clear`` access
  that was granted the cycle before adds one more. SPI goes ahead of the
  clear.
* The parametric summarizer finishes the measurement update in progress
  (at most five more cycles) or leaves a clear step. A measurement that is
  then waiting is updated first (six cycles), and SPI is served before any
  later one (section Parametric summarizer).

Edge 1 comes at most two core periods after the 16th SPI edge, one for the
toggle path, which the constraints limit to a core period, and one for the
sample, and one period later if the first synchronizer stage resolves late.
Edge 19 is therefore at most 21 core periods (178 ns) after the 16th SPI
edge, and ``spi_rdata`` reaches the SPI flops at most one core period later
(186 ns). That leaves 214 ns before the 24th edge, far more than the clock
insertion difference of the two trees and the 1.5 ns SPI clock uncertainty.
The bounds hold in ``func`` mode. A BIST starts only from a frame of its own
or from the core reset, so it never begins while a read waits.

Device test flow
----------------

A device test starts on a rising edge of ``hnd_start`` or when you write 1
to ``CTRL.start``. The start is taken only when the sequencer is idle and
the link is out of reset, and it is ignored otherwise. The test streams
bursts from ``CTRL.start_burst``, and ``hnd_done`` falls when it starts. The
test ends after the last fail result of the burst that has the ``end`` flag.
``hnd_pass[s]`` is then 1 when site ``s`` failed no vector in any burst of
the test, and ``hnd_done`` rises one link cycle after ``hnd_pass`` has
settled.

A write of 1 to ``CTRL.abort`` ends a running test and sets
``STATUS.abort``. The stream engine stops at once, and the vectors already
in the pattern FIFO are still sent. ``hnd_done`` rises with ``hnd_pass`` at
0000 when the FIFO is empty, at most 28 link cycles (560 ns) after the last
``spi_sclk`` edge of the write. Up to 16 of these cycles are taken by the
vectors in the FIFO, one a cycle, and the rest by the crossings of the
write into the core and of the result back to the link. The last vector
has left the port before ``hnd_done`` rises, so no vector of the ended test
follows the rise, and you can start the next test at once. An abort while
no test is running does nothing.

A link reset during a test ends it in the same way, but the reset empties
the pattern FIFO, and ``hnd_done`` rises once the reset has ended, because
the link outputs are held low until then.

The run of the burst that an abort or a link reset ends writes back no
history, and ``SITE_FAILS`` keeps the counts of the last burst that ended
normally. A core reset also ends a running test (section Resets). The chip
counts the results owed for the vectors it has sent, through an abort and
through a reset of the core or of the link alone, so the results of the
ended test's vectors are dropped whenever they arrive, and the next test
counts only its own, also when it starts as soon as ``hnd_done`` rises or
as soon as the core reset has ended. The dropped results are counted in
``COUNTERS.dropped``, except those that arrive while the core or the link
is in reset. A reset in which the core and the link reset are both active,
as at power-up, clears the count. Which vectors the tester must answer is
given in the Foothill-ATS interface (Fail results).

Bursts and descriptors
----------------------

A burst is a sequence of pattern lines. A line is 64 bits and holds two
32-bit vectors, the low half first. Each of the 256 bursts has one 64-bit
descriptor in ``u_desc_ram``.

======= =============== ==================================================
Bits    Field           Meaning
======= =============== ==================================================
10:0    ``last_line``   length in lines minus 1 (1 to 2,048 lines)
18:11   ``next``        burst that follows in sequence
26:19   ``repeat``      extra plays of the whole burst (0 to 255)
27      ``wait``        wait for the burst's results and apply the rules
28      ``end``         last burst of the device test
35:29   ``l1_start``    inner loop first line, in units of 16 lines
42:36   ``l1_end``      inner loop last 16-line group
45:43   ``l1_count``    extra passes of the inner loop (0 disables it)
52:46   ``l2_start``    outer loop first line, in units of 16 lines
59:53   ``l2_end``      outer loop last 16-line group
62:60   ``l2_count``    extra passes of the outer loop (0 disables it)
63      reserved        stored and read back, no function
======= =============== ==================================================

The loops are 16-line grained, so a loop starts at line ``16*start`` and ends
at line ``16*end+15``. A loop whose end line lies beyond ``last_line`` is
never reached and has no effect. A loop's start group must not lie after
its end group.

At the end of each line the stream engine picks the next line in this
order:

1. If the line is the inner loop's end line and the inner loop has passes
   left, it goes to the inner loop's start line.
2. Otherwise, if the line is the outer loop's end line and the outer loop has
   passes left, it goes to the outer loop's start line and the inner loop's
   passes are restored.
3. Otherwise, if the line is ``last_line`` and plays are left, it goes to
   line 0 and both loops' passes are restored.
4. Otherwise, if the line is ``last_line``, the burst ends.
5. Otherwise it goes to the following line.

The number of vectors in one play of a burst is at most
2 x 2,048 x 8 x 8 x 256 (26 bits). Vector indices inside a burst count from 0
over every repeat and loop pass.

Pattern data
~~~~~~~~~~~~

A vector leaves the chip on ``pat_data[15:0]`` as two halves on the two
edges of one ``clk_link`` cycle. Bits 15:0 are driven while ``pat_clk`` is
high and bits 31:16 while it is low. ``pat_valid`` is high for the whole
cycle of a valid vector. The stream engine sends one vector a link cycle
while it has work and the pattern FIFO is not empty.

Cached bursts of two lines or more without the ``wait`` flag follow each
other with no idle cycle while the burst record queue has room, no enabled
rule slot has one of them as its ``source`` and the skip destination of
each is cached. Otherwise a full record queue, or the fill controller's
checks and evictions on the tag port, can hold a burst start. A chain of
1-line bursts without the ``wait`` flag starts a burst every five core
cycles at best, about 0.94 vectors a link cycle. A device test can have one
idle cycle after its second vector, whether its first burst was cached or
missed, because the third vector enters the pattern FIFO five core periods
(42.4 ns) after the first, 2.4 ns later than two link periods.

Each half is loaded into its own register half a period before it is shown.
Bits 15:0 of the vector at the head of the pattern FIFO are loaded on a
falling edge of ``clk_link``, and bits 31:16 of the same vector on the next
rising edge, which also pops it from the FIFO. The head cannot change
between the two edges, because the FIFO's pointers move only on rising edges
and no entry between the read and the write pointer is written. The valid
flag is held the same way, in ``low_valid`` and ``high_valid``. At every
``clk_link`` edge the output select moves, and one gate (``u_select_gate``,
output net ``pattern_select``) drives the selects of ``pat_clk``,
``pat_valid`` and the 16 data pins, so the back end can place it and one
buffer branch at the east pads. The register that the select leaves is
loaded on that same edge. If its new value reaches a mux before the select
does, the pin shows it briefly, always inside the 2 ns window around the
edge, which is where the port's timing allows the pins to move.

The low-half registers take their clock through a kit cell
(``u_low_clock``) that inverts ``clk_link`` while ``test_mode`` is low and
passes it while ``test_mode`` is high. In test mode every pattern register
is therefore a rising-edge flop, and the scan chains pass through them like
any other flop of the link tree.

A vector that is at the head of the pattern FIFO after a rising edge of
``clk_link`` is on the pins from the next rising edge, bits 15:0 in that
high phase and bits 31:16 in the low phase after it. This one link cycle is
the output stage's share of the port-to-port bound.

While ``test_mode`` is high the select is held low. ``pat_clk`` then stays
low, and the pins show the rising-edge registers (bits 31:16 and the valid
flag, with the scan outputs on ``pat_data[3:0]``), so in ``shift`` every
pattern pin changes only after a rising edge of ``clk_core``.

Sequence, next-in-sequence and look-ahead
-----------------------------------------

For the streaming burst ``C`` the next-in-sequence burst ``N`` is the pending
resume burst if a reorder left one, and otherwise ``C``'s ``next`` field.
When ``C`` starts, the descriptor of ``N`` is read into a look-ahead
register, so ``N``'s own ``next`` field (the skip destination ``S``) is known
at the pick.

When ``C`` has no ``wait`` flag it is followed at once by ``N`` and no rule
is applied. When ``C`` has the ``wait`` flag the stream engine stops after
``C``'s last vector, the rules are applied when ``C``'s last result arrives,
and the pick gives the next burst.

============ ================================= =========================
Winner       Next burst                        Pending resume burst
============ ================================= =========================
none         ``N``                             cleared
skip         ``S``                             cleared
jump         slot target                       cleared
reorder      slot target                       ``N``
============ ================================= =========================

The pending resume burst is cleared when the stream moves to it. A device
test starts with no pending resume burst.

A burst with the ``end`` flag is the last burst of the device test. The
stream stops after it whether or not its ``wait`` flag is set, and the test
ends after its last result with no pick.

Results and metrics
-------------------

Fail results come back one a vector, in order, one ``fail_valid`` beat each.
The result counters attribute them to bursts in the order the bursts were
streamed, through a four-entry queue of burst records (burst number, flags,
and the vector count that the stream engine fills in when the burst has
ended). The stream engine stalls when the queue is full. A result that
arrives while no burst record is open is dropped and counted in
``COUNTERS.dropped``.

Four metrics are kept per site for the burst whose results are arriving.

================ =====================================================================
Metric           Meaning
================ =====================================================================
0 fail count     vectors failed by the site in this burst, saturating at 65,535
1 first fail     index of the site's first failing vector, saturating at 65,534 (65,535 means none)
2 measurement    the site's latest measurement value (any test)
3 failing runs   earlier runs of this burst in which the site failed, from history (counted since the word was last cleared or written)
================ =====================================================================

A run is one streaming of a burst to its end, every repeat and loop pass
included. The burst's history word is read when the run's first result is
counted. When the run's last result has been counted, the word is written
back with each site's count increased by one if that site failed in this
run, saturating at 65,535. The result counters then take no result for two
core cycles, so that the write-back lands before the next run reads its
history. A burst that is streamed twice in a row therefore sees its own
first run's write-back.

Measurements in the compare
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each fail FIFO entry carries the link side's 4-bit count of completed
measurements, up to and including the link cycle in which the result was
captured. The compare of a waiting burst goes ahead once the count of
measurements taken by the core has reached the count carried by the burst's
last result. The two counts are compared modulo 16, and the count is
reached when (taken - carried) mod 16 is less than 8.

Note that the parametric summarizer takes measurements on its own. A
measurement that arrived after the last result can therefore already be in
the latest-measurement register when the compare runs, and the compare then
does not use exactly the set of measurements that the link side stamped.
This is a known limit. The pick is independent of the phase of the pointer
synchronizers only when no measurement arrives in the cycles between the
last result and the compare.

Rules
-----

``RULE_SLOTS`` slots are held in registers. Each slot has 96 bits.

======== =============== ==========================================================
Bits     Field           Meaning
======== =============== ==========================================================
15:0     ``thr0``        threshold for metric 0 (fail count)
31:16    ``thr1``        threshold for metric 1 (first fail)
47:32    ``thr2``        threshold for metric 2 (measurement)
63:48    ``thr3``        threshold for metric 3 (failing runs)
71:64    ``op``          two bits a metric, metric 0 in bits 65:64 (0 ignore, 1 greater than, 2 less than, 3 equal)
75:72    ``site_mask``   sites that take part
76       ``all``         every masked site must match when 1, any masked site when 0
77       ``enable``      the slot takes part
85:78    ``source``      the slot applies when this burst ends
87:86    ``action``      0 skip, 1 jump, 2 reorder, 3 reserved (no match)
95:88    ``target``      the burst for jump and reorder
======== =============== ==========================================================

A site matches when every metric whose ``op`` is not 0 compares true
(``metric op threshold``, unsigned). A site with every ``op`` at 0 matches.
A slot matches when it is enabled, its ``source`` is the ending burst, its
``action`` is not 3, its ``site_mask`` is not 0, and its masked sites match
(all of them or any of them). The lowest-numbered matching slot wins.

You write a slot through a 96-bit staging register with two SPI writes
(``SLOT_LO`` and ``SLOT_HI``) and a commit (``SLOT_COMMIT``). The commit of
a slot below ``RULE_SLOTS`` is held in a core-side pending register and
applied whole, in one cycle, when the sequencer is idle or at the next
burst start, never between the burst end and the pick. While a commit is
pending ``STATUS.slot_busy`` is 1, and a write to ``SLOT_LO``, ``SLOT_HI``
or ``SLOT_COMMIT`` is refused and sets ``STATUS.slot_rejected``.

Pattern cache
-------------

The cache holds 2,048 lines in four 512x64 banks. Bank ``b`` holds the lines
whose cache line address has ``addr[1:0] = b``, at bank address
``addr[10:2]``. The cache is managed in 32 blocks of 64 lines. A burst
occupies ``ceil(lines/64)`` blocks, taken lowest-free first, so a burst of
up to 2,048 lines fits.

The tag table (``ats_cache_tags``) has one entry a block, with its state
(free, filling or valid), owner burst, the block's position within the
burst and a last-block flag. The lookup of burst ``B`` at position ``k``
compares all 32 owners and positions at once and returns the block that
holds lines ``64k`` to ``64k+63`` of ``B`` if that burst is valid. The count
of free blocks is kept in a register that follows every allocation and
release.

Filling
~~~~~~~

A fill request first checks that its burst is neither cached nor filling and
reads the burst's length from the descriptor SRAM. It then allocates the
burst's blocks, the lowest-numbered free block first and one block a cycle,
and only then sends the burst number to the ``fill_req`` FIFO and joins the
four-entry outstanding queue. The burst counts as filling from its first
allocated block. When free blocks are short and no burst may be evicted,
the request waits.

Fill data arrives as beats, a header and then four beats a line, low 16
bits first. A header is the first valid beat after an idle cycle, with
``fill_data[15:8] = 0x5A`` and the burst number in ``fill_data[7:0]``. The
capture drops beats until a header matches the oldest outstanding request.
The return ends at the next idle cycle. If it held exactly the burst's
lines, the burst's blocks become valid. Otherwise its blocks are freed and
``COUNTERS.fill_errors`` is increased, and the fill controller then forms
the protected set again and prefetches it, or requests the missed burst
again after a miss (section Protected set and eviction). The burst is thus
requested again only while it is still wanted.

A line that finds no filling block for it is dropped and counted in
``COUNTERS.fill_errors``. This is not expected to happen, because the blocks
of a filling burst are neither evicted nor freed by a descriptor write.

Fill requests are sent only while ``CTRL.fill_arm`` is 1. A core or link
reset clears it. You set it again once the tester has discarded its old
requests, so that an old return can't be taken for a new one.

Protected set and eviction
~~~~~~~~~~~~~~~~~~~~~~~~~~

At each burst start, and again after a discarded return unless a missed
burst waits, the fill controller forms the protected set from these bursts:

* ``N``, which is the pending resume burst when a reorder left one,
* ``S``,
* the target of every enabled slot whose ``source`` is the streaming burst,
  whatever the slot's action.

The slot targets are taken from the slot table as it stands at that time.
During a test the table changes only at a burst start, because a slot
commit made during a test is applied at the next burst start. A set formed
after a discarded return while no test runs can therefore hold targets that
the last burst start did not.

It prefetches each member that is neither cached nor filling, in the order
``N``, ``S``, then the slot targets in slot order. When free blocks are
short it evicts whole bursts, the owner of the lowest-numbered valid block
first, skipping the streaming burst and the protected set. Each eviction
takes two core cycles.

Nothing is evicted, and no descriptor write is applied, from cycle 3 to
cycle 7 of the re-targeting path (from the read of the last result to the
tag lookup of the pick, which comes later when cycle 5 waits for the
measurement count). The picked burst counts as the streaming burst from
the edge that registers the pick, at the end of cycle 6.

When the picked burst misses, the protected set shrinks to that burst alone,
prefetches not yet sent are dropped, and every other cached burst may be
evicted. The same holds for the burst that follows a burst without the
``wait`` flag, and for the first burst of a device test. The missed burst is
requested unless it is already cached or filling, and the stream starts when
its fill has completed.

A descriptor write for a burst that is streaming, next-in-sequence or
filling is held in a pending register until that is no longer so. When it is
applied, the burst's cache blocks are freed. Every write is also held in the
three cycles after a burst starts, until the engine has read that burst's
descriptor and with it ``N``.

The stream engine can wait to start a burst: the picked burst or the burst
after one without the ``wait`` flag missed and waits for its fill, or the
burst record queue is full. The waiting burst counts as the streaming burst.
Its ``next`` field is read only when it starts, so during the wait a write
is held only for the waiting burst and for the pending resume burst, if a
reorder left one. A write of any other burst is applied as below.

A descriptor write that nothing holds is applied a set number of core edges
after its frame. The frame issues the request on its 80th rising
``spi_sclk`` edge, where the request toggle changes. Edge 1 is the first
``clk_core`` edge that samples the changed toggle. With path delays
neglected it is the first ``clk_core`` edge after that ``spi_sclk`` edge at
the pins, and the path delay or a first stage that resolves late can make it
a later one. The core takes the request at edge 3 and enters the write into
the pending register at edge 5, and ``STATUS.desc_busy`` reads 1 from edge 5
until the edge that applies the write. The write is applied at edge 6,
unless it is held as above, the stream engine or the fill controller uses
the descriptor SRAM or the tag table in that cycle, the fill controller
is issuing a request for the same burst, or an SPI read that has waited
eight cycles takes the descriptor SRAM (section SPI read deadline). It is
then applied at the first later edge at which none of this holds. A write that reaches edge 5 while an
earlier write is still pending is refused, even when the earlier one is
applied at that edge. A read of a descriptor whose write is pending returns
the stored word.

The re-targeting path counts its edges the same way. Its edge 1 is the
first ``clk_core`` edge that samples the fail FIFO's write pointer, and
cycle k ends at its edge k, so the synchronizer takes the pointer at edges 1
and 2 and the last result is read at edge 3. A write that nothing else
delays and whose edge 6 ends cycle 2 or an earlier cycle is applied before
the pick. A write whose edge 6 ends cycle 3 or a later one is not applied
before the tag lookup, and after the lookup it stays held while its burst is
streaming or next-in-sequence. Near that boundary the outcome depends on the
edges at which the two synchronizers first sample.

The Pattern cache protocol (section Rules) gives the full list of rules that
the fill controller follows.

Re-targeting path
-----------------

The bound runs from the core clock edge that first samples the fail FIFO's
write pointer after the burst's last result was written (cycle 1) to the
edge that writes the chosen burst's first vector into the pattern FIFO.

===== ====================================================================
Cycle Work
===== ====================================================================
1, 2  The write pointer passes the two-flop synchronizer.
3     The last result is read out of the FIFO into a core register.
4     Per-site fail count and first fail are updated, and the burst end is flagged.
5     Compare array (``RULE_SLOTS`` x 4 metrics x 4 sites), registered.
6     Each slot combines its sites, the lowest matching slot wins, and the next burst is registered.
7     Tag lookup of the next burst's first block. Its descriptor read is requested.
8     The bank request is presented to the SRAM from registers.
9     Cache bank read, registered at the bank.
10    Bank select, and the first vector is written into the pattern FIFO.
11    Margin. Cycle 5 waits for the measurement count only while a ``CTRL.clear`` holds measurements back.
===== ====================================================================

A measurement whose last beat is captured with the last result is written
into its FIFO at the same link edge as that result. Its pointer leaves its
synchronizer at most one cycle after the fail FIFO's, and the summarizer
takes it at once whatever else it is doing (section Parametric
summarizer), so the count has been stepped by edge 4 and cycle 5 does not
wait. SPI traffic does not change this.

``RETARGET.last`` holds the count of the last pick from cycle 1 as above,
saturating at 255. The core counts from the FIFO read and adds the two
synchronizer cycles. ``RETARGET.max`` holds the largest count since it was
last cleared.

Port-to-port bound
~~~~~~~~~~~~~~~~~~

At the ports the bound runs from the ``clk_link`` edge that captures the last
fail result to the edge that drives the first vector of the chosen burst. The
result is written into the fail FIFO one link cycle after capture, and the
write pointer is sampled by the core at most one core period later. The 11
core cycles follow. The pattern FIFO's pointer then takes up to three link
cycles to cross and be read into the output register, and the output stage
takes one more. The port-to-port bound is therefore 1 + 3 + 1 = 5 link
cycles plus 12 core cycles, 100 ns + 101.7 ns = 201.7 ns, with every FIFO
ahead of the burst empty.

Parametric summarizer
---------------------

A measurement arrives as three beats on ``meas_data``. The first beat
carries ``{site[1:0], test[5:0]}`` with ``meas_first`` high, the second the
value's high byte and the third its low byte. A frame that is cut short by a
new ``meas_first`` is dropped, and a beat with no frame open is dropped.
Each drop increases ``COUNTERS.meas_errors``.

Each (site, test) pair has a word in both parametric SRAMs, at address
``{site, test}``.

============ ====== ===================================================
SRAM         Bits   Field
============ ====== ===================================================
param lo     15:0   minimum
param lo     31:16  maximum
param lo     63:32  sum
param hi     15:0   count, saturating at 65,535
param hi     63:16  sum of squares
============ ====== ===================================================

A measurement reads both words, updates them and writes them back. A
measurement into a word whose count is 0 sets its minimum and maximum to the
value. When the count reaches 65,535 the count and both sums stop there, and
minimum and maximum go on. The sums can't overflow while the count stops at
65,535.

The summarizer takes a measurement as soon as it reaches the head of the
measurement FIFO, whatever its state machine is doing. The take loads the
site's latest value and steps the count of measurements taken, which the
rule compare waits for. The SRAM update pops the entry later, one update at
a time: an idle cycle that pops it, then read, wait, two calculation cycles
and write. The entry behind it is taken once it has been popped. An entry
that carries the error flag is popped in its idle cycle and updates
nothing. Measurements arrive at least three link cycles apart, which the
pointer synchronizer can shorten to six core cycles, and outside a clear
each is popped at most four cycles after it arrives. Each is therefore
taken in the first cycle in which its pointer has reached the core.

An SPI access to a parametric word waits for the update in progress. If a
measurement is waiting when the summarizer is next idle, its update goes
first as well, but only that one, so that measurements at the full rate
can't hold SPI off. A read therefore sees the words that both updates
write. A clear step gives way to SPI at once. Counted from the core edge at
which the request reaches the summarizer, the read data are acknowledged
at the earliest 4 edges later (idle, request and two cycles for the data)
and at the latest 15 edges later, when an update has just started (5 more
cycles) and one more waits (6 cycles).

``CTRL.clear`` writes zero to every word of the parametric and history
SRAMs. The summarizer takes no measurement while the parametric SRAMs are
cleared (about 2.2 us), so measurements that arrive in that time can
overflow the measurement FIFO and are lost without a count.
``STATUS.clear_busy`` stays 1 until the history SRAM is cleared as well, at
one word every two core cycles, about 4.4 us after the write. Run the clear
while no device test runs and the measurement port is idle.

Memory BIST
-----------

``ats_mbist`` runs March C- through the BIST port of each SRAM, with the
elements up (w0), up (r0, w1), up (r1, w0), down (r0, w1), down (r1, w0) and
down (r0), and with the all-zero and all-one backgrounds. The four cache
banks run first, together, and then the four 256x64 macros. ``A_BIST_EN``
changes only while every enable has been low for one cycle, and every enable
stays low for one cycle after. This holds at the macro pins.

In ``bist`` mode the BIST starts when the core reset ends, and the result
shows on ``hnd_done`` (done) and ``hnd_pass[0]`` (pass) and in ``STATUS``.
In ``func`` mode a write of 1 to ``CTRL.bist`` starts it. While it runs the
stream engine starts no burst, and the result counters, the parametric
summarizer and the register file's SRAM accesses wait, so no unit starts an
SRAM access. Start it only with no device test running and no fill,
fail or measurement traffic, because the inputs that arrive meanwhile are
not taken and their FIFOs can fill. The March overwrites every SRAM, so
after a BIST in ``func`` mode you must reset the core (which invalidates
every cache tag) and load the descriptors, rules and any parametric state
again.

The controller is placed in the south band, far from most SRAMs. Each SRAM
wrapper therefore registers the whole BIST port (enable, request, write,
address, data background, check, expected value and clear) in flops of its
own, and only these flops drive the macro's ``A_BIST_*`` pins and the
compare. Every net from the controller has a whole cycle to cross the die.
The wrapper makes the 64-bit write word and the expected word from one
registered bit each. Its compare has two stages. The first registers a
mismatch flag for each byte of ``rdata``, and the second sets the sticky
``bist_fail`` when any flag is set. The clear resets ``bist_fail`` at the
start of every run.

A read that the controller drives in cycle k is compared as follows.

======= ====================================================================
Cycle   Step
======= ====================================================================
k       The controller drives the request and address.
k+1     The wrapper's flops drive the macro, which takes the read at the end of the cycle.
k+2     The word is on ``A_DOUT`` and is registered in ``rdata``, on the ungated clock. The controller drives the check and the expected value.
k+3     The wrapper compares ``rdata`` with its registered expected value and registers the byte flags.
k+4     ``bist_fail`` is set at the end of the cycle if any flag is set.
======= ====================================================================

The controller steps through the phases below. Settle runs once, and the
other phases run once for each group. N is the number of words in the
group's SRAMs (512 for the cache banks and 256 for the others).

=========== ============ ===================================================
Phase       Cycles       Purpose
=========== ============ ===================================================
Settle      16           Accesses in flight from the functional units end.
Enable      2            The group's enable rises, one cycle before the first request at the macro.
March       20 N         March C- with both backgrounds, one access a cycle.
Drain       6            The last read reaches ``bist_fail`` (four cycles), with two to spare.
Disable     4            The group's enable falls at the macro two cycles before a functional request can follow.
=========== ============ ===================================================

``bist_done`` is set 15,400 core cycles after the edge that starts the
BIST, which is about 130.5 us at 118 MHz. The result is taken in the last
disable cycle of the second group, six cycles after the last compare.

Resets
------

The three resets are active low, asserted asynchronously and released
synchronously in their own domain (``ats_reset_sync``, two flops). In
``shift`` mode each reset comes straight from its pin. In ``bist`` mode the
synchronizers stay in the path, so the memory BIST leaves reset in one cycle.

The core reset is released by region. Its synchronizer (``u_core_reset``)
has the usual two stages and then a third stage for each region of the
core (``gen_regions.region_stage[i]``), each with its own shift-mode bypass,
so that each release net reaches only the flops of its own region:

====== ===========================================================================
Stage  Region
====== ===========================================================================
0      ``u_fill_ctrl``, ``u_cache_tags``, ``u_cache_bank0..3``
1      ``u_stream``, ``u_sequencer``, ``u_pat_tx`` (core side), ``u_desc_ram``
2      ``u_results``, ``u_hist_ram``
3      ``u_param``, ``u_param_lo_ram``, ``u_param_hi_ram``
4      ``u_rules``
5      ``u_regs``, ``u_mbist``, ``u_link_tx`` (core side), ``u_hnd_start_sync``
6      ``u_link_rx`` (core side)
====== ===========================================================================

Every third stage samples the same second stage on the same ``clk_core``
edge, so every region leaves reset in the same core cycle, on the third
``clk_core`` edge after ``rst_core_n`` rises (the fourth if the first stage
resolves late). The second stage has settled
by then, so no metastable value can release two regions a cycle apart. The
third stages carry a keep attribute, each in a block of its own, because
synthesis would otherwise merge the seven equal flops into one. The link
reset in the core (``u_link_reset_core``) keeps two stages and a single
release net, because it clears only the summarizer, the core sides of the
FIFOs and ``CTRL.fill_arm``. The summarizer's reset is the AND of its
region's core reset and that link reset.

A synchronizer output falls as soon as its reset pin does, at no particular
point of the ``clk_core`` period. Logic that reads the link or the SPI reset
as data, and not at a reset pin, therefore reads a copy taken by one more
flop on ``clk_core``. The sequencer and the fill controller read
``link_rst_core_sync_data``, and the take of an SPI request reads
``spi_rst_sync_data``. Every flop behind a copy sees the assertion at the
same edge, so an edge detector or a one-cycle event such as the abort or a
fill error is never lost. This logic sees the assertion and the release of
the reset one core cycle after the flops that the reset clears, so after a
link reset the sequencer accepts a start one core cycle after the
summarizer and the core sides of the FIFOs have left reset.

Each FIFO and handshake half is reset by its own domain's reset and by the
other domain's reset synchronized into its clock, so a FIFO is held empty on
both sides until both sides are out of reset. While either side is in
reset, a link-to-core FIFO's full flag reads full and the pattern FIFO's
free count reads 0.

No port accepts a transfer while the logic behind it is in reset. The link
receiver drops every input beat while the link reset or the core reset, as
seen in the link domain, is active. It takes a beat from the first link edge
at which both are released, which is the third link edge after the later of
the two reset pins rises (the fourth if a synchronizer's first stage
resolves late).

``rst_core_n`` alone
  Clears every core register. The sequencer returns to idle, every cache
  tag is invalid, outstanding fill requests are forgotten, the rule slots
  are disabled and the register file returns to its reset values, with
  ``CTRL.fill_arm`` cleared. SRAM contents are kept. ``STATUS.abort`` reads
  1 after a core reset. ``hnd_done`` and ``hnd_pass`` stay low until a
  device test ends, also when the reset ended a running test. The link
  receiver keeps its count of results owed, so the results of vectors sent
  before the core reset are dropped when they arrive after it (section
  Device test flow).

``rst_link_n`` alone
  Clears the link logic and empties the five FIFOs. ``pat_valid``,
  ``fill_req``, ``hnd_done`` and ``hnd_pass`` go low. When no test was
  running, ``hnd_done`` and ``hnd_pass`` show the last test's result again
  once the reset has ended. The core sees the link reset through its
  synchronizer and aborts. Outstanding fill requests and lines still
  filling are dropped, a running device test ends, the sequencer returns
  to idle and sets ``STATUS.abort``, and
  ``CTRL.fill_arm`` is cleared. Cached bursts stay valid. The link
  receiver keeps its count of results owed, so the results of vectors sent
  before the link reset are dropped when they arrive after it (section
  Device test flow). The parametric
  summarizer is reset by the core reset and by the link reset, so its
  measurement count restarts with the link's count, the latest measurements
  read 0, and a running ``CTRL.clear`` stops where it is.

``rst_spi_n`` alone
  Clears the SPI frame state and the request toggle asynchronously. It
  needs no edge of ``spi_sclk``. The held request (address, data and write
  flag) has no reset and keeps the last frame's request, which the core
  never takes again without a new toggle. A request that the core has not
  yet taken when ``rst_spi_n`` falls is either taken whole or dropped.

The core half of the SPI handshake, its toggle synchronizer and its
acknowledge, runs through both the core reset and the SPI reset. The
acknowledge follows the synchronized toggle in every cycle, and the core
takes a request only while neither reset is active. It sees the core reset
at its reset pins and the SPI reset through its synchronizer
(``u_spi_reset_core``) and the copy ``spi_rst_sync_data``. The copy is low
from the second ``clk_core`` edge after ``rst_spi_n`` falls at the latest,
which is the first edge at which the toggle's fall can leave its two-flop
synchronizer. A core or SPI reset therefore only realigns the acknowledge.
No frame is taken twice, in part or invented, and the fall of the toggle to
0 in an SPI reset is never taken as a request.

``spi_cs_n`` high clears only the frame state (bit counter and shift
register). It does not clear the request toggle or the held request, so a
write completed on the last rising edge of a frame is held until the core
has taken it, whenever the host raises ``spi_cs_n``. In ``shift`` mode
``spi_cs_n`` does not clear the frame state, so that the SPI flops can
shift.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

============== =====================================================
Reset          Minimum low time
============== =====================================================
``rst_core_n`` 8 ``clk_link`` cycles (160 ns), more than 18 ``clk_core`` cycles
``rst_link_n`` 8 ``clk_link`` cycles (160 ns), more than 18 ``clk_core`` cycles
``rst_spi_n``  40 ns, with no ``spi_sclk`` edge needed
============== =====================================================

Eight link cycles cover the two-flop reset synchronizer in the other domain,
the two-flop pointer synchronizers of the FIFOs and the request and
acknowledge synchronizers of the test-result handshake. The SPI reset must
last four core cycles (34 ns, rounded up to 40 ns), so that the request
synchronizer and the acknowledge have settled to the cleared toggle before
the core takes requests again.

Memories
--------

==================== ==================================== =====================
Instance             Macro                                Content
==================== ==================================== =====================
``u_cache_bank0..3`` ``RM_IHPSG13_1P_512x64_c2_bm_bist``  pattern lines
``u_desc_ram``       ``RM_IHPSG13_1P_256x64_c2_bm_bist``  descriptors
``u_hist_ram``       ``RM_IHPSG13_1P_256x64_c2_bm_bist``  failing-run counts, site ``s`` in bits ``16s+15:16s``
``u_param_lo_ram``   ``RM_IHPSG13_1P_256x64_c2_bm_bist``  minimum, maximum, sum
``u_param_hi_ram``   ``RM_IHPSG13_1P_256x64_c2_bm_bist``  count, sum of squares
==================== ==================================== =====================

Every SRAM sits behind ``ats_sram`` with a clock gate on its clock, and every
``A_DOUT`` goes straight into a flop. ``A_BM``, ``A_BIST_BM`` and ``A_DLY``
are tied high.

RTL freeze
----------

The RTL is frozen as of commit d8df0d1, whose last change kept the scan
output selects of ``ats_pat_tx`` as kit cells. From then on an RTL change
needs a reason from a report, a review or a failing test, and each such
change is recorded in the runs.

At freeze the synthesized netlist holds 34,400 standard cells, 665,284 um2
with the scan flops swapped in, and the eight SRAMs take 973,132 um2. At
53% utilization (standard cells and SRAMs over the core less the 250 um
keep-out) the core must be 1,775.9 um square, which gives a 2,535.9 um die
with the core margin and pad ring. The 87-pad ring needs 2,460 um. The die
is therefore 2,540 um square, the larger figure on the 10 um die grid, and
its core of 1,779.84 by 1,776.60 um is at 52.9% utilization.
