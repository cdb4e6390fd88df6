Run 049: a fourth fix stage and buffers amid far clock leaves
=============================================================

Run 046 failed sign-off on two causes (runs/046): the last fix stage's
detailed route left three slow pins on a net that its repair had already
measured, and two clock leaves of the fill FIFO had their driver about
300 um from their sinks, so splitting them peeled one sink a stage and left
the long wire on the rest. Two changes answer them:

- A fourth fix stage (``make fix4``), the same repair as the other three
  on the third stage's routed and extracted database, so that what the
  third stage's route moves is measured and repaired once more. The finish
  stage now reads its database.
- In the leaf split, sinks whose centre lies more than 120 um from their
  leaf driver get a ``sg13g2_buf_8`` amid them instead of a split. Leaves
  are built with sinks at most 60 um apart, so a driver that far has been
  moved away from its leaf.

Both ran by hand on a copy of run 046's third fix stage database, at eight
threads, the fix stage's three sessions and then the finish stage, and
sign-off then ran on the result with ``--only
slack,clocks,electrical,routing,antenna,drc,lvs``. A first try with the
fourth stage alone passed slack and electrical but kept the two clock pins
(170.07 ps at typical), because the stage split the same leaf once more:

::

    clock leaves: clknet_2_0_0_u_core.u_link_rx.u_fill_fifo.gen_entry\[11\].entry_clk (0.224 ns, fed by sg13g2_buf_2) split, 2 sinks kept, 1 below fix4_clkleaf_021389
    FAIL  clocks       18 of 21 items passed, 220 s
            fail slew/func/typ_1p20V_25C: 170.07 ps (at most 150), u_core.u_link_rx.u_fill_fifo.gen_entry[11].word[2]_sg13g2_dfrbpq_1_Q/CLK; 2 of 6311 pins over

With the leaf change as well:

::

    clock leaves: clknet_2_0_0_u_core.u_link_rx.u_fill_fifo.gen_entry\[11\].entry_clk (0.224 ns, sinks 321 um from the driver) buffered amid its 3 sinks by fix4_clkleaf_021389
    clock leaves: clknet_2_0_0_u_core.u_link_rx.u_fill_fifo.gen_entry\[4\].entry_clk (0.171 ns, sinks 307 um from the driver) buffered amid its 2 sinks by fix4_clkleaf_121390
    eco: 57 cells new, resized, moved or reconnected in func mode, 135 nets to route again
    eco: wrote build/ats_chip/fix4/ats_chip.odb with 0 violations and 0 antenna nets
    eco: extracted: slow corner setup WNS 0.182 ns, TNS 0.0 ns, hold WNS 0.092 ns, TNS 0.0 ns
    eco: extracted: fast corner setup WNS 2.860 ns, TNS 0.0 ns, hold WNS 0.050 ns, TNS 0.0 ns

Sign-off on the result::

    PASS  antenna      1 of 1 items passed, 64 s
    PASS  electrical   28 of 28 items passed, 143 s
    PASS  slack        57 of 57 items passed, 144 s
    PASS  clocks       21 of 21 items passed, 234 s
    PASS  routing      4 of 4 items passed, 604 s
    PASS  lvs          24 of 24 items passed, 1785 s
    PASS  drc          3 of 3 items passed, 3240 s
    SIGNOFF PARTIAL ats_chip (not signed off): 7 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, ...

=============================== ===================== =====================
Figure (sign-off)               Run 046               Run 046 with fix4
=============================== ===================== =====================
func setup, slow                +0.215 ns             +0.229 ns
Hold, slow / typical / fast     +0.146 / +0.070 /     +0.161 / +0.138 /
                                +0.023 ns             +0.072 ns
Pattern window, slow            +0.511 / +0.582 ns    +0.511 / +0.582 ns
Slew misses, slow               3 pins                0
Clock-pin slew, typical         183.65 ps, 2 pins     127.72 ps, 0 pins
Routing, antenna, DRC, LVS      pass                  pass
=============================== ===================== =====================

The stage took 1,184 s and the finish 478 s, beside other work.

What was not run
----------------

This is run 046's build continued by hand, not a run of record. The leaf
change also acts in the first three fix stages, so a clean run will not
repeat their figures, and the own checks, views, the bench on the final
netlist and the power and IR checks were not run on this layout. The next
run of record must judge the commit that holds both changes.
