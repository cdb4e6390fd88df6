Design review
=============

The plan of Foothill-ATS was reviewed before design work by reviewers who
worked concrete cases through it. Every fault they could show is listed
below with the change it caused and the test or run that keeps it fixed. A
later review of the plan found the faults in the second table. Test names
are runs of the testbench (``+test=NAME``), with a case inside the run after
the slash where one case covers the fault.

Findings on the first plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A result written just after a core edge waits two synchronizer cycles and the FIFO read before the plan's count began, so a pick that took 9 or 10 cycles was reported as 7.
     - high
     - The count starts at the first core sample of the fail FIFO's write pointer. The cycle table includes the synchronizer and the read, leaving 2 cycles of margin.
     - ``retarget``/``phase_sweep``, ``workload``
   * - DR-2
     - Slot 3 wins with a cached target while a prefetch for slot 7's target, or a fill line during the pick, evicts it. The lookup then misses a burst that was cached at the last result.
     - high
     - Protected set (next, skip destination, every slot target of the streaming burst, pending resume burst), and no eviction from the last result read to the tag lookup.
     - ``evict``/``winner_victim``, Murphi models
   * - DR-3
     - A skip needs the next burst's own next field, which only the descriptor SRAM holds, so the pick needs two serial reads.
     - medium
     - The next burst's descriptor is read into a look-ahead register when a burst starts.
     - ``retarget``/``skip_cached``
   * - DR-4
     - A burst number sent to the link bit by bit is sampled as a mix of two numbers, and ``hnd_done`` can rise ahead of a changed ``hnd_pass`` bit.
     - medium
     - Fill requests cross in a Gray-pointer FIFO. The test result crosses as held data with a toggle, ``hnd_pass`` settled one link cycle before ``hnd_done``.
     - sign-off crossings, ``handler``/``pass_change``
   * - DR-5
     - After an odd number of writes a core reset clears the acknowledge while the stopped SPI clock keeps the toggle, so the last write is taken again. A synchronized SPI reset eats the first bits of the next frame.
     - high
     - SPI frame state and the SPI half of the handshake clear asynchronously. The core half resets its acknowledge to the synchronized request. Reset lengths are in core and link cycles and ns only.
     - ``spi``, ``resets``/``spi_stopped_clock``
   * - DR-6
     - A core reset in mid-return shifts every later fill line by the dropped beats, and a link reset in mid-burst leaves the sequencer waiting for results that never come.
     - high
     - Each return starts with a header after an idle cycle, and capture drops beats until a header matches the oldest request. A one-sided reset aborts the requests and the test, and stray results are dropped and counted.
     - ``resets``, ``malformed``/``fill_beat_count``, Murphi messages model
   * - DR-7
     - In ``bist`` mode the reset came straight from its pin, so BIST flops leave reset in different cycles and can raise ``A_BIST_MEN`` beside a change of ``A_BIST_EN``.
     - medium
     - The reset bypass is used in ``shift`` mode only, and ``bist`` keeps the reset synchronizers.
     - ``bist``, sign-off crossings
   * - DR-8
     - A descriptor rewritten from 32 to 64 lines for a cached burst streams 32 lines of another burst, and a slot written over several frames is used half-written.
     - medium
     - A descriptor write frees the burst's blocks and is held while the burst streams, is next or is filling. Slots are staged and committed whole at a burst boundary.
     - ``spi``/``desc_rewrite``, Murphi models
   * - DR-9
     - The metric bus (256 bits plus about 150 other nets) must cross an SRAM band through a 60 um corridor of about 250 tracks.
     - medium
     - The metric registers sit beside the compare array, so only the narrow streams and the history word cross a band, and each corridor is sized from its crossing count.
     - global-route congestion, floorplan check
   * - DR-10
     - Length, repeat, two loops, next burst and flags need 90 bits in a 64-bit descriptor.
     - medium
     - The specification fixes a 64-bit map with 16-line loop bounds and 3-bit loop counts.
     - ``loops`` (the model case ``loops``)
   * - DR-11
     - Straps cut at the keep-out feed the busiest corner from one side only, far from the east and south supply pads.
     - medium
     - The power-grid script blocks every layer over the keep-out, and static IR is analyzed with the straps cut.
     - floorplan check, static IR

