Run 033: the cache channel's east mouth overflows
=================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` was started on a clean
clone of 1b18d9e, which is run 032's flow without the SRAM pin buffers. The
clock-tree stage ended with slow setup -0.024 ns and hold -0.004 ns. The
first global route again overflowed, and the stage stopped::

    route: global route overflow 14
    route: global route: slow corner setup WNS -7.497 ns, TNS -1099.1 ns, hold WNS -0.918 ns, TNS -37.4 ns
    Error: route.tcl, 220 global route overflows by 14

Every one of the 14 crowded g-cells held one track too many (for example
capacity 22, usage 23), on Metal3 and Metal5, and all lay where the cache
channel meets the middle corridor: x 1152 to 1274 um and y 864 to 928 um,
between the south-east corner of cache bank 3 and the top of
``u_desc_ram``. The pattern FIFO and the half registers stand in the cache
channel (x 538 to 1313 um, y 748 to 934 um). With the output muxes at the
east pads, the 36 nets from the half registers to the muxes leave the
channel through that mouth, where the 18 pad nets did before (run 031 had
the muxes in the channel and routed with no overflow).

Trials
------

Global routes of this run's clock-tree database alone, four threads:

=================================================== ========
Change                                              Overflow
=================================================== ========
None (this run, eight threads)                      14
Metal3 derated by 0.3 in a region over the mouth    97
Metal3 derated by 0.45 and Metal5 by 0.10 overall   0
=================================================== ========

The region adjustment raised the derated Metal3 resources of the whole die
from 607,532 to 1,850,974 instead of easing the mouth alone, and was
dropped. A route with 60 congestion passes in place of 30 was stopped
unfinished. The flow now derates Metal3 by 0.45 and Metal5 by 0.10
(11075ce), and run 034 starts from that commit.
