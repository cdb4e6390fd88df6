Run 023: first routed, repaired and filled layout
=================================================

The flow ran from the scan stage to the GDS on the placement of commit
6a35cea: ``make gds THREADS=8`` for scan, clock trees and routing, then the
repair stage (``flow/eco.tcl`` and ``flow/antenna.tcl`` at 12 threads) and
``flow/finish.tcl`` (8 threads), each run by hand with ``BUILD_DIR`` on the
routed database, because the repair scripts were being fixed while the
route ran. The routing stage's script of 6a35cea drew this route; its later
changes move the trunk guides into ``flow/trunk.tcl`` without changing
them.

Stages
------

===================== ============ ======================================================
Stage                 Time         Result
===================== ============ ======================================================
scan                  about 1 min  4 chains, 8 lockup latches, 1,459 buffers
cts                   98 s         slow setup +0.254 ns, hold +0.047 (slow) +0.016 (fast)
route                 1,992 s      overflow 0, 0 router violations, 19 antenna nets
eco (timing, reroute) about 25 min 33 buffers, 26 resized, every signal net routed again
antenna               about 15 min 24 antenna nets, 0 after three rounds of diodes
finish                about 14 min filler cells, seal ring, Activ, GatPoly and metal fill
===================== ============ ======================================================

Timing at each stage, with the flow's own extraction (one nominal RC for
both corners)::

    route: repaired on the global routes: slow corner setup WNS -0.310 ns, TNS -0.7 ns, hold WNS 0.135 ns, TNS 0.0 ns
    eco: routed: slow corner setup WNS -2.668 ns, TNS -43.1 ns, hold WNS -0.335 ns, TNS -1.3 ns
    eco: routed: fast corner setup WNS 3.505 ns, TNS 0.0 ns, hold WNS -0.188 ns, TNS -6.6 ns
    antenna: repaired: slow corner setup WNS -0.334 ns, TNS -8.5 ns, hold WNS 0.049 ns, TNS 0.0 ns
    antenna: repaired: fast corner setup WNS 3.120 ns, TNS 0.0 ns, hold WNS 0.015 ns, TNS 0.0 ns
    antenna: wrote build/ats_chip/eco/ats_chip.odb with 0 antenna nets and 0 router violations

Findings
--------

The extracted routes are slower than the global routes predicted: -0.31 ns
became -2.67 ns. The worst path after routing ran from the BIST's expected
data register ``u_core.u_mbist.expect_delay[1]`` to
``u_core.u_cache_bank1.bist_fail``, where the register drove 0.43 pF and a
``sg13g2_buf_1`` drove 0.44 pF across the die. The repair stage buffered
those nets on the extracted wires and recovered to -0.334 ns, which is
still short of the specification.

The repair stage's first versions failed in two ways, which led to its
present form:

- After timing repair, the detailed router could not read back wires at
  the SRAM and pad pins, which lie off the routing grid (DRT-1010,
  non-orthogonal segments at the pin edge). The stage now routes every
  signal net again after timing repair, and clears the nets on SRAM and
  pad pins before each later detailed route.
- ``repair_antennas`` stopped the process (signal 6 in
  ``GlobalRouter::removeWireUsage``) after the incremental routes of the
  timing repair, so the antenna rounds run in a session of their own.

Not run here: shift-mode hold repair (the flow times the functional mode
only), and a second timing round of the repair stage.
