Pattern cache protocol
======================

The fill controller (``ats_fill_ctrl`` with the tag table ``ats_cache_tags``)
keeps pattern bursts in the cache for the stream engine. It requests bursts
from the tester over ``fill_req``, writes the returned lines into the four
cache banks, and frees blocks when it needs room. Two Murphi models in
``model/murphi`` check the protocol before the RTL exists, and this guide
gives the rules that they settle. When you write or test the fill
controller, follow these rules where the specification leaves a choice.

States and messages
-------------------

Every block of 64 lines is in one of three states:

========== =========================================================== ==========================
State      Meaning                                                     Fields in use
========== =========================================================== ==========================
free       holds nothing                                               none
filling    allocated to an outstanding request, lines being written    owner, first, next
valid      holds every line of its owner burst                         owner, first, next
========== =========================================================== ==========================

A burst is *cached* when its blocks are valid and *filling* while its
request is outstanding. The streaming burst ``C``, the next-in-sequence burst
``N``, the skip destination ``S`` and the protected set are as in the
Foothill-ATS specification (Pattern cache).

These messages change the state:

===================== ===================================================================
Message               Effect
===================== ===================================================================
fill request          blocks allocated (filling), burst joins the outstanding queue
header                starts taking a return if it names the oldest outstanding request
line arrival          one line written into the next block of the burst's chain
end of return         blocks valid if the line count is exact, otherwise freed and re-sent
stream read           the stream engine reads one line of ``C``
eviction              every block of one valid burst freed
re-target pick        the winner of the rules becomes the picked burst ``P``
tag lookup            ``P`` is found cached (hit) or not (miss)
descriptor write      the burst's length changes and its blocks are freed
core or link reset    requests forgotten, ``fill_arm`` cleared
===================== ===================================================================

A message that arrives in a state that does not expect it is an error in the
models, and must never be taken silently by the RTL. For example, a line
arrival aimed at a block that is not filling, or a stream read of a block
that is not valid for ``C``, cannot happen in a correct design.

Rules
-----

Follow these rules in ``ats_fill_ctrl``. Those marked *choice* are not fixed
by the specification, and the models were checked with them.

Allocation and requests
~~~~~~~~~~~~~~~~~~~~~~~

1. A request allocates all of its burst's blocks in the cycle it is issued,
   taking the lowest-numbered free blocks and linking them in ascending
   order (*choice*). A block keeps one owner from allocation until it is
   freed.
2. A request is issued only while ``fill_arm`` is 1, the outstanding queue
   has room and enough blocks are free. A burst is never outstanding twice.
3. Prefetches are issued at each burst start and again after a discarded
   return (rule 8), in the order ``N``, ``S``, slot targets by slot number,
   pending resume burst (*choice*). A member that is cached or filling is
   skipped.

Eviction
~~~~~~~~

4. Only a cached burst is evicted, and all of its blocks are freed in one
   cycle. The victim is the owner of the lowest-numbered valid block that is
   neither ``C`` nor in the protected set. One burst is evicted a cycle, and
   only while the request at the head of the prefetch order is short of
   blocks (*choice*).
5. The freeze window runs from cycle 3 (the last result read) through
   cycle 7 (the tag lookup), both included. No eviction takes effect in it.
   Decode cycle 3 from the fail FIFO read itself, not from a flag registered
   by it, because a registered flag opens the window one cycle late
   (counterexample ``freeze_first_cycle``). A victim chosen in cycle 2 is
   therefore not freed in cycle 3.
6. ``C`` is the picked burst from the edge that registers the pick (end of
   cycle 6). From then on the burst that just ended has no protection of its
   own.

Returns
~~~~~~~

7. A header that names the oldest outstanding request starts a return. Any
   other header, and every beat outside a return, is dropped. Lines are
   written into the burst's blocks in chain order.
8. A line beyond the burst's length is not written, and its return is
   marked bad. At the end of return a bad return or one with too few lines
   frees its blocks and counts in ``COUNTERS.fill_errors``. The protected
   set is then formed again, with the slot targets from the slot table as
   it then stands, and prefetched as at a burst start, or ``P`` is requested
   again after a miss. The burst is thus sent again, at the tail of the
   queue, only while it is still wanted (*choice*).
