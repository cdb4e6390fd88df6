Run 026: clean rebuild overflows in the pad ring
================================================

``make signoff THREADS=8`` ran from a clean clone of af9b833, with an empty
build folder. Synthesis, floorplan, power grid, placement, scan and the clock
trees gave the same figures as the layout of runs 023 to 025, but global
routing stopped on overflow::

    Metal3          607532        177381           29.20%             1 /  0 / 650
    Metal5         1042867        157656           15.12%             1 /  0 / 51
    Total          2840384        566249           19.94%             2 /  0 / 701
    Error: route.tcl, 194 global route overflows by 701

Cause
-----

The congestion report puts every overflow in the pad ring (x from 200 to
320 um on the west side, and the matching bands of the other sides), on nets
such as ``fill_data[10]`` and ``meas_first``, with a capacity of zero. These
are the nets between a port and its pad. The clock tree stage's hold repair
had put a ``sg13g2_buf_16`` on 16 of them::

    fill_data[10]: hold17535/A(sg13g2_buf_16)
    meas_data[5]: hold17394/A(sg13g2_buf_16)
    port nets with non-pad loads: 16

Since commit 0bb54fc the input budgets count from the clock pad's edge, which
gave the link and SPI inputs hold misses at the clock tree stage. The
resizer mended them on the port side of the pads, so each of those nets had
to leave the pad, enter the core and come back. The layouts of runs 023 to
025 were routed before that change and never met it.

Fix
---

Every stage now sets ``dont_touch`` on the port nets when it reads the
constraints (``protect_port_nets``), so input hold is mended behind the pads.

Not run
-------

The run stopped at routing, so nothing after it ran.
