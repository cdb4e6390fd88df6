Run 063: utilization after the repairs
======================================

The flow of commit 95c8a33, which carries the repairs after release 1.6,
ran from an empty build folder at eight threads, and ``make ci`` ran on a
clean clone of the same RTL and flow. The floorplan check failed on the
scan stage's database, both times with the same figures::

    check: MISS  utilization 55.0% (40903 cells, 732931 um2, SRAM 973132 um2), limit 55%

The utilization was 55.04% against the check's 55% (53% at freeze and a
2% margin). The repairs add 85 flops (6,388 against 6,303) and 844 cells at
synthesis, 11,291 um2 of cells at the floorplan (688,614 against 677,323
um2 on release 1.6's RTL, the same floorplan and flow). The die is frozen,
so the cells have to shrink.

Of the placement stage's additions, the tie cells are the one that costs
area and serves no path. The stage gave 3,130 constant pins a tie cell each
and then let each tie cell take over its neighbours within 20 um, up to the
kit's fanout limit of eight, which left 1,146 tie cells, 2.7 pins each::

    [INFO RSZ-0042] Inserted 3130 tie sg13g2_tiehi instances.
    place: sg13g2_tiehi cells cut to 1146, each with at most 8 pins within 20.0 um

With a reach of 40 um (trial at four threads on commit 95c8a33 with only
that change) the same placement kept 566 tie cells, and the scan stage's
database passed::

    place: sg13g2_tiehi cells cut to 566, each with at most 8 pins within 40.0 um
    check: pass  utilization 54.9% (40323 cells, 728721 um2, SRAM 973132 um2), limit 55%

The tie sharing runs after the placement's own timing repair and only
removes cells, so the placement stage's and the scan stage's slacks were
the same in both runs (clk_core -0.589 ns after placement, -0.168 ns after
scan, slow corner, estimates).

=========================== ============== ==============
Figure                      Reach 20 um    Reach 40 um
=========================== ============== ==============
Tie cells (tiehi, tielo)    1,146 and 3    566 and 2
Cell area after scan        732,931 um2    728,721 um2
Utilization after scan      55.04%         54.91%
=========================== ============== ==============

The margin left is 0.09 points (about 2,900 um2). The routed layout of this
netlist has not been made: the routing stage of the first run did not
converge (runs/064).