Findings of the later review
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - LR-1
     - Raising ``spi_cs_n`` right after the last edge of a write cleared the request toggle before the core took it, which lost the write or, with the toggle back at 0, made the core see a request that was never sent.
     - high
     - ``spi_cs_n`` clears only the frame state. The request toggle and held data are cleared by ``rst_spi_n`` alone, and the core half sets its acknowledge to the synchronized request while in reset.
     - ``spi``/``cs_after_last_edge``, ``resets``/``spi_stopped_clock``, sign-off crossings
   * - LR-2
     - A measurement and the last fail result written in the same link cycle were compared or not depending on the phase of the two pointer synchronizers, so one input gave two picks.
     - medium
     - Each fail entry carries the link side's measurement count, and the compare waits until the core has taken that many measurements.
     - ``param``/``meas_with_last_result``
   * - LR-3
     - A protected set with more blocks than the cache filled it with prefetches that could not be evicted, and the picked burst then waited for blocks forever.
     - high
     - When the picked burst misses, the protected set shrinks to that burst, prefetches not yet sent are dropped and every other cached burst may be evicted.
     - ``evict``/``protected_overflow``, Murphi models
   * - LR-4
     - A site that failed 65,536 vectors read a fail count of 0, so a failing site looked clean to the rules.
     - high
     - Fail counts, failing-run counts and the parametric count saturate at 65,535, and both parametric sums stop with the count.
     - ``loops``/``fail_count_saturates``, ``param``/``count_saturates``
   * - LR-5
     - An SPI write held for a safe point stalled the SPI side, so a read behind it timed out and later writes were lost.
     - medium
     - The held descriptor write or slot commit moves to a core-side pending register. ``desc_busy`` and ``slot_busy`` show it, and a second write is refused with ``desc_rejected`` or ``slot_rejected``.
     - ``spi``/``busy_rejected``
   * - LR-6
     - After a core or link reset the tester still returned an old request, and its header matched a new request for the same burst, so stale lines were taken as valid.
     - high
     - No fill request is sent after a core or link reset until the host sets ``CTRL.fill_arm``, which it does once the tester has dropped its old requests.
     - ``resets``/``old_return_after_reset``, Murphi messages model

Findings on the changes after run 028
-------------------------------------

Five changes followed run 028's sign-off: the pattern port's half
registers and single select gate, the memory BIST's local stage in each SRAM
wrapper, the core reset's regional third stage, the always-driven
``spi_miso`` and the resets held high in ``shift``. One reviewer who had
no part in them read only the requirements and the specification and worked
cases through them. No finding was high.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CR-1
     - ``spi_miso`` follows ``spi_cs_n`` through the frame clear, and as a timed path from a 20 ns input to a 25 ns output it has 3.5 ns.
     - medium
     - None needed in the design. The path runs through the register's asynchronous clear, which static timing does not follow, and the host samples no earlier than the 24th edge after ``spi_cs_n`` falls. The interface guide now says so, and the multicycle that the constraints had for the tri-state enable is gone, as it matched no path.
     - bench SPI host check of ``spi_miso`` while ``spi_cs_n`` is high
   * - CR-2
     - A measurement or history update could meet an SRAM as ``A_BIST_EN`` changes during a BIST started in ``func`` mode.
     - medium
     - Every unit that accesses an SRAM waits on ``bist_active`` (stream engine, result counters, summarizer, register file). The specification names them and requires the tester idle while a BIST runs in ``func`` mode.
     - ``bist`` run (RTL bench), ``check-bist-netlist``
   * - CR-3
     - Holding the resets high through shift and capture leaves the stuck-at-1 faults of every reset pin untested.
     - medium
     - A pattern may pulse a reset in a capture cycle with ``clk_core`` stopped. The specification states the coverage loss without such patterns.
     - none (no ATPG in the project)
   * - CR-4
     - ``hnd_start`` held high across a core reset looked like a rising edge once the synchronizer left reset, and started a test that then waited for a fill that ``CTRL.fill_arm`` no longer allowed.
     - medium
     - The edge detector counts an edge only after the synchronizer has shown the pin for a cycle after the reset ends.
     - ``handler``/``start_held_across_reset`` (fails on the old detector)
   * - CR-5
     - Falling-edge output registers in a chain after a rising-edge flop would lose a captured bit.
     - medium
     - The low-half registers take their clock through ``u_low_clock``, which passes the rising edge while ``test_mode`` is high, so every chain flop is a rising-edge flop in test mode.
     - scan stage chain trace, ``check-scan-shift``
   * - CR-6
     - A BIST in ``func`` mode overwrites every SRAM while the cache tags stay valid, so a cached burst streams March backgrounds.
     - medium
     - The specification requires a core reset (which invalidates every tag) and a reload after a BIST in ``func`` mode.
     - none (a host rule)
   * - CR-7
     - A single-device SPI bus is a board restriction that the requirements do not state.
     - low
     - The interface guide states it as an integration rule, with the pads' characterized loads that call for it.
     - sign-off ``electrical`` on ``u_pad_spi_miso``
   * - CR-8
     - The register that the select leaves reloads on the same edge, so a pin can show the new value briefly before the select moves, and the valid registers were not named.
     - low
     - The specification states the glitch, which stays inside the 2 ns window, and names ``low_valid`` and ``high_valid``.
     - sign-off ``slack`` on the pattern port
   * - CR-9
     - The interface guide said that every link output is launched on the rising edge.
     - low
     - The pattern port is excepted.
     - none (text)
   * - CR-10
     - Release edges were given as exact, but a first stage that resolves late releases an edge later, and 160 ns was given as 19 core cycles.
     - low
     - The specification gives both edges and says "more than 18 core cycles".
     - ``resets`` run
   * - CR-11
     - The port-to-port bound allows a synchronizer cycle on the pattern FIFO but not on the fail FIFO, which would give 210.2 ns rather than 201.7 ns.
     - low
     - No change. The stricter 201.7 ns stays the project's figure.
     - ``check-retarget``
   * - CR-12
     - The specification did not say which clock registers ``rdata``; on the gated clock the last read of a March element would be lost.
     - low
     - ``rdata`` is on the ungated clock, and the specification says so.
     - ``check-bist-netlist``

