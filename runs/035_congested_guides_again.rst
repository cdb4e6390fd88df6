Run 035: congested guides after a full global route
===================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` was started on a clean
clone of 5a8d155, in which an incremental route that leaves overflow is
followed by a global route of every net made with ``-allow_congestion``.
The routing stage gave::

    route: global route overflow 0
    route: global route: slow corner setup WNS -7.279 ns, TNS -923.8 ns, hold WNS -0.532 ns, TNS -12.4 ns
    route: incremental global route overflow 11
    route: every net routed globally again, overflow 11
    route: incremental global route overflow 15
    route: every net routed globally again, overflow 15
    route: clock_double given back to 0 nets after repair
    [ERROR DRT-0352] Input route guides are congested.

The global route of every net did not clear the crowded edges at the cache
channel's east mouth, and the detailed router refused its guides as it had
refused those of the incremental route. The guides carry a congested mark
that only ``odb::dbGuide_create`` sets, and ``-allow_congestion`` leaves it
on in this version. The stage now saves such guides unmarked (f67c00a) and
leaves the crowded edges to the detailed router.

The build was then continued by hand in the same folder from its
clock-tree database with the scripts of f67c00a (routing, repair, finish
and views, eight threads). Its routing stage saved no marked guide after
either global route of every net, and still stopped at the detailed
router::

    route: every net routed globally again, overflow 11
    route: 0 guides of the congested route saved unmarked
    route: incremental global route overflow 15
    route: every net routed globally again, overflow 9
    route: 0 guides of the congested route saved unmarked
    route: repaired on the global routes: slow corner setup WNS -1.012 ns, TNS -77.0 ns, hold WNS -0.061 ns, TNS -0.1 ns
    [ERROR DRT-0352] Input route guides are congested.

The only global routing between that check and the detailed router is
antenna repair's own rerouting of the nets that it gives diodes, which
marks their guides again on a design that still overflows. The marked
guides are now unmarked right before each detailed route (e2359fd), and
the continuation was started again with those scripts. Right before the
detailed route it unmarked 37,978 guides, and the router started::

    route: 37978 congested guides saved unmarked
    [INFO DRT-0194] Start detail routing.

The routing stage then finished::

    route: 0 violations after detailed route
    route: 17 nets break the antenna rules
    route: 0 signal nets on TopMetal1 or TopMetal2 besides the trunk
    route: extracted: slow corner setup WNS -0.719 ns, TNS -43.9 ns, hold WNS -0.432 ns, TNS -7.0 ns
    route: extracted: fast corner setup WNS 2.859 ns, TNS 0.0 ns, hold WNS -0.105 ns, TNS -1.0 ns

So the detailed router cleared the crowded edges of the mouth. The routed
database was timed once more, one corner a session as sign-off does, with
the stage's own per-corner SPEF:

================================================ ============== ============== ==============
Figure                                           Run 030,       This routed    This routed
                                                 sign-off       database, slow database, fast
================================================ ============== ============== ==============
Pattern window, setup side (worst pin)           -1.690 ns      +0.385 ns      +0.713 ns
Pattern window, hold side (worst pin)            -0.410 ns      +0.498 ns      +1.046 ns
Clock pins over 150 ps at typical                138            115 (flow's    n/a
                                                                count, nominal
                                                                SPEF)
Worst clock-pin slew at typical                  1,384 ps       540 ps         n/a
================================================ ============== ============== ==============

The pattern port now keeps its window at both corners on the routed wires.
The clock-pin slews that remain over 150 ps are on the small trees below
the cache tags' and the fill FIFO's entry clock gates
(``clkbuf_1_*__f_u_core.u_cache_tags.gen_entry[*].entry_clk``), whose
routed leaf wires are far longer than the clock-tree stage estimated (at
most 0.145 ns at the slow corner there). The repair stage was started on
this database. Its timing repair, on the stage's own extraction, gave::

    eco: 154 slew and 115 capacitance violations
    eco: incremental global route overflow 0
    eco: repaired, func mode: slow corner setup WNS -0.145 ns, TNS -0.1 ns, hold WNS 0.038 ns, TNS 0.0 ns
    eco: repaired, shift mode: slow corner setup WNS 1.981 ns, TNS 0.0 ns, hold WNS 0.038 ns, TNS 0.0 ns

Its detailed route ended with no violation and 25 antenna nets, and its
first round of antenna repair was running when the session ended. Finish,
views and sign-off were not run on it.

Neither continuation is a run of record, since their stages did not all
come from one commit through ``make``.
