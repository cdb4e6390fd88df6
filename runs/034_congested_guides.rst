Run 034: the detailed router refuses congested guides
=====================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` was started on a clean
clone of 11075ce, with Metal3 derated by 0.45 and Metal5 by 0.10. The first
global route was clean, and the repair on the global routes ran::

    route: global route overflow 0
    route: global route: slow corner setup WNS -7.279 ns, TNS -923.8 ns, hold WNS -0.532 ns, TNS -12.4 ns
    route: incremental global route overflow 11
    route: incremental global route overflow 10
    route: repaired on the global routes: slow corner setup WNS -0.993 ns, TNS -65.3 ns, hold WNS 0.031 ns, TNS 0.0 ns

The detailed router then stopped before its first pass::

    [ERROR DRT-0352] Input route guides are congested.

The incremental routes had kept their overflow, as run 031's fix allows,
but the guides that they saved were marked congested, and the detailed
router takes no such guide even where the route was made with
``-allow_congestion``. The route stage now follows an incremental route
that leaves overflow with a global route of every net and its congestion
passes, whose guides the router takes, and stops only if that route still
overflows by more than 100. The repair stage's incremental route does the
same. The wide clock nets get their rule back after the repair, in case
that route took it off (5a8d155). Run 035 starts from that commit.
