Run 020: a free west margin and the descriptor SRAM on the cache channel's floor
================================================================================

The global route of run 019 left 80 overflow in two places. Both were read
from the congestion report of ``make groute`` on 8acefeb.

West core margin (x 324 to 389 um, y 914 to 1,130 um)
    The Metal1 rails ran out to the core ring, and the power grid put a via
    stack from Metal1 to TopMetal1 under the ring on every row. Each stack
    is as wide as the ring (20 um) on Metal2 to Metal5, so every vertical
    track of the margin was blocked wherever rows meet it. The nets of
    ``fill_data[0]`` to ``fill_data[4]``, whose pads face bank 2, the cache
    channel and bank 3, run north in that margin to the fill channel, and
    they overflowed where the cache channel's rows reach the margin.

East mouth of the cache channel (x 1,217 to 1,288 um, y 864 to 929 um)
    ``u_desc_ram`` was centred on the cache channel and left 32 um above it
    for the cache read data that runs east to the stream engine. The
    horizontal tiles there had 22 tracks for 23 nets.

Fixes (``flow/pdn.tcl``, ``flow/floorplan.tcl``):

- The rails stop at the core's edge and are fed by the TopMetal1 straps,
  the first of which stands 25 um inside the core.
- ``u_desc_ram`` stands on the floor of the cache channel (y 748.44 um, the
  first row above bank 2's top edge), which leaves 63 um above it. Its band
  still overlaps no band of the west column.

Result, synthesized netlist of 8acefeb, 8 threads, build folder of its own::

    Total          2840384        440712           15.52%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 3998671 um
    groute: no overflow

=============================== ========== ========== ============ ============
Floorplan                       Placed WNS Overflow   Wire (m)     GR iterations
=============================== ========== ========== ============ ============
run 019                         +0.291 ns  80         4.35         30 (failed)
margin free, desc on the floor  +0.305 ns  0          4.00         14
=============================== ========== ========== ============ ============

Worst setup slack on the global routes, with ideal core clocks, was
-1.115 ns for ``clk_core`` (at ``spi_rdata[62]``), -1.519 ns for
``clk_link`` (at ``hnd_pass[3]``) and -0.619 ns for ``pat_clk``. These are
before the clock trees and their repair, which the next stages judge.
Utilization at placement is 53%. Scan chains were not yet stitched.
