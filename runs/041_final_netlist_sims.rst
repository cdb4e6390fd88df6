Run 041: simulations on the final netlist
=========================================

The scan, BIST and reset simulations of ``scripts/sims.mk`` were run on the
final netlist of run 030 (``build/ats_chip/final/ats_chip.v`` of that run,
155,820 instances), together with the new scan capture simulation and a
first delay-annotated run. Every figure below comes from run 030's layout
and is to be replaced by those of the run of record. The targets were run
with ``SIM_THREADS=2`` and the build folder moved with ``SIM_BUILD``, for
example::

    make -f scripts/sims.mk check-scan-capture NETLIST=<run>/build/ats_chip/final/ats_chip.v SIM_THREADS=2
    make -f scripts/sims.mk check-sims-sdf NETLIST=<run>/build/ats_chip/final/ats_chip.v \
        SIM_PARASITICS=<run>/build/signoff/ats_chip/parasitics

Results
-------

================================== ======= ======== =====================================================================
Target (run 030's final netlist)   Result  Time     Figure
================================== ======= ======== =====================================================================
``check-scan-shift``               fail    11 s     the chain trace finds 2 scan flops on no chain
``check-scan-capture``             pass    126 s    23,108 bits compared over 4 patterns, 2,096 masked, 0 mismatches
``check-scan-capture-negative``    pass    237 s    the cut D input fails in 1 pattern on that flop alone
``check-bist-netlist``             pass    95 s     clean ``STATUS`` 0x302, fail group 01 for bank 1 and 10 for ``u_param_hi_ram``
``check-bist-netlist-negative``    pass    1 s
``check-reset-x``                  pass    10 s     1,359 samples, no control output unknown
``check-reset-x-negative``         pass    20 s
``check-scan-shift-negative``      not run          it starts by tracing the good netlist, which fails here
``check-sims-sdf``, slow corner    pass    855 s    1,350 samples, none unknown (first run: fail, see below)
``check-sims-sdf``, fast corner    pass    727 s    1,350 samples, none unknown (first run: fail, see below)
================================== ======= ======== =====================================================================

Almost all of each time is compilation (Verilator 89 to 115 s on two
threads) or, for the annotated runs, Icarus reading the SDF file. The
negative capture target includes a run of ``check-scan-capture`` and a
second Verilator build.

The shift check fails as it did in run 030, on the two BIST flops that the
scan stage of that run left unstitched::

    scan trace: FAULT 2 scan flops are on no chain, for example u_core.bist_clear_sg13g2_dfrbpq_1_Q u_core.table_bist_en_sg13g2_dfrbpq_1_Q
    scan trace: chain lengths 1576 1575 1575 1575

The trace writes its chains even when it fails, so the shift testbench was
also run by hand on them (``Vats_scan_tb`` with ``chains.args``). Every
chain returned both passes after exactly its length (1,576, 1,575, 1,575
and 1,575 cycles). This run is outside the target and does not replace it.

Scan capture
------------

``check-scan-capture`` loads four random states through ``fill_data[3:0]``,
gives one ``clk_core`` period with ``scan_en`` low and ``test_mode`` high,
and compares every bit unloaded on ``pat_data[3:0]`` with a prediction made
by a separate Icarus simulation of the same netlist on the kit's own cell
models. The Netlist simulations guide (Scan capture) describes the method.

======================================= ============ ============ ============ ============
Capture model, per pattern              Pattern 0    Pattern 1    Pattern 2    Pattern 3
======================================= ============ ============ ============ ============
Flops whose clock pin rises             2,474        2,424        2,573        2,474
Flops held by a closed clock gate       3,303        3,353        3,204        3,303
Flops unknown, masked                   524          524          524          524
======================================= ============ ============ ============ ============

Of the 524 masked flops, 512 take an SRAM output, which the model forces
unknown, and 12 take the Q of ``bist_clear`` or ``table_bist_en``, the two
flops on no chain. No flop's clock pin was high before the capture edge.
Of the compared bits, 2,695 were flops that took a value other than the one
loaded, so the capture itself is checked, not only the shift.

The negative case ties low the D input of the first flop in the second half
of chain 1 that the prediction expects to capture a 1, and runs the
Verilator testbench on that netlist against the good netlist's
prediction::

    negative: D of u_core.u_desc_ram.local_expect_sg13g2_dfrbpq_1_Q tied low ..., so 1 of 4 patterns must mismatch on it
    capture: pattern 3 chain 1 flop 787 (u_core.u_desc_ram.local_expect_sg13g2_dfrbpq_1_Q): pat_data[1] is 0, expected 1
    SCAN CAPTURE FAIL

The capture testbench was also compiled in Icarus for a zero-delay run of
one pattern. Its unload disagreed with the prediction in the flops next to
the scan outputs, which is the zero-delay clock-tree race that the Netlist
simulations guide (Known limits) describes, so that run was stopped and is not a result.

Delay annotation
----------------

``tb/netlist/write_sdf.tcl`` wrote one SDF file at each corner from the
final database, with the kit's Liberty of that corner and the sign-off SPEF
(``slow_1p08V_125C.spef``, ``fast_1p32V_m40C.spef``). Each file holds
43,778 cells, 155,684 ``IOPATH`` entries, 116,219 ``INTERCONNECT`` entries
and the timing checks. Negative values occur only in the timing checks
(slow corner: 38,324 ``HOLD``, 6,303 ``REMOVAL``, 4,389 ``SETUP`` and 8
``RECOVERY`` entries), never in a delay.

Icarus 13.0 could annotate only part of each file. These were its messages:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Message
     - Cause and what was done
   * - ``Submodule u_core in port path not found!``
     - Icarus splits a path at every dot, even an escaped one in a flat name. ``sdf_names.py``
       renames the dots in a copy of the netlist and of the SDF.
   * - ``Invalid/malformed IOPATH``, then ``Too many errors: syntax error`` and
       ``Invalid DELAYFILE format``
     - An ``IOPATH`` to one bus bit (``A_CLK A_DOUT[0]``) ends the annotation. The 8 SRAM cells
       are left out, so the SRAMs keep zero delay.
   * - ``Could not find intermodpath!``, and under one ``INTERCONNECT`` a second with
       ``-ginterconnect``
     - Wire delays could not be annotated in a usable time. All 116,219 entries are left out.
   * - ``TIMINGCHECK not supported.`` (6,431 times)
     - Setup, hold, recovery, removal and width checks are skipped, so no negative value is read.
   * - ``Timing checks are not supported. Delayed reference and data signals become copies of
       the original reference and data signals.``
     - Printed by the compiler for the kit's models.
   * - ``Error: Could not find net. Did you run iverilog with '-ginterconnect'?``
     - Printed 64 times when the run starts, with or without an SDF file. Its cause was not
       found.

Icarus takes the triple's maximum at the slow corner and its minimum at the
fast corner (``iverilog -Tmax`` and ``-Tmin``). What remains annotated are
the pin-to-pin delays of every standard cell and pad. Reading them took
most of each run.

Only the four-state reset run was annotated. It failed at both corners, in
the first nanoseconds only::

    ERROR 2.0 ns, every reset asserted: fill_req x hnd_done x hnd_pass xxxx pat_valid x pat_clk x
    ERROR 6.0 ns, every reset asserted: fill_req x hnd_done 0 hnd_pass 0000 pat_valid x pat_clk 0
    reset x: 10 unknown samples
    RESET X FAIL

The testbench asserts the resets at 1.0 ns and judges the outputs from
1.5 ns, which holds only at zero delay. With the slow corner's cell delays
the reset takes until 7 ns to reach every output flop and the ``spi_miso``
enable, and at the fast corner until 3 ns. No output was unknown after
that. The testbench now judges the outputs from a settling time after the
resets are asserted, 0.5 ns at zero delay and 10 ns in the annotated runs
(``+settle_ns``), still well inside the 40 ns of the shortest reset. Run
again on the same netlist, the annotated reset passed at both corners with
no unknown sample.

The other simulations were not annotated. The shift testbench uses an
array of queues, which Icarus rejects ("Sorry: Queue of type
`11netuarray_t` is not yet supported"). The BIST testbench refers to the
SRAM instances by their dotted names, which the renamed netlist no longer
has, and it runs 15,400 core cycles. The capture testbench compiles in
Icarus, but its zero-delay run of one pattern had not finished its unload
after 7 minutes, so an annotated run of four patterns would take hours.

Weaknesses
----------

- The capture check judges one capture clock in a zero-delay model and
  never pulses a reset, so it says nothing about capture timing or the
  flops' reset pins.
- The 512 flops behind the SRAM outputs and the 12 behind the two unchained
  flops are never compared.
- The annotated reset run has no wire and no SRAM delays, and Icarus checks
  no setup or hold time, so it cannot show a timing fault.

On the run of record
--------------------

Run 036's ``make signoff`` ran ``check-scan-shift`` (6,303 flops on four
chains of 1,575 to 1,576), ``check-scan-capture`` (23,164 bits of four
patterns, 0 mismatches, 2,048 masked as unknown behind the SRAM outputs),
``check-bist-netlist`` and ``check-reset-x`` on its final netlist, and
every one passed. ``make check-sims-sdf`` then ran on the same build: the
reset run with the slow and fast cell delays passed at both corners (1,048
s at the fast one), with 6,431 timing checks of the SDF that Icarus does
not support. The two unstitched flops of run 030 are on their chains in
this netlist.
