Run 068: the owed stage with its reset buffers, no verdict
==========================================================

Run 068 repeats run 067 with the owed stage of commit 70ef0dd, which
feeds the ECO's new loads of the two reset nets through buffers of their
own, and was to sign the layout off. It used a clone of 70ef0dd with a copy of
run 067's build folder without its owed, finishing, views and sign-off
folders, so every stage through the gates stage is run 066's (made at
65c9dfa to 0fe59ea from the RTL of 2aafcad), at eight threads:

1. ``make owed THREADS=8 KEEP_LAYOUT=gates`` (1,845 s);
2. ``make synth gds views THREADS=8 KEEP_LAYOUT=gates`` (synthesis up to
   date, finishing 557 s, views 150 s);
3. ``make signoff THREADS=8 KEEP_LAYOUT=gates SIGNOFF_FLAGS=--record``,
   the sign-off command and then the project's own checks. No stage ran
   again.

The owed stage
--------------

::

    owed_eco: owed_eco_link_rst beside u_core.link_rst_n_sg13g2_mux2_1_X drives the new loads of u_core.link_rst_n
    owed_eco: owed_eco_core_rst beside u_core.core_rst_link_n_sg13g2_o21ai_1_Y drives the new loads of u_core.core_rst_link_n
    owed_eco: core_rst_sync_data put on the scan chain between link_rst_sync_data and u_core.u_link_reset.stage1_sg13g2_dfrbpq_1_Q
    owed_eco: 5 loads of link_rst_sync_data moved to link_rst_sync_data & core_rst_sync_data
    owed_eco: 34 counting flops cleared by count_rst_n from 6 nets of the core reset
    owed_eco: 4 buffers left with no load removed
    eco: wrote build/ats_chip/owed/fix5/ats_chip.odb with 0 violations and 0 antenna nets
    eco: extracted: slow corner setup WNS -0.066 ns, TNS -0.1 ns, hold WNS 0.081 ns, TNS 0.0 ns
    eco: extracted: fast corner setup WNS 3.507 ns, TNS 0.0 ns, hold WNS 0.060 ns, TNS 0.0 ns

On the stage's own extraction the core reset's ``sg13g2_o21ai_1`` now
drives its new buffer with a 0.238 ns edge, and the buffer drives
0.220 pF at 0.361 ns (OpenROAD's ``report_checks`` in a separate session,
func constraints, slow corner, the stage's SPEF; a short script outside
the repository). The worst setup endpoints are the summarizer's
``squares_low[23]`` (-0.066 ns) and ``squares_low[20]`` (-0.005 ns), as in
run 067, where sign-off read +0.171 ns on the first.

Sign-off
--------

The make's sign-off command was started and had not given its verdict
when the machine that held the run was replaced. Its log and the build
folder, with every stage database from synthesis to views, went with it,
so the run has no verdict and its layout can't be finished or signed off
from it. ``make check-scan-shift`` had passed on its netlist (6,389 scan
flops, chains of 1,597 to 1,598). Nothing of this layout is signed off;
the next layout is made from the current RTL with an empty build folder,
so that the owed stage is not needed (run 069).
