Run 025: second full sign-off, with the router's patches kept
=============================================================

The layout of run 023 was rebuilt from its repair stage's timing database
(``eco/ats_chip_timing.odb``) with the antenna sessions of commits c257307 and 4aef99a,
which writes the database before extraction and so keeps the router's
patches, and the finish stage again. The constraints now count the port
budgets from the clock pad's edge, and the configuration names the five VSS
pads as IR feed points. ``signoff run signoff/ats_chip.toml -j 12
--record`` then ran in full, in every mode at every corner.

Antenna repair
--------------

One round took the antenna nets from 24 to 2. The second round stopped the
process inside ``repair_antennas`` in a session of its own::

    antenna: 2 nets break the antenna rules before round 2
    [INFO GRT-0015] Inserted 3 diodes.
    Signal 6 received
     7# grt::GlobalRouter::removeWireUsage(odb::dbWire*) in /usr/local/bin/openroad.bin

The two nets left are ``core_spi_sclk`` (the SPI clock pad net under the
double-width rule, which the router had taken up to TopMetal1) and
``net11739``. The stage now makes one round and reports what is left.

Before and after
----------------

=============================== ============ ============
Figure                          Run 024      Run 025
=============================== ============ ============
Router markers (sign-off)       9,505        20
Signal nets open                7            5
Antenna nets                    0            2
func setup, slow                -0.821 ns    -0.795 ns
func hold, worst corner         -0.021 ns    -0.341 ns
shift hold, slow                -1.450 ns    -1.446 ns
sdc (port budgets)              6 misses     pass
IR drop at the workload         0.29%        0.20%
DRC markers                     48,959       183
=============================== ============ ============

The verdict::

    SIGNOFF FAIL ats_chip (not signed off): 19 passed; failed: antenna, sdc, record; open: grid, routing, drc, lvs, parasitics, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

``sdc`` and ``record`` failed only on stale rows of ``signoff/pending``
(nothing failed under them), and ``antenna`` was not yet listed. The rows
were corrected after the run, so every failing item now stands in
``signoff/pending``. The run wrote ``runs/signoff.csv`` (``--record``).
The DRC deck took 2,286 s of the 40 minutes.

The 183 DRC markers left are the core's metal fill coverage (Metal2 to
Metal5 under 25% in 800 um windows and Metal2 under 35% overall), 140
TopVia2 markers at the west and east supply pad straps, the trunk's
TopMetal width at its buffer pins, 15 minimum-area markers on the wide
clock nets and GFil.i in the back gap between cache banks 3 and 0.

The hold misses of run 025 are on the link and SPI input ports (for
example ``meas_first`` and ``spi_mosi``): with the budgets counted from the
pad edge, the 2 ns minimum input delay leaves less hold margin than the
flow repaired for under the old constraints. The layout was not repaired
again after the change.

The five open nets are the ``clk_core`` trunk (``clock_trunk_north``,
``clock_trunk_east_west``, in two and five pieces) and the link tree's root
nets. Their guides reach TopMetal1 and TopMetal2, and the full reroute of
the repair stage did not join every piece. This is not diagnosed further.
