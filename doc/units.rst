Foothill-ATS unit boundaries
============================

``ats_core`` holds the clock roots, the reset synchronizers, the eight SRAM
wrappers and the units below, and wires them together. Every signal here is
in the ``clk_core`` domain unless its name says otherwise, and a pulse is
high for one core cycle.

Clock and reset roots
---------------------

``ats_core`` makes these signals and passes them down.

=========================== ===========================================================
Signal                      Source
=========================== ===========================================================
``clk_core``                the pad, unmuxed (it is also the shift clock)
``clk_link_root``           ``ats_clock_mux``, ``clk_link`` or ``clk_core`` when ``test_mode`` is high
``spi_clk_root``            ``ats_clock_mux``, ``spi_sclk`` or ``clk_core`` when ``test_mode`` is high
``core_rst_n``              ``ats_reset_sync`` of ``rst_core_n`` on ``clk_core``
``link_rst_n``              ``ats_reset_sync`` of ``rst_link_n`` on ``clk_link_root``
``link_rst_core_n``         ``ats_reset_sync`` of ``rst_link_n`` on ``clk_core`` (low while the link is in reset)
``link_rst_core_sync_data`` ``link_rst_core_n`` through one unreset ``clk_core`` flop, for the units that read it as data
``spi_rst_core_n``          ``ats_reset_sync`` of ``rst_spi_n`` on ``clk_core``
``core_rst_link_n``         ``ats_reset_sync`` of ``rst_core_n`` on ``clk_link_root``
``test_enable``             ``scan_en``, to the test pin of every clock gate
=========================== ===========================================================

``rst_spi_n`` goes straight to the asynchronous clears of the SPI domain,
with no synchronizer, because the SPI clock stops between frames. The held
SPI request (``spi_req_addr``, ``spi_req_write``, ``spi_req_wdata``) has no
reset, and ``ats_spi_xfer`` takes it only while its own clocked copy of
``spi_rst_core_n`` (``spi_rst_sync_data``) is high.

SRAM ports
----------

Each ``ats_sram`` has a functional port (``req``, ``write``, ``addr``,
``wdata``, ``rdata``) and a BIST port. A request presented in cycle k is
taken by the macro on the edge that ends cycle k, and its read data is in
``rdata`` from the edge after that, so it can be used in cycle k+2. ``rdata``
holds until the next read. The BIST port is registered in the wrapper, so a
BIST request presented in cycle k is taken by the macro one cycle later.
The functional port of each SRAM is driven by one unit, which arbitrates
the others.

==================== ================ =======================================
SRAM                 Driven by        Other users
==================== ================ =======================================
``u_cache_bank0..3`` ``ats_stream``   ``ats_fill_ctrl`` writes through it
``u_desc_ram``       ``ats_stream``   ``ats_fill_ctrl``, SPI through ``ats_regs``
``u_hist_ram``       ``ats_results``  SPI through ``ats_regs``, the clear from ``ats_param``
``u_param_lo_ram``   ``ats_param``    SPI through ``ats_regs``
``u_param_hi_ram``   ``ats_param``    SPI through ``ats_regs``
==================== ================ =======================================

SPI memory access
~~~~~~~~~~~~~~~~~

``ats_regs`` reaches a memory owned by another unit through a request port.
``X_req`` is held until ``X_ack``, which is a pulse, and read data is valid
with ``X_ack``.

================= ===== ======================================================
Signal            Width Meaning
================= ===== ======================================================
``X_req``         1     access requested, held until acknowledged
``X_write``       1     1 for a write
``X_addr``        8     word address
``X_wdata``       64    write data
``X_ack``         1     pulse, the access is done (or, for a write, accepted)
``X_rdata``       64    read data, valid with ``X_ack``
================= ===== ======================================================

The ports are ``spi_desc_*`` (to ``ats_stream``), ``spi_hist_*`` (to
``ats_results``), ``spi_plo_*`` and ``spi_phi_*`` (to ``ats_param``). A
``spi_desc_*`` write is acknowledged when it is put in the pending register
or refused.

SPI and registers
-----------------

``ats_spi`` runs on ``spi_clk_root`` and holds each frame's access for the
core as ``spi_req_toggle``, ``spi_req_write``, ``spi_req_addr[14:0]`` and
``spi_req_wdata[63:0]``. It shifts out ``spi_rdata[63:0]``, which
``ats_regs`` holds, and drives ``spi_miso`` to its output pad in
``ats_chip`` at all times. The core half of the handshake
(``ats_spi_xfer``) sits inside ``ats_regs``.

Link FIFOs, core side
---------------------

The link FIFOs sit inside the link units. The fail, measurement and fill
FIFOs are in ``ats_link_rx``, the pattern FIFO is in ``ats_pat_tx``, and the
fill request FIFO and the test-result handshake (``ats_result_xfer``) are in
``ats_link_tx``. In ``ats_core`` the core side of the receive FIFOs is named
``fail_fifo_data``, ``meas_fifo_data`` and ``fill_fifo_data``, so that it is
not confused with the pads ``meas_data`` and ``fill_data``.