9. When a stream read and a fill write meet on one bank, the read goes
   first and the write waits one cycle in a one-entry write buffer. The
   capture decodes no beat while the buffer is full. A beat is first taken
   from the fill FIFO into a one-entry input stage and decoded from there,
   so every beat, and the end of a fill, is handled one cycle after it
   leaves the FIFO.
10. A burst becomes cached only after its last line is in the bank. When
    the last write waited for a stream read, the tag update waits with it
    (*choice*).

Picks and lookups
~~~~~~~~~~~~~~~~~

11. The lookup in cycle 7 reads the tag table as it stood at the start of
    the cycle. A fill that completes in cycle 7 is a miss for that lookup
    (*choice*: no bypass on the 32-way compare).
12. After a miss, the stream engine waits on the tag state of ``P``, tested
    at most every other cycle (and only when the fill controller did not
    want the tag port in the cycle before), and not on a completion pulse. A fill that completed in the
    lookup cycle is then seen at the next test, and the stream starts.
13. On a miss the protected set shrinks to ``P``, prefetches not yet issued
    are dropped, and every other cached burst may be evicted. ``P`` is
    requested unless it is cached or filling after the lookup cycle's own
    updates. A return of ``P`` that fails in the lookup cycle frees its
    blocks in that cycle, and ``P`` must then be requested again
    (counterexample ``miss_with_fill_error``).
14. The same applies to the burst that follows a burst without the ``wait``
    flag, and to ``CTRL.start_burst`` at the start of a device test
    (*choice*).

Descriptor writes
~~~~~~~~~~~~~~~~~

15. A descriptor write is held pending while its burst is ``C`` (the picked
    burst included), ``N`` or filling, and also while the freeze window is
    open, whatever the burst (*choice*). While ``C`` waits after a miss,
    ``N`` is held only when it is the pending resume burst, because ``C``'s
    ``next`` field is read only when ``C`` starts. The write is applied in
    the first cycle in which none of this holds. Applying it frees the
    burst's blocks.
16. A request is not issued in the cycle in which a descriptor write of its
    burst is applied. It goes out a cycle later with the new length
    (counterexample ``desc_write_with_request``).

Resets
~~~~~~

17. A core reset frees every block. A link reset frees the filling blocks
    and empties the outstanding queue, and cached bursts stay valid. Both
    clear ``fill_arm``, and the capture drops beats because no request is
    outstanding.
18. The host sets ``fill_arm`` only after the tester has dropped every
    request that it took before the reset. Until then an old return with the
    same burst number would match a new request.

Models
------

``cache_messages.m`` treats each message as one atomic step, so that every
order of requests, returns, stream reads, evictions, picks, descriptor writes
and one-sided resets is tried. The tester is modeled with its own request
queue, which a reset on the chip side does not clear. The host flushes it and
sets ``fill_arm`` only when it is empty.

``cache_pipeline.m`` steps the fill controller one core cycle at a time. Each
cycle takes free inputs (tester beat, stream read, bank conflict, descriptor
write, sequencer event, request issue), reads the registered tables and
writes the next ones, as the RTL will. It holds the tag table, the outstanding
queue, the protected set and prefetch list registers, the capture state, the
bank write buffer and the re-target stages 3 to 9. It has no resets.

Both models check the same properties:

===================== ======================================================================
Property              Check
===================== ======================================================================
ownership             every used block is in exactly one chain, of its owner, and the chain
                      length is the request's length while filling and the descriptor's
                      length when cached
ownership             the streaming burst is cached whole, and a burst cached when the last
                      result is read still hits at the lookup
data                  a streamed line was written into the bank by a return that matched
                      its request, and a line is written only into a filling block
order                 the tester's live requests are the outstanding queue, in order
deadlock              no state is stuck, and from every state a burst can stream again,
                      a picked burst that missed included
===================== ======================================================================

Results
-------

============================ ================= ============ ============= =========
Model                        Size              States       Rules fired   Time
============================ ================= ============ ============= =========
``cache_messages``           3 bursts, 3       292,123      1,254,747     9 s
                             blocks, 2
                             outstanding, 1
                             reset
``cache_pipeline``           3 bursts, 3       128,982      1,532,740     160 s
                             blocks, 2
                             outstanding
