Run 027: repair stage rework
============================

The repair stage of run 025 left five open clock nets, two signal nets on
the top metals and two antenna nets. These trials ran the stage's scripts
on the routed database of runs 023 to 025 (``route/ats_chip.odb`` of
6a35cea), each in a build folder of its own, at six threads.

Cause of the opens
------------------

The wires of the trunk and of the wide link and SPI clock nets were whole
in the timing database and broken after the antenna session:

=============================== ================================ ================================
Net                             After timing repair              After the antenna round
=============================== ================================ ================================
``clock_trunk_north``           TopMetal1 887 um, 2 via stacks   2 via stacks, no TopMetal1
``clock_trunk_east_west``       TopMetal2 1,790 um               TopMetal2 1,072 um
``clknet_0_u_core.clk_link_root`` 400 um                         167 um (open)
``core_spi_sclk``               Metal2 to Metal5                 75 um on TopMetal1
=============================== ================================ ================================

``repair_antennas`` in that session routed the nets it touched globally
below TopMetal1, which replaced the trunk's top-metal guides, and the
detailed router then cut the wires that left the new guides.

Trials
------

1. Timing repair on the extracted wires, then a clean second route of the
   whole design through the routing script (with its antenna repair).
   Repair in func mode reached +0.056 ns setup and +0.048 ns hold with the
   new 0.5 ns margin, and shift-mode hold went from -1.562 ns to +0.051 ns
   with 431 hold buffers. The second route had no router violation and no
   signal on the top metals, but left 14 antenna nets and read -3.494 ns
   at the slow corner. The worst path runs through a 240 um net that the
   second global route took 2,063 um long::

       route (first):  Metal2 14 um, Metal3 186 um, Metal4 40 um
       eco (second):   Metal2 268 um, Metal3 1,040 um, Metal4 123 um, Metal5 633 um

   A count of nets over three times their pin box plus 100 um gave 177
   after the first route and 222 after the second, so both routes detour,
   but different nets.
2. ``repair_timing -hold`` on the extracted database stopped the process
   (signal 11 in ``RepairHold::repairEndHold``) after about 30 iterations.
   With every net on a pad pin set ``dont_touch`` it finished (146 hold
   buffers). The stage now buffers each input pad's core net beside the
   pad and keeps the pad nets out of hold repair.
3. Repair inside an incremental global route, with the wires taken off the
   changed nets only: the detailed router in the new session routed every
   net with a guide again (149,000 vertical wires in track assignment) and
   read 364,593 violations in its first pass. The stage now takes every
   signal wire off, keeps the global routes, and routes in detail once.
4. With every signal wire taken off and the global routes kept, the
   detailed route started from 7,016 violations instead of 364,593 and
   ended with none. Shift hold read +0.045 ns (slow) and +0.002 ns (fast)
   on the extracted wires, but 56 nets broke the antenna rules, since no
   diodes were added for the new routes, and func setup read -0.809 ns
   at the slow corner on the BIST compare path
   (``u_mbist.expect_delay[1]`` to ``u_param_lo_ram.bist_fail``), whose
   nets of 250 to 450 fF the repair could only resize: every buffering
   move failed (RSZ-0075, ``makeBufferedNet failed``), because the
   repair has estimates only for the nets that it changes.
5. ``repair_antennas`` in a session of its own on that database, before
   the detailed route, stopped the process (signal 11 in
   ``dbTechVia::getTopLayer``, while it built wires from the trunk's
   top-metal guides). Without guides on the trunk it stopped with
   GRT-0045 (no global route). With a Metal2 pin box as the trunk's guide
   meanwhile, it went from 250 violations to none with 882 diodes, and
   the trunk's guides are put back before the detailed route.

Result
------

The stage now runs three sessions: func repair, shift-mode hold repair,
and antenna repair with the detailed route (``flow/eco_route.tcl``). The
routing stage also blocks TopMetal1 and TopMetal2 outside the trunk's
corridors while it routes in detail, after the clean rebuild took
``core_spi_sclk`` up to TopMetal1 for 212 um there. The full build of run
028 is the first to run the stage in this form.

Not run
-------

Sign-off on the trial databases. The figures above are the flow's own,
from OpenRCX with the kit's nominal rules.