==================== ===== ================================================================
Signal               Width Meaning
==================== ===== ================================================================
``fail_empty``       1     no fail result waiting
``fail_fifo_data``   9     ``{stale, meas_count[3:0], fail_site[3:0]}``, where ``stale`` marks a result owed from before a core or link reset
``fail_pop``         1     take the head entry
``meas_empty``       1     no measurement waiting
``meas_fifo_data``   25    ``{error, site[1:0], test[5:0], value[15:0]}``, where ``error`` marks a dropped frame
``meas_pop``         1     take the head entry
``fill_empty``       1     no fill beat waiting
``fill_fifo_data``   18    ``{type[1:0], data[15:0]}``, type 0 data, 1 header, 2 end of return (its data has no meaning)
``fill_pop``         1     take the head entry
``pat_free``         5     free entries in the pattern FIFO as the core sees them (0 to 16)
``pat_push``         1     write ``pat_wdata``
``pat_wdata``        32    one vector
``freq_full``        1     the fill request FIFO is full
``freq_push``        1     write ``freq_wdata``
``freq_wdata``       8     burst number to request
==================== ===== ================================================================

``meas_count`` is the link side's count, modulo 16, of measurements written
into the measurement FIFO (error entries excluded) up to and including the
link cycle in which the fail result was captured.

Engine
------

The engine is ``ats_sequencer``, ``ats_stream``, ``ats_fill_ctrl``,
``ats_cache_tags``, ``ats_results``, ``ats_rules`` and ``ats_rule_slot``.
Besides the FIFO and SRAM ports above, it takes these inputs from outside.

====================== ===== ============================================================
Signal                 Width Meaning
====================== ===== ============================================================
``hnd_start_pulse``    1     rising edge of the synchronized ``hnd_start``
``ctrl_start``         1     pulse, ``CTRL.start`` written with 1
``ctrl_abort``         1     pulse, ``CTRL.abort`` written with 1
``start_burst``        8     ``CTRL.start_burst``
``fill_arm``           1     ``CTRL.fill_arm``
``link_rst_core_n``    1     low while the link domain is in reset
``slot_commit``        1     pulse, commit ``slot_data`` to slot ``slot_index``
``slot_index``         5     slot number
``slot_data``          96    slot contents
``latest_meas``        64    latest measurement of site ``s`` in bits ``16s+15:16s``
``meas_taken``         4     measurements taken from the measurement FIFO, modulo 16
``bist_active``        1     the memory BIST owns the SRAMs
``test_enable``        1     test pin of the engine's clock gates
====================== ===== ============================================================

It gives these outputs.

====================== ===== ============================================================
Signal                 Width Meaning
====================== ===== ============================================================
``running``            1     a device test is running
``abort_event``        1     pulse, a test was aborted or the link was reset
``result_done``        1     the last device test has ended (0 from a test's start)
``result_pass``        4     pass vector of the last device test
``burst_now``          8     burst streaming now, or last streamed
``slot_busy``          1     a slot commit is pending
``desc_busy``          1     a descriptor write is pending
``desc_rejected``      1     pulse with the acknowledge of a refused descriptor write
``retarget_valid``     1     pulse, a pick has written its first vector
``retarget_cycles``    8     its count from cycle 1 of the re-targeting table, saturating at 255
``dropped_event``      1     pulse, a fail result was dropped
``fill_error_event``   1     pulse, a fill return was discarded
``site_fails``         64    fail counts of the last ended burst, site ``s`` in bits ``16s+15:16s``
====================== ===== ============================================================

The signals between the engine modules are declared in ``ats_core`` and are
not listed here.

Parametric summarizer (``ats_param``)
-------------------------------------

It pops the measurement FIFO, keeps ``latest_meas`` and ``meas_taken`` for
the engine, updates the two parametric SRAMs, and pulses ``meas_error_event``
for each error entry. It pulses ``param_sat_event`` when a count steps from
65,534 to 65,535. On ``ctrl_clear`` (pulse) it runs the SRAM clear with
``clear_busy`` high, and the clear writes zero to every history word through
``clear_hist_req``, ``clear_hist_addr`` and ``clear_hist_ack`` into
``ats_results``. Its reset is ``core_rst_n`` and ``link_rst_core_n``
combined, so that ``meas_taken`` restarts with the link's count.

Memory BIST (``ats_mbist``)
---------------------------

It drives the BIST port of all eight ``ats_sram`` wrappers. It starts on
``bist_start`` (pulse from ``CTRL.bist``) or, in ``bist`` mode, when
``core_rst_n`` is released. It gives ``bist_active``, ``bist_done``,
``bist_pass`` and ``bist_fail_group[1:0]`` (bit 0 for the cache banks, bit 1
for the other SRAMs). Its BIST outputs are shared by the wrappers of a group,
and each wrapper registers them before use. The specification's Memory BIST
section gives the compare pipeline and the cycle counts.

Test-result handshake (``ats_result_xfer``)
-------------------------------------------

It sits inside ``ats_link_tx``. Its core side takes the level word
``{result_done, result_pass[3:0]}``, which ``ats_core`` replaces with
``{bist_done, 3'b000, bist_pass}`` in ``bist`` mode, and sends every change
to the link side. The link side drives ``hnd_pass`` one link cycle before
``hnd_done``.
