Run 064: the routing stage does not converge on the repaired netlist
====================================================================

``make gds views THREADS=8`` ran on a clean clone of commit 95c8a33 (the
repairs after release 1.6, and global routing with up to 100 congestion
iterations) from an empty build folder. Synthesis to the clock trees
passed (synthesis 59 s, floorplan 11 s, grid 18 s, placement 301 s, scan
60 s, clock trees 294 s), with the clock tree stage's capture session::

    cts: capture: fast corner setup WNS 7.800 ns, TNS 0.0 ns, hold WNS -0.034 ns, TNS -0.1 ns
    cts: capture repaired: fast corner setup WNS 7.800 ns, TNS 0.0 ns, hold WNS 0.030 ns, TNS 0.0 ns

Global route
------------

The routing stage's global route did not clear its overflow. After 70
congestion iterations the router took the double-width rule off one clock
net and started its iterations again, and after 70 more off another::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: core_clk_link
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_trunk_north

It was stopped 85 minutes in, 34 iterations into the third round, since
it was not converging. A trial global route of the same clock tree
database with five congestion iterations (``ALLOW_OVERFLOW=1
GROUTE_ITERATIONS=5``, four threads) showed where::

    route: global route overflow 2996

Binned by 100 um, most of the overflow lies in the band of the descriptor
SRAM (y 700 to 900 um) from x 1,100 to 2,100 um: the cache channel's east
mouth (1,100..1,200, 900..1,000: 272), the east end of the SRAM beside the
east corridor (2,000..2,100: 494), and the rows of the stream engine's
zone below it (x 1,200 to 1,900, y 700 to 800: 700 in all). A further 450
lies outside the core, next to pad pins. In an earlier trial on the netlist
of commit 8a29ab4 (before the link receiver's owed count), 30 iterations
left 16 overflows at the cache channel's east mouth (x 1,150 to 1,252 um,
y 741 to 929 um) and 100 cleared them; that trial's logs were not kept.

Cause and next step
-------------------

Release 1.6's netlist routed in the same floorplan with no overflow after
30 iterations (run 061). The repairs add 844 cells, most of them in the
stream engine, the sequencer and the pattern transmitter, whose zone below
the descriptor SRAM was already the densest (64,770 um2 of cells in
116,070 um2, against 63,538 um2 on release 1.6), and in the link receiver.
The next run places the repaired netlist with its tie cells shared within
40 um (runs/063) and is judged at global route before any detailed
routing.
