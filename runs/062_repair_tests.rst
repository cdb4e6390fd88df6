Run 062: the repairs' tests on release 1.6
==========================================

The bench of commit ae3c66e was run on its own RTL and on the RTL of
release 1.6 (commit 0540b64: ``rtl/`` and ``design.json`` checked out over
a working tree of ae3c66e), with ``make bench``
(``signoff run signoff/ats_chip.toml --only lock,design,bench``), Verilator
5.046, while the flow of run 063 ran beside it. The new cases are the
abort and link reset cases of the handler and resets runs, the parametric
read near a capture in the retarget run, the read that meets an update in
the param run, and the absent slot commit and the descriptor writes during
a wait in the spi run.

Bench
-----

On release 1.6 five of the 17 runs fail, each only in the new cases::

    handler   59 errors: abort_vectors 13, abort_restart 8, abort_late_results 5,
              and the vector and result errors that follow them
    param      5 errors: read_meets_update
    resets     8 errors: link_abort_late_results 4, link_abort_quiet 4
    retarget   7 errors: param_read
    spi       16 errors: desc_write_during_wait 12, absent_slot_commit 4

A few of the tool's lines::

    handler/abort_vectors: CTRL.abort 14 link cycles after hnd_start, results 4 link cycles late:
        9 vectors left the pattern port after hnd_done rose to report the end
    handler/abort_late_results: CTRL.abort near vector 300, results 100 link cycles late:
        SITE_FAILS after the test at 206: register 0008 reads 0008000800080008, expected 0000000000000000
    resets/link_abort_late_results: link reset at vector 350, results 100 link cycles late:
        the test at 206 ended with hnd_pass 0000, expected 1111
    retarget/param_read: PARAM_HI of the measured word, 16th edge -1.25 core cycles from the capture:
        RETARGET.last 12, bound 11
    param/read_meets_update: PARAM_LO, 16th edge 0.00 core cycles from the capture, edge 1 2 cycles
        ahead of the entry's: read 000068cc0e7b0bb8, expected the updated word 000077ac0ee00bb8
    spi/absent_slot_commit: SLOT_COMMIT 14 with RULE_SLOTS 14, while a test streams:
        slot_busy is 1 after the commit (STATUS 000000000037f013)

On commit ae3c66e all 17 runs pass (``PASS bench 17 of 17 items passed``;
the runs took 56 s in all, with the flow and a second bench beside them).

================================ ================= ==================
Figure                           Release 1.6 RTL   Commit ae3c66e
================================ ================= ==================
Bench runs passed                12 of 17          17 of 17
Worst RETARGET.last, param_read  13 (25 steps)     10 (25 steps)
Port-to-port time, param_read    n/a               7 or 8 link cycles
================================ ================= ==================

Reset data
----------

``make check-reset-data`` found 645 faults on the synthesized netlist of
commit bccd78c, whose RTL is that of release 1.6, and passed on the
netlist that run 063's synthesis wrote from commit 95c8a33 (14 reset
sources, no fault).

Descriptor read wait
--------------------

No chip-level case fails on release 1.6 for a descriptor read held past
the 24th SPI edge: ``spi/reads_under_load`` passes on both, since in the
chip the fill controller drops its request for about eight cycles after
each grant and at every burst start, which leaves the SPI read a gap. The
unit testbench ``tb/unit/desc_read_tb.sv`` (``make check-desc-read-wait``,
Icarus, seed 1) drives the stream engine's ports as hard as they allow,
with the fill controller asking again at once after every grant::

    commit d776623, current stream engine:
        DESC READ WAIT PASS: 3287 reads, longest wait 9 cycles (bound 9), 767 waited 8 or more
    release 1.6's rtl/ats_stream.sv:
        desc read: FAIL, case fill_back_to_back, cycle 22058, read of DESC[156] waited 401 cycles
            and was written at edge 409, over the bound of edge 17 (9 cycles)
        DESC READ WAIT FAIL: 5 errors, 2514 reads, longest wait 402 cycles (bound 9)

With the fill controller's real spacing, release 1.6's longest wait in the
unit testbench was 5 cycles, so its reads most likely met the bound in the
chip by that spacing, not by its own arbitration.

The mutants check on commit ae3c66e (``make mutants``, 90% and 90%) left
two survivors in the read's wait counter, since no chip-level case makes
a read wait eight cycles. Applied by hand to copies of
``rtl/ats_stream.sv``, both fail the unit testbench of commit 0ec33f1::

    counter never counts (+ 1'b0):
        DESC READ WAIT FAIL: 10 errors, 2514 reads, longest wait 402 cycles (bound 9)
    counter restarts at 1:
        read of DESC[105] took the SRAM after 7 cycles ahead of the fill read, against the late
            read priority (other users first until a read has waited 8 cycles)
        DESC READ WAIT FAIL: 698 errors, 3315 reads, longest wait 8 cycles (bound 9)

Scan capture hold
-----------------

``make cts THREADS=4`` was run on a checkout of release 1.6 (commit
0540b64). Over it were then copied the capture, scan and shift
constraints and ``flow/cts.tcl`` and ``flow/config.tcl`` of commit
ae3c66e, and the clock tree script's capture session
(``CTS_CAPTURE=1``) read the release's clock tree database. Before its
hold repair it reported, on placement estimates::

    cts: capture: slow corner setup WNS 2.001 ns, TNS 0.0 ns, hold WNS -0.004 ns, TNS -0.0 ns
    cts: capture: fast corner setup WNS 7.761 ns, TNS 0.0 ns, hold WNS -0.008 ns, TNS -0.0 ns
    u_core.u_pat_tx.high_word[0]_sg13g2_dfrbpq_1_Q/SCD (sg13g2_sdfrbpq_1)    0.99    0.98   -0.01 (VIOLATED)
    u_core.u_link_rx.u_fill_fifo.u_wr_gray_sync.stage1[0]_sg13g2_dfrbpq_1_Q/D (sg13g2_sdfrbpq_1)    1.09    1.08    0.00 (VIOLATED)
    [INFO RSZ-0046] Found 36 endpoints with hold violations.

Release 1.6's flow had no capture session, so these paths reached its
layout unrepaired. Its routed layout was not timed in capture mode here;
run 063 times the new layout in that mode at every corner.
