Run 065: relief of the middle corridor for the repaired netlist
===============================================================

Three trials ran ``make route`` from an empty build folder on commit
4d166c6 (the repairs after release 1.6 and the tie cells shared within
40 um) with one change to the floorplan each, beside each other, at six
threads (D) and four threads (E, F). Each was judged at the routing
stage's global route, against run 064, which did not converge.

Where the overflow was left
---------------------------

Trial D kept the middle corridor beside ``u_desc_ram`` (x 1,165 to
1,270 um, y 748 to 867 um) at 15% density, as the corridor above it
already was. Its global route stopped after 75 iterations with 55
overflow, all of it at x 1,144 to 1,300 um and y 850 to 960 um::

    route: global route overflow 55
    Error: route.tcl, 214 global route overflows by 55

The nets in those g-cells are the read data of banks 0 and 1
(``u_cache_bank0.rdata``, ``u_cache_bank1.rdata``), which come down the
middle corridor past bank 3 to the pattern data muxes and the stream
engine below ``u_desc_ram``, the tag table's outputs from the cache
channel, and the descriptor SRAM's data. Some of them were pushed over the
corner of bank 3, where the router has no capacity. The corridor beside
bank 3 itself (y 930 to 1,121 um) had no density limit, so the placer
filled it with cells whose nets took the same tracks.

Trials E and F
--------------

Trial E kept the whole middle corridor light from the top of bank 3 down
to the foot of ``u_desc_ram`` (trial D's box and one beside bank 3, both at
15%). Trial F kept trial D's box and lowered every mouth's density from 15%
to 5%. Both cleared the overflow::

    E: route: global route overflow 0     (36 congestion iterations)
    F: route: global route overflow 0     (32 congestion iterations)

=============================== ============ ============ ============ ============
Figure (slow corner)            Run 064      Trial D      Trial E      Trial F
=============================== ============ ============ ============ ============
Global route overflow           not cleared  55           0            0
Congestion iterations           174, stopped 75           36           32
Setup WNS on global routes      n/a          -8.897 ns    -7.013 ns    -9.390 ns
Setup TNS on global routes      n/a          -1,357.4 ns  -1,084.4 ns  -1,384.3 ns
Hold WNS on global routes       n/a          -0.539 ns    -1.448 ns    -0.701 ns
Utilization after scan          54.9%        n/a          54.9%        n/a
=============================== ============ ============ ============ ============

The global-route figures are before the stage's repair on the global
routes. Trial E changes only the corridor where the overflow was, and has
the better setup before repair, so the floorplan takes its blockages. Its
clock tree stage repaired setup to -0.038 ns and hold to +0.030 ns (slow)
and +0.024 ns (fast), and capture hold to +0.071 ns (slow) and +0.030 ns
(fast). Its scan stage's database passes the floorplan check at 54.9%
(40,405 cells, 729,501 um2).

Not run
-------

Trials E and F were stopped together during their repair on the global
routes, so neither reached detailed routing.

The committed floorplan at eight threads
----------------------------------------

``make gds views THREADS=8`` then ran on a clean clone of commit 4a0233a,
which has trial E's blockages. Every stage up to the global route gave
trial E's figures again (36 congestion iterations, overflow 0, setup
-7.013 ns before repair). The routing stage's repair on the global routes
then went on as follows, and the run was still in the stage's last
incremental global route when it was stopped with the session::

    repair_design:  Inserted 420 buffers in 404 nets.
    setup repair:   final WNS -0.823 ns, TNS -26.2 ns, 99 endpoints (slow corner, global routes)
    hold repair:    Inserted 5 hold buffers, final WNS -0.024 ns
    route: incremental global route overflow 13
    route: every net routed globally again, overflow 0
    route: incremental global route overflow 4

Setup on the global routes is 0.8 ns short before detailed routing, where
release 1.6's flow reached the repair stage with the routes extracted; the
repair and fix stages are expected to take it from there, as in runs 054
and 056, but that has not been shown for this netlist. The repair and fix stages,
the finishing stage and sign-off have not been run on this floorplan; the
run of record of the repaired netlist is still to be made.