Findings on the descriptor write timing
---------------------------------------

The specification gained the core edges at which an SPI descriptor write is
taken, enters the pending register and is applied, and how they meet the
cycles of the re-targeting path, so that a testbench can tell a write held
by the freeze from one applied before it. One reviewer who had no part in
the change read only the requirements, the specification and the interface
guide. The severities are the reviewer's own. A second reviewer, also new
to the design, read the text after those fixes and reported the findings
from WT-10 on.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - WT-1
     - The text called the latency fixed, although a late synchronizer and the holds both move it.
     - must fix
     - The latency is stated for a write that nothing holds, with the late case and each hold named.
     - none (text)
   * - WT-2
     - Both the request toggle and the fail FIFO write pointer pass a synchronizer, so near the boundary either outcome can occur, and the text gave one.
     - must fix
     - Edge 1 of the write and cycle 1 of the path are the edges that first sample each crossing, and the outcome is exact against them. The specification says that near the boundary it depends on those two edges. The testbench accepts either outcome only where a ``clk_core`` edge lies within 0.2 ns of the write's last ``spi_sclk`` edge or of the fail FIFO write, and then only across the boundary. The reviewer's wording (either order on cycles 2 and 3) was not taken, because it would leave the freeze's first cycle untested.
     - ``evict``/``victim_at_last_result``
   * - WT-3
     - A write of the skip destination that waits out the freeze is then held again while that burst streams or is next-in-sequence, which the text did not say.
     - must fix
     - The text says so.
     - ``evict``/``victim_at_last_result`` (DESC and the fetch of S after each step)
   * - WT-4
     - Cycle 1 was defined as an edge while the pick was registered "at the end of cycle 6".
     - should fix
     - Cycle k ends at edge k of its count.
     - none (text)
   * - WT-5
     - A ``clk_core`` edge that coincides with the ``spi_sclk`` edge was not covered, and "one edge later at each step" could be read as adding up.
     - should fix
     - Edge 1 is the first edge that samples the changed toggle, and the late case moves edge 1 alone.
     - ``evict``/``victim_at_last_result``
   * - WT-6
     - The text said a write waits for an earlier access, but access is decided by priority, and a request of the same burst also delays it.
     - should fix
     - The text names the stream engine's and the fill controller's use of the descriptor SRAM and the tag table in the same cycle, and a request of the same burst.
     - none (in ``victim_at_last_result`` neither occurs, since S is cached and no measurement waits)
   * - WT-7
     - The interface guide kept ``desc_busy`` high "for a few cycles", and a second write that reaches the pending register on the edge that applies the first had no outcome.
     - should fix
     - ``desc_busy`` reads 1 from edge 5 until the applying edge, and such a second write is refused.
     - ``spi`` (a second write while one is pending); the same-edge case has no test
   * - WT-8
     - A compare that waits for the measurement count moves the tag lookup past cycle 7, and the freeze with it.
     - should fix
     - The freeze sentence says the lookup comes later when cycle 5 waits.
     - none (text)
   * - WT-9
     - A descriptor read while a write of the same burst is pending had no outcome, and the interface guide said a write is "taken" on the 80th edge.
     - note
     - The read returns the stored word, in the specification and in the interface guide's table of requests that meet. A write frame "issues its request" on the 80th edge. Other registers' write timing is still not given, since no rule rests on it.
     - ``collide`` (held descriptor read back)
   * - WT-10
     - "Cycle k ends at edge k" did not say which edge of the re-targeting path is edge 1, and the port-to-port bound, which adds one core period for the sample and then 11 cycles, reads as if the sampling edge started cycle 1.
     - must fix
     - Edge 1 of the path is the edge that first samples the fail FIFO's write pointer, so the synchronizer takes it at edges 1 and 2 and the last result is read at edge 3. The port-to-port bound keeps its extra core period, which makes it a cycle longer than the path needs (as CR-11 already leaves it).
     - ``evict``/``victim_at_last_result``, ``check-retarget``
   * - WT-11
     - "Applied before the pick" was stated without the delays of the paragraph before it.
     - must fix
     - The sentence covers a write that nothing else delays.
     - none (text; in the bench case S is cached and no prefetch, eviction or fill request meets the write)
   * - WT-12
     - "Cycles 3 to 7" left out a lookup that a measurement wait moves later, and writes whose edge 6 comes after cycle 7.
     - should fix
     - A write whose edge 6 ends cycle 3 or later is not applied before the tag lookup, and then stays held while its burst streams or is next-in-sequence.
     - ``evict``/``victim_at_last_result`` (steps on cycles 5 to 8)
   * - WT-13
     - Edge 1 "at the pins" ignores the path delay that the constraints allow up to one core period.
     - should fix
     - Edge 1 is defined as the sampling edge, which the pin edge gives only with path delays neglected. The testbench, whose simulation has none, guards 0.2 ns either side.
     - ``evict``/``victim_at_last_result``
   * - WT-14
     - Whether a skip destination freed before the pick is fetched again before the pick was not stated.
     - should fix
     - No change. Prefetches are issued at the burst start and again after a discarded return, never when a burst is freed, and the missed pick is requested again only after a discarded return (section Protected set and eviction).
     - ``evict``/``victim_at_last_result`` (one request of S per applied step)
   * - WT-15
     - The interface guide used "re-targeting freeze" without defining it and left the rule to the specification.
     - should fix
     - The row defines the freeze and points to the specification for the edges. Pin-level windows were not added, since they rest on the synchronizers.
     - none (text)
   * - WT-16
     - An SPI read and the applying of a write in the same cycle had no outcome.
     - note
     - No change in the text. The read waits a cycle for the write, so it returns the new word.
     - none

The Murphi models are described in the pattern cache protocol guide. Their
runs, and every bench case named above, must pass before a finding counts
as closed. A case that the testbench does not yet contain leaves its finding
open.

Status
------

Every bench case named above exists and passes, and both Murphi models
pass. The first full sign-off (run 024) passed the crossings check in
``func`` and ``bist``, with every crossing under a listed scheme, which
covers the parts of DR-4, DR-5 and LR-1 that rest on it. Two schemes are
taken on their reason and not verified by the tool: the SPI read data and
the SPI reset, which DR-5 leaves without a synchronizer by design. The same
run analysed static IR drop with the straps cut at the keep-out (0.29% at
the workload, DR-11) and found no unconstrained reset endpoint in ``bist``
mode (DR-7), but the memory BIST's compare paths miss setup by 0.82 ns and
the core reset tree misses recovery by 0.82 ns at the slow corner, so DR-7
stays open on timing. In run 028 the compare paths miss setup by 1.43 ns
and the reset tree misses recovery by 0.21 ns, so DR-7 is still open. DR-9
is closed by the global routes of runs 020, 021 and 028, which have no
overflow, and run 028's layout passed the routing, DRC and LVS checks.
