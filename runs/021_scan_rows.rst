Run 021: scan chains in rows between SRAM edges
===============================================

The first routing run with stitched scan chains (``make gds`` on commit
d8df0d1 with the floorplan of run 020) stopped in global routing::

    Total          2840384        572667           20.16%             3 /  2 / 22
    Error: route.tcl, 171 global route overflows by 22

The same placement without scan chains had routed with no overflow and a
demand of 440,712 (run 020). The 22 lay at the SRAM corners of the middle
corridor: the north-east corner of bank 1, the west edge of
``u_param_hi_ram`` and the north-west corner of ``u_desc_ram``.

Cause
-----

The scan stage cut each domain into four bands from south to north and
ordered each band over 30 um columns, up one column and down the next. A
band is about 440 um tall, so in the west half nearly every column stepped
over a cache bank, which blocks Metal1 to Metal4. Each such scan net had to
find a vertical track in a corridor, and about a hundred of them met at the
corridors' SRAM corners.

Fix
---

``flow/scan.tcl`` cuts each band into rows at the top and bottom edge of
every SRAM and orders the rows from south to north, each from west to east.
No column then steps over an SRAM. Each row costs one scan net that runs
back west, which the horizontal layers carry over the SRAMs.

============================= =========== ============ ===========
Scan order                    Scan wire   Demand       Overflow
============================= =========== ============ ===========
bands over columns            199.0 mm    572,667      22
rows between SRAM edges       199.7 mm    560,246      0
============================= =========== ============ ===========

The scan wire, measured from each driver to its scan load, hardly changed,
since the rows trade the crossings for jumps back west. The chains stayed
at 1,527, 1,526, 1,526 and 1,526 flops with two lockup latches each, and
every rule of the stage held. The global route's timing is in run 022.
