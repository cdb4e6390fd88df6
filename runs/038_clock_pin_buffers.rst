Run 038: clock-pin buffers in the repair stage
==============================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` was started on a clean
clone of 4e38e86, beside run 036, with two additions to the repair
stage's func session:

- Every register, clock-gate and SRAM clock pin over 0.15 ns of slew at
  the slow corner on the routed wires gets a ``sg13g2_buf_4`` amid each
  group of at most 8 such pins within 60 um.
- A second round of repair on the new global routes, in which nets still
  over a slew or capacitance limit are driven from a ``sg13g2_buf_16``.

Both were tried first on run 035's routed database. Every stage up to the
routing stage repeated run 036 to the figure. The repair stage gave::

    eco: clock-pin slew worst 0.642 ns at the slow corner, 164 pins on 42 nets over 0.15 ns, 82 buffers added
    eco: repaired, func mode: slow corner setup WNS -0.146 ns, TNS -0.1 ns, hold WNS 0.038 ns, TNS 0.0 ns
    eco: 54 nets over a slew or capacitance limit, 26 buffers made sg13g2_buf_16, 28 sg13g2_buf_16 added
    eco: repaired, func mode, second round: slow corner setup WNS -0.138 ns, TNS -0.1 ns, hold WNS 0.038 ns, TNS 0.0 ns
    eco: wrote build/ats_chip/eco/ats_chip.odb with 0 violations and 0 antenna nets
    eco: extracted: slow corner setup WNS -0.787 ns, TNS -13.4 ns, hold WNS -1.012 ns, TNS -66.9 ns

Sign-off then read (timing, clocks and electrical; the run was stopped
after these to leave the machine to run 036 and its release run)::

    OPEN  slack        46 of 57 items passed
            fail setup/func/slow_1p08V_125C: -0.59901 ns ... to u_core.u_cache_tags.freed_last[1]_sg13g2_dfrbpq_1_Q/D; 47 of 13940 endpoints miss
            fail hold/func/slow_1p08V_125C: -0.96607 ns, u_core.u_param_lo_ram.local_addr[7]_sg13g2_dfrbpq_1_Q/Q to u_core.u_param_lo_ram.gen_256x64.u_macro/A_BIST_ADDR[7]; 143 of 13882 endpoints miss
    OPEN  clocks       18 of 21 items passed
            fail slew/func/typ_1p20V_25C: 180.59 ps (at most 150), u_core.u_cache_tags.gen_entry[11].entry_owner[5]_sg13g2_dfrbpq_1_Q/CLK; 1 of 6311 pins over
    OPEN  electrical   10 of 28 items passed
            fail slew/func/slow_1p08V_125C: 93 pins over; worst u_core.u_param_lo_ram.local_clear_sg13g2_dfrbpq_1_Q/D 3.655 ns (at most 2.507)
            fail capacitance/func/slow_1p08V_125C: 26 pins over; worst load_slew20768/X 574 fF (at most 300)

============================== ================== ==================
Figure (sign-off)              Run 036            Run 038
============================== ================== ==================
Clock-pin slew, typical        461.2 ps, 112 pins 180.6 ps, 1 pin
Setup, func, slow              -0.246 ns, 1       -0.599 ns, 47
Hold, func, slow               -0.109 ns, 1       -0.966 ns, 143
Slew misses, slow              120                93
Capacitance misses, slow       31                 26
============================== ================== ==================

The buffers took the clock-pin slew almost to its bar, but the session
timed each new leaf net on its Steiner estimate, while the net that now
feeds the buffers kept the long routed wire that had made the slew. Of the
82 buffers, 3 stand ahead of SRAM clock pins (``A_CLK``). Once routed,
those SRAMs are clocked later than hold repair assumed, which gives the
hold misses at their BIST address pins, and the flops behind the other
buffers launch later, which gives the setup misses. The strong drivers took
the slow-corner slew misses from 120 to 93. The remaining ones were not
traced.

The two additions were taken out again (e878834). The buffers need hold
and setup repair on extracted wires after the routing that follows them,
which the repair stage does not have yet: a sizing-only round on the
database that the repair stage routes, with its incremental routing of
the changed nets alone.
