Run 047: mutant survivors
=========================

The mutants check (the command of ``make mutants``, four threads, with
``--out build/signoff/mutants_before``) on commit 47ff737 passed with the
four survivors that run 029 left, in 610 s:

::

    PASS  mutants      2 of 2 items passed, 610 s
            note: survivor 10 (all): rtl/ats_sync.sv:15: u_core.u_link_rx.u_fill_fifo.u_wr_gray_sync.sync_out is never reset
            note: survivor 90 (control): rtl/ats_link_rx.sv:166: u_core.u_link_rx.fill_valid_q stuck at 1 in 'fill_valid_q | fill_valid_last', in the logic of u_core.u_link_rx.fill_push
            note: survivor 92 (control): rtl/ats_fill_ctrl.sv:386: u_core.u_fill_ctrl.write_landing stuck at 0
            note: survivor 95 (control): rtl/ats_results.sv:136: 'pop_counted & freeze_next' stuck at 0 in 'assign freeze = (pop_counted & freeze_next)', in the logic of u_core.u_results.freeze

Each control survivor was worked through against the specification and
run in the bench on the check's own mutated RTL (``+signoff_mutant=N``).
None of the three changes a specified behaviour, so no test was written to
kill it. One new case came out of the attempt on 92 and stays in the bench,
because it covers a return that ends at the pick's tag lookup, which no
other case does.

Mutant 92
---------

The mutant is equivalent where it stands, and run 029's reading (miss
timing moves by a core cycle) was wrong. The capture enters its finish
state only by taking a beat while its line buffer is empty, and the stream
engine grants a bank write only while the buffer holds a line
(``fill_wr_grant = fill_wr_req & ...`` in ``ats_stream``). So
``write_landing`` is 0 in every cycle in which the finish waits on it. An
SBY proof of ``ats_fill_ctrl`` against its mutated copy, every input free
but the grant, which was ``fill_wr_req`` ANDed with a free input as in the
stream engine, passed:

::

    SBY 14:45:17 [mutant92_pdr] engine_0: Property proved.  Time =   461.34 sec
    SBY 14:45:17 [mutant92_pdr] DONE (PASS, rc=0)

With the grant left free, smtbmc found a difference at step 11. The
check's own proof, which runs for about a minute on the whole design, left
the mutant undecided. On the bench the ``retarget`` run printed the same
picks and latencies on the mutant as on the RTL.

Mutant 90
---------

The mutant pushes an end-of-return beat into the fill FIFO in every idle
link cycle. The capture drops end beats while it hunts for a header, and
it reads the FIFO every core cycle except for a few cycles at the end of a
return and while a line waits for its bank. A copy of the RTL with a level
monitor in ``ats_link_rx`` ran all twelve runs on the RTL and on the
mutant. The mutant pushed 6 to 430 times as many entries, and the level as
the write side sees it stayed at 4 of 16 or below (6 in the ``bist`` run)
against 4 on the RTL, with no push into a full FIFO in either. A full FIFO
needs the core to stop reading for 16 link cycles, which only a reset or
the memory BIST does, and the specification allows no fill traffic in
either. No output separates the mutant from the RTL.

Mutant 95
---------

The mutant lets a descriptor write or an eviction take effect in cycle 3
of the re-targeting path. An eviction in that cycle cannot remove a pick
candidate, because every candidate is in the protected set. A descriptor
write applied in cycle 3 has the effect of one applied in cycle 2, which is
allowed. What separates them is the core cycle in which the SPI write
arrives, and the specification gives no latency for an SPI write. The
``evict``/``victim_at_last_result`` sweep shows this. On the RTL 9 of its
16 steps held the write and 7 applied it before the pick, and on the mutant
7 held it and 9 applied it. Every step had an allowed outcome on both.

Mutant 10
---------

The mutant leaves the output stage of the fill FIFO's write-pointer
synchronizer without its clear. Every reset of the read side comes from a
reset synchronizer, so it is released on a ``clk_core`` edge, and at that
edge the output stage takes the cleared first stage. An SBY miter of
``ats_async_fifo`` (one data bit, 16 entries) against its mutated copy,
with free clocks, pushes, pops and reset pins, each side's resets released
on its own clock edge, and every output compared while the reader is out of
reset, passed on abc pdr:

::

    SBY 15:31:48 [mutant10_pdr] engine_0: Property proved.  Time =  1412.65 sec
    SBY 15:31:48 [mutant10_pdr] DONE (PASS, rc=0)

With the reset pins wired straight to the FIFO, so that a reset can end
between clock edges, smtbmc found a difference at step 1. Here too the
check's own proof left the mutant undecided.

New case
--------

============================== ====================================================== =========================
Case                           What it checks                                         Catches
============================== ====================================================== =========================
``retarget``/                  a jump to a target whose held return is released one   none of 90, 92 and 95;
``fill_end_at_lookup``         link cycle later at each of 16 steps (14 before the    fails on a copy whose
                               last result's capture to 1 after), at four             stream engine retries a
                               ``clk_link`` phases, so that the return ends on both   miss only in the cycle
                               sides of the tag lookup. The target streams its own    after the fill controller
                               vectors and is requested once, no return is            wanted the tag port, a
                               discarded, and two targets share one block in turn,    wait on an event against
                               so that a line read before its write would show        rule 12 of the Pattern
                               the other target's vectors                             cache protocol
============================== ====================================================== =========================

On the RTL 9 steps were timed as hits and 7 were not, the latency rising
from 7 to 17 link cycles across the lookup. The ``retarget`` run now takes
2.2 s, against 1.0 s before. On the faulty copy the case hung at the step
that releases the return 5 link cycles before the capture. The
``workload``, ``loops`` and ``param`` runs and the ``retarget`` run's case
also fail on that copy.

Figures
-------

============================ ========================= =========================
Mutants check                Before (commit 47ff737)   After (commit c7b0972)
============================ ========================= =========================
All (bar 85%)                96.7%, 29 of 30           96.7%, 29 of 30
Control (bar 70%)            85%, 17 of 20, 2 more     85%, 17 of 20, 2 more
                             proved equivalent         proved equivalent
Survivors                    10, 90, 92, 95            10, 90, 92, 95
Time at four threads         610 s                     576 s
============================ ========================= =========================

The after figures are from the same command on the commit that adds the
new case (c7b0972; the check ran on a twin commit with the same RTL,
bench and sign-off configuration), with its report in
``build/signoff/mutants``. The draw is the
same, since the RTL did not change. On that commit the bench (``--only
lock,design,bench``) passed 17 of 17 items, its twelve runs taking 17.6 s
together, and coverage passed with 99.35% of lines and 97.82% of branches,
as before. The lock check had nothing to compare in the clone that ran
them.

Not done
--------

The two proofs are committed in ``tests/proofs`` and run with ``make
proofs`` (outside CI): the target patches copies of the RTL into the
mutants, proves each miter with abc pdr and then sees its twin without the
environment's constraint fail, and fails on anything else. ``make proofs
-j2`` on 3795453 with these files gave ``mutant92 PASS`` (582 s),
``mutant92_free FAIL``, ``mutant10 PASS`` (1,389 s) and ``mutant10_raw
FAIL``, as it should. The level
monitor and the faulty copies were made in scratch folders and are not
part of the repository. Mutant 95 stays open until the specification
gives the SPI write a latency or the freeze another visible effect, and
mutant 90 until a specified output depends on the fill FIFO's level.
Mutants 10 and 92 stay survivors of the check, since its proof does not
reach them.
