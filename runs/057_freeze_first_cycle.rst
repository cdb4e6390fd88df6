Run 057: the freeze's first cycle under test
=============================================

Control mutant 95 removes the term of the re-targeting freeze that covers
cycle 3, the read of the last result, so that a descriptor write or an
eviction can take effect in that cycle. Run 047 left it a survivor because
the specification gave no latency for an SPI write, and a write applied in
cycle 3 looked like one that arrived a cycle earlier and was applied in
cycle 2.

Cause and change
----------------

The specification now gives the ``clk_core`` edges of a descriptor write
(section Pattern cache). Edge 1 is the first edge that samples the changed
request toggle, the core takes the request at edge 3, the write enters the
pending register at edge 5 and is applied at edge 6 when nothing holds it,
and cycle k of the re-targeting path ends at edge k of its own count, whose
edge 1 first samples the fail FIFO's write pointer. A write
whose edge 6 ends cycle 2 or earlier is applied before the pick, and one
whose edge 6 ends cycles 3 to 7 is not. The RTL did not change.

One reviewer who had no part in the change read the requirements, the
specification and the interface guide, and reported nine findings (three
must fix). A second reviewer, also new to the design, read the text after those
fixes and reported seven more (two must fix). Both sets and their fixes are
in the design review (section Findings on the descriptor write timing). The
text after the second set of fixes was not reviewed again.

The ``evict``/``victim_at_last_result`` case now predicts each of its 16
steps from the write's 80th ``spi_sclk`` edge, which it times at the pins,
the ``clk_link`` edge that captures the last result, and the ``clk_core``
edges of the bench's own generator. It fails on a step whose outcome differs
from the prediction, and where no step lands edge 6 on cycle 2 or none on
cycle 3 clear of the guard. Where a ``clk_core`` edge lies within 0.2 ns of
the write's edge or of the fail FIFO write, it accepts the outcome on either
side of that edge. The ``collide`` run also reads back a descriptor whose
write is held, which must give the stored word.

Steps on the RTL
----------------

From the ``evict`` run of the bench check (``make bench`` on the working
tree of this change, run 057):

==== ============ ========================== ========= =======
Step W (ns)       Edge 6 on cycle            Predicted Seen
==== ============ ========================== ========= =======
0    78,838.1     8                          held      held
1    93,993.1     7                          held      held
2    109,068.1    7                          held      held
3    124,183.1    6                          held      held
4    139,238.1    5                          held      held
5    154,373.1    5                          held      held
6    169,408.1    4 or 5 (guard at W)        held      held
7    184,523.1    3                          held      held
8    199,578.1    3                          held      held
9    214,733.1    2                          applied   applied
10   230,048.1    1 or 2 (guard at W)        applied   applied
11   245,443.1    1                          applied   applied
12   260,738.1    0 or 1 (guard at FIFO      applied   applied
                  write)
13   276,093.1    0                          applied   applied
14   291,408.1    -1 or 0 (guard at W)       applied   applied
15   306,783.1    -1                         applied   applied
==== ============ ========================== ========= =======

Seen to fail
------------

A scratch copy of the RTL with the cycle-3 term replaced by 0 failed
``evict`` at steps 7 and 8, and sign-off's mutants check caught mutant 95
in the same run:

::

    ERROR 185863.1 ns: evict/victim_at_last_result: step 7: write at 184523.100 ns has edge 6 on cycle 3
      of the re-targeting path (cycle 1 at 184551.009 ns), predicted held, seen applied; S requested 1 times,
      pick not timed as a hit, stream 64.0 64.0 66.0 66.0 66.0 66.0 (the new word)

A scratch copy whose descriptor reads return a pending write's word failed
``collide``:

::

    ERROR 52303.1 ns: collide: descriptor read while its write is pending: register 1090 reads
      00000000100c8807, expected 0000000017fc8807 under mask ffffffffffffffff

Figures
-------

Each check ran once on the working tree of this change (``make bench``,
``make coverage`` and ``make mutants`` side by side):

============================ ========================= =========================
Check                        Before (runs/047)         After (run 057)
============================ ========================= =========================
Bench                        17 of 17                  17 of 17, 189 s
Coverage, lines / branches   99.35% / 97.82%           99.35% / 97.82%
Mutants, all (bar 85%)       96.7%, 29 of 30           96.7%, 29 of 30
Mutants, control (bar 70%)   85%, 17 of 20             90%, 18 of 20
Survivors                    10, 90, 92, 95            10, 90, 92
Mutants check time           576 s                     450 s
============================ ========================= =========================

Open
----

- Mutant 90 stays a survivor. It pushes an end-of-return entry into the
  fill FIFO in every idle link cycle. The capture reads that FIFO in every
  core cycle except for a few at the end of a return and while a line waits
  for its bank, and the core clock is 2.36 times the link clock, so the extra
  entries are dropped while the capture hunts for a header and the FIFO
  never fills (runs/047). The one long stop of the capture is a line held
  through a memory BIST, and a BIST in ``func`` mode must be followed by a
  core reset, which empties the FIFO. No output separates the mutant, and no
  proof of that was made.
- Only one step of the sweep lands edge 6 on cycle 2 clear of the guard,
  so another core period in ``+period_ns`` could make the case report that
  the boundary went untested.
- The same-edge case of WT-7 (a second write reaching the pending register
  on the edge that applies the first) has no test.
- Gate simulation of the changed bench was not run here; the sign-off run
  that follows this change runs it.
