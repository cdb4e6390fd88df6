Run 059: returns apart by more than one idle cycle
==================================================

Control mutant 90 (``ats_link_rx.sv:166``, ``fill_valid_q`` stuck at 1 in
``fill_valid_q | fill_valid_last``) pushes an end-of-return entry into the
fill FIFO in every idle link cycle, where the RTL pushes one only in the
first idle cycle after a return. Run 029 analysed it and run 047 measured
the FIFO's level in every bench run; neither found an input that the
specification allows and that separates it from the RTL. This run is the
third attempt. Until now the bench's tester always sent exactly one idle
cycle before a return's header, although the Interface guide and the
specification allow any number: a header is the first valid beat after an
idle cycle. The mutant's extra entries come only from the second and later
idle cycles, so this was the input left to try.

Experiment
----------

In a scratch folder (not part of the repository): a copy of the RTL with
the mutant's change made by hand (``assign fill_push = 1'b1 |
fill_valid_last;``), the unchanged copy, and in both the bench with two
changes of its own. The tester could put 1 to N idle cycles before each
return, fixed or drawn from its own generator, and a monitor bound into the
bench folded every change of the chip's output pins (``pat_clk``,
``pat_valid``, ``pat_data``, ``fill_req``, ``hnd_done``, ``hnd_pass``,
``spi_miso``) with its time into a 64-bit hash. It also counted the fill
FIFO's pushes and pushes while full, and folded the fill controller's
header takes, finishes, bank-write grants and block lookups, with their
times, into a second hash. The monitor reads inside the design, which the
committed bench does not.

Each of the twelve runs of the bench ran with 1, 2, 3, 4 and 6 idle
cycles before each return, and with random gaps of 1 to 5 (two seeds), 2
to 5 and 1 to 9 cycles: 108 pairs of RTL and mutant runs at verilator seed
1, 30 s on twelve cores.

- Output pins: the hash and the number of changes were equal in all 108
  pairs, so every output pin changed at the same times to the same values
  on the mutant as on the RTL.
- Fill FIFO: the mutant pushed 11,558 to 128,798 entries a run where the
  RTL pushed 36 to 10,622. A push into a full FIFO came only in the first
  write cycle after the write side left reset, where the FIFO reads full
  by design (the occupancy was below 12 of 16 at every such push), 1 to 27
  times a run on the mutant; on the RTL the link is idle in that cycle.
- Fill controller: in 107 pairs the second hash was equal too. In the
  ``retarget`` run with gaps of 1 to 5 (seed 1) the mutant took two
  headers one core cycle late (411,340.671 ns against 411,332.197 ns, and
  475,395.637 ns against 475,387.163 ns), because an end entry from an
  idle cycle lay ahead of the header when the capture left its finish
  state. Every later event of both returns came at the same edge as on the
  RTL: the capture takes one entry a core cycle and the beats come one a
  link cycle, so the delay was gone before the first line was complete.

Findings
--------

The mutant is not caught and not proved equivalent. What would separate it
is a capture that stops reading for about 14 link cycles while a return is
on its way, so that the end entries fill the FIFO and a beat of the return
is dropped. The capture stops only while a line waits for its bank write or
a finish waits for the tag port, which the stream engine yields within a
few core cycles, and during a memory BIST, which the specification allows
only with no fill traffic and must be followed by a core reset that clears
the FIFO. A proof would have to cover the whole core with both clocks at
their ratio; none was made. The mutant stays a survivor of the mutants
check, and ``signoff/pending`` now has an own row ``mutant_90`` with this
cause, after three attempts (runs 029, 047 and 059).

One weakness of the bench did show: with 3 idle cycles before each return,
and with random gaps of 1 to 9, the ``evict`` run failed on the RTL and the
mutant alike, on its own coverage check ("no step put edge 6 clear of the
guard on cycle 2, or none on cycle 3"). The longer returns moved the
case's clocks against each other, and its 16 steps of 5 ns had put one
unguarded step on cycle 2 even at one idle cycle.

Changes to the bench
--------------------

- The tester takes ``+fill_gap_max=N``: each return then follows 1 to N
  idle cycles drawn with ``$urandom``, and the run fails if no return
  followed more than one (seen to fail: ``collide`` with
  ``+fill_gap_max=2`` at verilator seed 13 drew one idle cycle for all
  three returns and ended in BENCH FAIL with that message).
- The ``malformed`` run now has ``+fill_gap_max=4``; the bench check allows
  at most twelve runs, so the gaps went into an existing run rather than a
  new one. It ran at verilator seeds 1 to 24 in the scratch copy, all
  passing, with 23 to 35 of its 41 returns after 2 to 4 idle cycles.
- ``evict``/``victim_at_last_result`` sweeps in 32 steps of 2.5 ns over the
  same 77.5 ns in place of 16 steps of 5 ns. In the scratch copy it put
  edge 6 on cycle 2 clear of the guard in 3 steps and on cycle 3 in 4 (at
  one idle cycle), in 5 and 3 (gaps of 1 to 3), 2 and 4 (1 to 5) and 4 and
  1 (1 to 8), and passed in each. The ``evict`` run takes 2.1 s in place
  of 1.5 s.

Checks on the working tree (run 059)
------------------------------------

``make bench``, ``make coverage`` and ``make mutants`` on the working tree
of this change, side by side:

============================ ============================================
Check                        Result
============================ ============================================
lock, design, bench          pass; bench 17 of 17 items, 318 s with the
                             other two checks running
coverage                     pass; 99.35% of lines, 97.82% of branches
                             (as before)
mutants                      pass; 96.7% (29 of 30) and control 90%
                             (18 of 20), 664 s at four threads; mutant 95
                             caught by ``test=evict``; survivors 10, 90
                             and 92, as in run 057
============================ ============================================

In that bench run the ``malformed`` run had 28 of its 41 returns after 2 to
4 idle cycles, and ``victim_at_last_result`` held the write in 19 steps and
applied it before the pick in 13, with edge 6 on cycle 2 clear of the guard
in 3 steps and on cycle 3 in 4.

Not done
--------

The scratch copies, the monitor and the tester's fixed-gap option are not
committed. No proof of mutant 90 was made. The same-edge second write of
finding WT-7 still has no test.