============================ ================= ============ ============= =========

Both models pass with the rules above, on two threads. Burst 2 starts with
two blocks and the others with one, so the streaming burst and its protected
set need four blocks in a three-block cache, and the shrink on a miss is
exercised.

Each rule below was also removed once, in a scratch copy, to see that a
model catches its loss:

=========================================== ================== ===========================================================
Rule removed                                Model              Result
=========================================== ================== ===========================================================
host waits for the tester before arming     messages           an old return taken for a new request (order check)
shrink on a miss (13)                       messages           deadlock with the protected set larger than the cache
exact line count at the end of return (8)   messages           block made valid before its line arrived
blocks freed by a descriptor write (15)     messages           cached chain shorter than the new descriptor
descriptor write held in the freeze (15)    both               picked burst cached at the last result but missed
tag update waits for the bank write (10)    pipeline           block made valid before its line is in the bank
eviction freeze (5)                         both               no failure, see below
=========================================== ================== ===========================================================

The eviction freeze shows no failure in either model, because every
candidate of the pick is in the protected set, and that set does not change
between the burst start and the pick. Keep the freeze all the same, because
the models do not change slots (a slot commit that lands at the burst start
can leave a new target outside the set).

Counterexamples and bench cases
-------------------------------

The pipeline model found three faults in the first set of rules. Each is
fixed by a rule above, and each must become a bench case:

=========================== ================================================================ ======================================
Counterexample              Trace                                                            Bench case
=========================== ================================================================ ======================================
``desc_write_with_request`` A descriptor write that changes burst 2 from one block to two    ``spi``/``desc_write_at_prefetch``
                            is applied in the cycle that issues burst 2's request. The
                            request allocates one block, the descriptor says two, and the
                            cached chain is one block short of the stream. Rule 16.
``freeze_first_cycle``      A descriptor write of the skip destination is applied in the     ``evict``/``victim_at_last_result``
                            cycle that reads the last result, because the freeze flag is
                            registered by that read. The skip then misses a burst that was
                            cached at the last result. Rule 5.
``miss_with_fill_error``    The lookup of the picked burst misses in the cycle in which its  ``malformed``/``short_return_at_lookup``
                            return ends one line short. The return frees the blocks, the
                            miss sees the burst as filling and does not request it, and
                            the sequencer waits forever. Rule 13.
=========================== ================================================================ ======================================

The messages model found no fault with these rules. Its check of the
``fill_arm`` rule becomes ``resets``/``old_return_after_reset``: a core reset
while the tester holds a request, a new request for the same burst, and the
old return, which must be dropped.

What the models leave out
-------------------------

* Sizes: 3 bursts, 3 blocks and 2 outstanding requests instead of 256, 32
  and 4. A block holds one line, and a dropped or added beat is modeled as a
  dropped or added line. The four beats of a line and the four banks are not
  modeled, and a bank conflict is a free input.
* Descriptors are fixed (``next`` is ``b+1``, burst 1 has no ``wait`` flag,
  one slot a burst with target ``b+2``), and a descriptor write only toggles
  the length between one and two blocks. Slot commits, the ``end`` flag,
  ``CTRL.abort`` and the rule compare are not modeled. The winner of a pick
  is a free choice of none, skip, jump and reorder.
* The prefetch order is free in the models, so any order passes, the order
  of rule 3 included.
* The messages model allows one core or link reset in a run, so that a reset
  cannot stand in for progress. The pipeline model has no resets and keeps
  ``fill_arm`` at 1. A request that is half sent on ``fill_req`` at a reset
  is taken as lost to the tester.
* A lost or corrupted header is not modeled. With the specification's rules
  it leaves the oldest request unanswered, every later return is dropped,
  and filling stops until a core or link reset. The specification gives no
  recovery for it.
* Liveness is checked as reachability: from every state some path streams a
  burst again. It assumes that the tester answers a request correctly in the
  end, and it does not bound the time.

Running the models
------------------

Run ``make model``, or ``model/murphi/run.sh`` with model files as
arguments to check only those. It needs ``rumur`` (Debian package) and
``gcc``, writes the verifiers and their logs to ``build/murphi``, and exits
non-zero when a model fails, cannot be built, or runs past five minutes. The
models are not run in CI.
