// Foothill-ATS core

module ats_core #(
    parameter int RULE_SLOTS = 14
) (
    input  wire        clk_core,
    input  wire        clk_link,
    input  wire        spi_sclk,
    input  wire        rst_core_n,
    input  wire        rst_link_n,
    input  wire        rst_spi_n,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire        bist_mode,
    input  wire        fail_valid,
    input  wire [3:0]  fail_site,
    input  wire        meas_valid,
    input  wire        meas_first,
    input  wire [7:0]  meas_data,
    input  wire        fill_valid,
    input  wire [15:0] fill_data,
    input  wire        spi_cs_n,
    input  wire        spi_mosi,
    input  wire        hnd_start,
    output wire        pat_clk,
    output wire        pat_valid,
    output wire [15:0] pat_data,
    output wire        fill_req,
    output wire        hnd_done,
    output wire [3:0]  hnd_pass,
    output wire        spi_miso
);

    // Clock roots
    wire clk_link_root;
    wire spi_clk_root;

    ats_clock_mux u_link_clock_mux (
        .functional_clk(clk_link),
        .test_clk(clk_core),
        .test_mode(test_mode),
        .clk_out(clk_link_root)
    );

    ats_clock_mux u_spi_clock_mux (
        .functional_clk(spi_sclk),
        .test_clk(clk_core),
        .test_mode(test_mode),
        .clk_out(spi_clk_root)
    );

    // Resets, each released in the domain that uses it
    wire core_rst_fill_n;
    wire core_rst_stream_n;
    wire core_rst_results_n;
    wire core_rst_param_n;
    wire core_rst_rules_n;
    wire core_rst_south_n;
    wire core_rst_link_rx_n;
    wire link_rst_n;
    wire link_rst_core_n;
    wire spi_rst_core_n;
    wire core_rst_link_n;

    // Release the core reset region by region. Each floorplan region has
    // its own last stage and bypass mux, so that no release net crosses the
    // die.
    ats_reset_sync #(
        .REGIONS(7)
    ) u_core_reset (
        .clk(clk_core),
        .async_rst_n(rst_core_n),
        .test_mode(test_mode),
        .rst_n({core_rst_link_rx_n, core_rst_south_n, core_rst_rules_n, core_rst_param_n,
                core_rst_results_n, core_rst_stream_n, core_rst_fill_n})
    );

    ats_reset_sync u_link_reset (
        .clk(clk_link_root),
        .async_rst_n(rst_link_n),
        .test_mode(test_mode),
        .rst_n(link_rst_n)
    );

    ats_reset_sync u_link_reset_core (
        .clk(clk_core),
        .async_rst_n(rst_link_n),
        .test_mode(test_mode),
        .rst_n(link_rst_core_n)
    );

    ats_reset_sync u_spi_reset_core (
        .clk(clk_core),
        .async_rst_n(rst_spi_n),
        .test_mode(test_mode),
        .rst_n(spi_rst_core_n)
    );

    // Copy the link reset for the logic that reads it. The synchronizer
    // output falls at once, so flops that sampled it through logic could
    // see the fall at different edges and miss an edge or event.
    logic link_rst_core_sync_data;

    always_ff @(posedge clk_core) begin
        link_rst_core_sync_data <= link_rst_core_n;
    end

    ats_reset_sync u_core_reset_link (
        .clk(clk_link_root),
        .async_rst_n(rst_core_n),
        .test_mode(test_mode),
        .rst_n(core_rst_link_n)
    );

    // Handler start
    wire  hnd_start_sync;
    logic hnd_start_last;
    wire  hnd_start_pulse;

    ats_sync u_hnd_start_sync (
        .clk(clk_core),
        .rst_n(core_rst_south_n),
        .async_in(hnd_start),
        .sync_out(hnd_start_sync)
    );

    // Hold the edge detector off until the synchronizer shows the pin. Its
    // reset value is not a sample, so a level held high across a core reset
    // would otherwise look like a rising edge.
    logic [1:0] start_settle;

    always_ff @(posedge clk_core or negedge core_rst_south_n) begin
        if (!core_rst_south_n) begin
            start_settle <= '0;
            hnd_start_last <= 1'b1;
        end else begin
            start_settle <= {start_settle[0], 1'b1};
            hnd_start_last <= start_settle[1] ? hnd_start_sync : 1'b1;
        end
    end

    assign hnd_start_pulse = hnd_start_sync & ~hnd_start_last;

    wire test_enable;

    assign test_enable = scan_en;

    // Link receive FIFOs, core side
    wire        fail_empty;
    wire [8:0]  fail_fifo_data;
    wire        fail_pop;
    wire        meas_empty;
    wire [24:0] meas_fifo_data;
    wire        meas_pop;
    wire        fill_empty;
    wire [17:0] fill_fifo_data;
    wire        fill_pop;

    // Link transmit FIFOs, core side
    wire [4:0]  pat_free;
    wire        pat_push;
    wire [31:0] pat_wdata;
    wire        freq_full;
    wire        freq_push;
    wire [7:0]  freq_wdata;

    // Device test result
    wire        result_done;
    wire [3:0]  result_pass;
    wire        link_result_done;
    wire [3:0]  link_result_pass;

    // Register file to engine
    wire        ctrl_start;
    wire        ctrl_abort;
    wire [7:0]  start_burst;
    wire        fill_arm;
    wire        slot_commit;
    wire [4:0]  slot_index;
    wire [95:0] slot_data;
    wire        running;
    wire        abort_event;
    wire [7:0]  burst_now;
    wire        slot_busy;
    wire        retarget_valid;
    wire [7:0]  retarget_cycles;
    wire        dropped_event;
    wire        fill_error_event;
    wire [63:0] site_fails;
    wire        desc_busy;
    wire        desc_rejected;

    // Summarizer
    wire [63:0] latest_meas;
    wire [3:0]  meas_taken;
    wire        meas_error_event;
    wire        param_sat_event;
    wire        ctrl_clear;
    wire        clear_busy;
    wire        clear_hist_req;
    wire [7:0]  clear_hist_addr;
    wire        clear_hist_ack;
    wire        param_rst_n;

    // SPI
    wire        spi_req_toggle;
    wire        spi_req_write;
    wire [14:0] spi_req_addr;
    wire [63:0] spi_req_wdata;
    wire [63:0] spi_rdata;

    // SPI access to memories
    wire        spi_desc_req;
    wire        spi_desc_write;
    wire [7:0]  spi_desc_addr;
    wire [63:0] spi_desc_wdata;
    wire        spi_desc_ack;
    wire [63:0] spi_desc_rdata;
    wire        spi_hist_req;
    wire        spi_hist_write;
    wire [7:0]  spi_hist_addr;
    wire [63:0] spi_hist_wdata;
    wire        spi_hist_ack;
    wire [63:0] spi_hist_rdata;
    wire        spi_plo_req;
    wire        spi_plo_write;
    wire [7:0]  spi_plo_addr;
    wire [63:0] spi_plo_wdata;
    wire        spi_plo_ack;
    wire [63:0] spi_plo_rdata;
    wire        spi_phi_req;
    wire        spi_phi_write;
    wire [7:0]  spi_phi_addr;
    wire [63:0] spi_phi_wdata;
    wire        spi_phi_ack;
    wire [63:0] spi_phi_rdata;

    // SRAM functional ports
    wire [3:0]   cache_req;
    wire [3:0]   cache_write;
    wire [35:0]  cache_addr;
    wire [255:0] cache_wdata;
    wire [255:0] cache_rdata;
    wire         desc_req;
    wire         desc_write;
    wire [7:0]   desc_addr;
    wire [63:0]  desc_wdata;
    wire [63:0]  desc_rdata;
    wire         hist_req;
    wire         hist_write;
    wire [7:0]   hist_addr;
    wire [63:0]  hist_wdata;
    wire [63:0]  hist_rdata;
    wire         plo_req;
    wire         plo_write;
    wire [7:0]   plo_addr;
    wire [63:0]  plo_wdata;
    wire [63:0]  plo_rdata;
    wire         phi_req;
    wire         phi_write;
    wire [7:0]   phi_addr;
    wire [63:0]  phi_wdata;
    wire [63:0]  phi_rdata;

    // Memory BIST
    wire        bist_start;
    wire        bist_active;
    wire        bist_done;
    wire        bist_pass;
    wire [1:0]  bist_fail_group;
    wire        bist_write;
    wire [8:0]  bist_addr;
    wire        bist_data;
    wire        bist_expect;
    wire        bist_clear;
    wire        cache_bist_en;
    wire        cache_bist_req;
    wire        cache_bist_check;
    wire [3:0]  cache_bist_fail;
    wire        table_bist_en;
    wire        table_bist_req;
    wire        table_bist_check;
    wire [3:0]  table_bist_fail;

    // Engine internals
    wire        stop;
    wire        pattern_drained;
    wire        vector_sent;
    wire        results_owed_rst_n;
    wire        launch;
    wire        launch_resume;
    wire [7:0]  launch_burst;
    wire        burst_start;
    wire        first_push;
    wire        set_ready;
    wire        freeze;
    wire        results_freeze;
    wire        slot_apply_ok;
    wire [7:0]  next_burst;
    wire [7:0]  skip_burst;
    wire        burst_end;
    wire        end_wait;
    wire        end_last;
    wire [3:0]  end_meas_count;
    wire [3:0]  end_failed;
    wire        win_valid;
    wire [1:0]  win_action;
    wire [7:0]  win_target;
    wire [63:0] fail_count;
    wire [63:0] first_fail;
    wire [63:0] history;
    wire        record_room;
    wire        record_open;
    wire        record_close;
    wire        record_wait;
    wire        record_end;
    wire [7:0]  record_burst;
    wire [25:0] record_last_index;
    wire        lookup_req;
    wire [7:0]  lookup_burst;
    wire [4:0]  lookup_index;
    wire        demand_valid;
    wire [7:0]  demand_burst;
    wire        fill_wr_req;
    wire        fill_wr_grant;
    wire [1:0]  fill_wr_bank;
    wire [8:0]  fill_wr_addr;
    wire [63:0] fill_wr_data;
    wire        fill_desc_req;
    wire        fill_desc_grant;
    wire        fill_desc_valid;
    wire [7:0]  fill_desc_burst;
    wire [10:0] fill_desc_last_line;
    wire        inval_req;
    wire        inval_grant;
    wire [7:0]  inval_burst;
    wire        fill_tag_want;
    wire [7:0]  tag_burst;
    wire [4:0]  tag_index;
    wire        tag_any_index;
    wire        match_valid;
    wire        match_filling;
    wire [4:0]  match_block;
    wire [31:0] match_mask;
    wire        tag_free;
    wire        tag_validate;
    wire        tag_drop_filling;
    wire        tag_allocate;
    wire [7:0]  tag_allocate_owner;
    wire [4:0]  tag_allocate_index;
    wire [5:0]  free_count;
    wire [31:0] victim_skip;
    wire        victim_found;
    wire [7:0]  victim_owner;
    wire        targets_load;
    wire        target_take;
    wire        target_valid;
    wire        probe_hit;
    wire [7:0]  target_burst;
    wire [7:0]  probe_burst;

    // Link receiver
    ats_link_rx u_link_rx (
        .clk_link_root(clk_link_root),
        .link_rst_n(link_rst_n),
        .core_rst_link_n(core_rst_link_n),
        .clk_core(clk_core),
        .core_rst_n(core_rst_link_rx_n),
        .link_rst_core_n(link_rst_core_n),
        .test_enable(test_enable),
        .pad_fail_valid(fail_valid),
        .pad_fail_site(fail_site),
        .pad_meas_valid(meas_valid),
        .pad_meas_first(meas_first),
        .pad_meas_data(meas_data),
        .pad_fill_valid(fill_valid),
        .pad_fill_data(fill_data),
        .vector_sent(vector_sent),
        .fail_empty(fail_empty),
        .fail_data(fail_fifo_data),
        .fail_pop(fail_pop),
        .meas_empty(meas_empty),
        .meas_data(meas_fifo_data),
        .meas_pop(meas_pop),
        .fill_empty(fill_empty),
        .fill_data(fill_fifo_data),
        .fill_pop(fill_pop)
    );

    // Pattern output. Scan outputs are tied low until the chains are stitched.
    ats_pat_tx u_pat_tx (
        .clk_link_root(clk_link_root),
        .link_rst_n(link_rst_n),
        .core_rst_link_n(core_rst_link_n),
        .clk_core(clk_core),
        .core_rst_n(core_rst_stream_n),
        .link_rst_core_n(link_rst_core_n),
        .test_enable(test_enable),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_out(4'b0000),
        .pat_free(pat_free),
        .pat_push(pat_push),
        .pat_wdata(pat_wdata),
        .vector_sent(vector_sent),
        .pat_clk(pat_clk),
        .pat_valid(pat_valid),
        .pat_data(pat_data)
    );

    // Test result word, or the BIST result in bist mode
    assign link_result_done = bist_mode ? bist_done : result_done;
    assign link_result_pass = bist_mode ? {3'b000, bist_pass} : result_pass;

    // Fill requests and handler outputs
    ats_link_tx u_link_tx (
        .clk_link_root(clk_link_root),
        .link_rst_n(link_rst_n),
        .core_rst_link_n(core_rst_link_n),
        .clk_core(clk_core),
        .core_rst_n(core_rst_south_n),
        .link_rst_core_n(link_rst_core_n),
        .test_enable(test_enable),
        .freq_full(freq_full),
        .freq_push(freq_push),
        .freq_wdata(freq_wdata),
        .result_done(link_result_done),
        .result_pass(link_result_pass),
        .fill_req(fill_req),
        .hnd_done(hnd_done),
        .hnd_pass(hnd_pass)
    );

    // SPI slave
    ats_spi u_spi (
        .spi_clk_root(spi_clk_root),
        .rst_spi_n(rst_spi_n),
        .test_mode(test_mode),
        .spi_cs_n(spi_cs_n),
        .spi_mosi(spi_mosi),
        .spi_miso(spi_miso),
        .spi_req_toggle(spi_req_toggle),
        .spi_req_write(spi_req_write),
        .spi_req_addr(spi_req_addr),
        .spi_req_wdata(spi_req_wdata),
        .spi_rdata(spi_rdata)
    );

    // Register file
    ats_regs #(
        .RULE_SLOTS(RULE_SLOTS)
    ) u_regs (
        .clk(clk_core),
        .core_rst_n(core_rst_south_n),
        .spi_rst_core_n(spi_rst_core_n),
        .link_rst_core_n(link_rst_core_n),
        .spi_req_toggle(spi_req_toggle),
        .spi_req_write(spi_req_write),
        .spi_req_addr(spi_req_addr),
        .spi_req_wdata(spi_req_wdata),
        .spi_rdata(spi_rdata),
        .ctrl_start(ctrl_start),
        .ctrl_abort(ctrl_abort),
        .start_burst(start_burst),
        .fill_arm(fill_arm),
        .slot_commit(slot_commit),
        .slot_index(slot_index),
        .slot_data(slot_data),
        .running(running),
        .abort_event(abort_event),
        .result_pass(result_pass),
        .burst_now(burst_now),
        .slot_busy(slot_busy),
        .retarget_valid(retarget_valid),
        .retarget_cycles(retarget_cycles),
        .dropped_event(dropped_event),
        .fill_error_event(fill_error_event),
        .site_fails(site_fails),
        .desc_busy(desc_busy),
        .desc_rejected(desc_rejected),
        .ctrl_clear(ctrl_clear),
        .clear_busy(clear_busy),
        .param_sat_event(param_sat_event),
        .meas_error_event(meas_error_event),
        .bist_start(bist_start),
        .bist_active(bist_active),
        .bist_done(bist_done),
        .bist_pass(bist_pass),
        .bist_fail_group(bist_fail_group),
        .spi_desc_req(spi_desc_req),
        .spi_desc_write(spi_desc_write),
        .spi_desc_addr(spi_desc_addr),
        .spi_desc_wdata(spi_desc_wdata),
        .spi_desc_ack(spi_desc_ack),
        .spi_desc_rdata(spi_desc_rdata),
        .spi_hist_req(spi_hist_req),
        .spi_hist_write(spi_hist_write),
        .spi_hist_addr(spi_hist_addr),
        .spi_hist_wdata(spi_hist_wdata),
        .spi_hist_ack(spi_hist_ack),
        .spi_hist_rdata(spi_hist_rdata),
        .spi_plo_req(spi_plo_req),
        .spi_plo_write(spi_plo_write),
        .spi_plo_addr(spi_plo_addr),
        .spi_plo_wdata(spi_plo_wdata),
        .spi_plo_ack(spi_plo_ack),
        .spi_plo_rdata(spi_plo_rdata),
        .spi_phi_req(spi_phi_req),
        .spi_phi_write(spi_phi_write),
        .spi_phi_addr(spi_phi_addr),
        .spi_phi_wdata(spi_phi_wdata),
        .spi_phi_ack(spi_phi_ack),
        .spi_phi_rdata(spi_phi_rdata)
    );

    // A link reset alone restarts the link's measurement count, so the
    // summarizer's count restarts with it.
    assign param_rst_n = core_rst_param_n & link_rst_core_n;

    // Parametric summarizer
    ats_param u_param (
        .clk(clk_core),
        .rst_n(param_rst_n),
        .bist_active(bist_active),
        .meas_empty(meas_empty),
        .meas_data(meas_fifo_data),
        .meas_pop(meas_pop),
        .latest_meas(latest_meas),
        .meas_taken(meas_taken),
        .meas_error_event(meas_error_event),
        .param_sat_event(param_sat_event),
        .ctrl_clear(ctrl_clear),
        .clear_busy(clear_busy),
        .clear_hist_req(clear_hist_req),
        .clear_hist_addr(clear_hist_addr),
        .clear_hist_ack(clear_hist_ack),
        .spi_plo_req(spi_plo_req),
        .spi_plo_write(spi_plo_write),
        .spi_plo_addr(spi_plo_addr),
        .spi_plo_wdata(spi_plo_wdata),
        .spi_plo_ack(spi_plo_ack),
        .spi_plo_rdata(spi_plo_rdata),
        .plo_req(plo_req),
        .plo_write(plo_write),
        .plo_addr(plo_addr),
        .plo_wdata(plo_wdata),
        .plo_rdata(plo_rdata),
        .spi_phi_req(spi_phi_req),
        .spi_phi_write(spi_phi_write),
        .spi_phi_addr(spi_phi_addr),
        .spi_phi_wdata(spi_phi_wdata),
        .spi_phi_ack(spi_phi_ack),
        .spi_phi_rdata(spi_phi_rdata),
        .phi_req(phi_req),
        .phi_write(phi_write),
        .phi_addr(phi_addr),
        .phi_wdata(phi_wdata),
        .phi_rdata(phi_rdata)
    );

    // Sequencer
    assign pattern_drained = pat_free == 5'd16;

    ats_sequencer u_sequencer (
        .clk(clk_core),
        .rst_n(core_rst_stream_n),
        .hnd_start_pulse(hnd_start_pulse),
        .ctrl_start(ctrl_start),
        .ctrl_abort(ctrl_abort),
        .start_burst(start_burst),
        .link_rst_core_n(link_rst_core_sync_data),
        .pattern_drained(pattern_drained),
        .running(running),
        .abort_event(abort_event),
        .result_done(result_done),
        .result_pass(result_pass),
        .stop(stop),
        .burst_end(burst_end),
        .end_wait(end_wait),
        .end_last(end_last),
        .end_meas_count(end_meas_count),
        .end_failed(end_failed),
        .results_freeze(results_freeze),
        .meas_taken(meas_taken),
        .win_valid(win_valid),
        .win_action(win_action),
        .win_target(win_target),
        .slot_apply_ok(slot_apply_ok),
        .next_burst(next_burst),
        .skip_burst(skip_burst),
        .burst_start(burst_start),
        .first_push(first_push),
        .launch(launch),
        .launch_burst(launch_burst),
        .launch_resume(launch_resume),
        .freeze(freeze),
        .retarget_valid(retarget_valid),
        .retarget_cycles(retarget_cycles)
    );

    // Rule engine
    ats_rules #(
        .RULE_SLOTS(RULE_SLOTS)
    ) u_rules (
        .clk(clk_core),
        .rst_n(core_rst_rules_n),
        .test_enable(test_enable),
        .slot_commit(slot_commit),
        .slot_index(slot_index),
        .slot_data(slot_data),
        .apply_ok(slot_apply_ok),
        .slot_busy(slot_busy),
        .burst_now(burst_now),
        .fail_count(fail_count),
        .first_fail(first_fail),
        .latest_meas(latest_meas),
        .history(history),
        .win_valid(win_valid),
        .win_action(win_action),
        .win_target(win_target),
        .targets_load(targets_load),
        .target_take(target_take),
        .target_valid(target_valid),
        .target_burst(target_burst),
        .probe_burst(probe_burst),
        .probe_hit(probe_hit)
    );

    // Result counters. A link reset empties the pattern and fail FIFOs, so it
    // clears the count of results owed as well.
    assign results_owed_rst_n = core_rst_results_n & link_rst_core_n;

    ats_results u_results (
        .clk(clk_core),
        .rst_n(core_rst_results_n),
        .owed_rst_n(results_owed_rst_n),
        .test_enable(test_enable),
        .bist_active(bist_active),
        .flush(stop),
        .vector_push(pat_push),
        .fail_empty(fail_empty),
        .fail_data(fail_fifo_data),
        .fail_pop(fail_pop),
        .record_open(record_open),
        .record_burst(record_burst),
        .record_close(record_close),
        .record_wait(record_wait),
        .record_end(record_end),
        .record_last_index(record_last_index),
        .record_room(record_room),
        .burst_end(burst_end),
        .end_wait(end_wait),
        .end_last(end_last),
        .end_meas_count(end_meas_count),
        .end_failed(end_failed),
        .freeze(results_freeze),
        .dropped_event(dropped_event),
        .fail_count(fail_count),
        .first_fail(first_fail),
        .history(history),
        .site_fails(site_fails),
        .hist_req(hist_req),
        .hist_write(hist_write),
        .hist_addr(hist_addr),
        .hist_wdata(hist_wdata),
        .hist_rdata(hist_rdata),
        .spi_hist_req(spi_hist_req),
        .spi_hist_write(spi_hist_write),
        .spi_hist_addr(spi_hist_addr),
        .spi_hist_wdata(spi_hist_wdata),
        .spi_hist_ack(spi_hist_ack),
        .spi_hist_rdata(spi_hist_rdata),
        .clear_hist_req(clear_hist_req),
        .clear_hist_addr(clear_hist_addr),
        .clear_hist_ack(clear_hist_ack)
    );

    // Stream engine
    ats_stream u_stream (
        .clk(clk_core),
        .rst_n(core_rst_stream_n),
        .test_enable(test_enable),
        .bist_active(bist_active),
        .running(running),
        .stop(stop),
        .launch(launch),
        .launch_burst(launch_burst),
        .launch_resume(launch_resume),
        .burst_start(burst_start),
        .first_push(first_push),
        .burst_now(burst_now),
        .next_burst(next_burst),
        .skip_burst(skip_burst),
        .set_ready(set_ready),
        .record_room(record_room),
        .record_open(record_open),
        .record_burst(record_burst),
        .record_close(record_close),
        .record_wait(record_wait),
        .record_end(record_end),
        .record_last_index(record_last_index),
        .lookup_req(lookup_req),
        .lookup_burst(lookup_burst),
        .lookup_index(lookup_index),
        .lookup_hit(match_valid),
        .lookup_block(match_block),
        .demand_valid(demand_valid),
        .demand_burst(demand_burst),
        .fill_wr_req(fill_wr_req),
        .fill_wr_bank(fill_wr_bank),
        .fill_wr_addr(fill_wr_addr),
        .fill_wr_data(fill_wr_data),
        .fill_wr_grant(fill_wr_grant),
        .fill_desc_req(fill_desc_req),
        .fill_desc_burst(fill_desc_burst),
        .fill_desc_grant(fill_desc_grant),
        .fill_desc_valid(fill_desc_valid),
        .fill_desc_last_line(fill_desc_last_line),
        .inval_req(inval_req),
        .inval_burst(inval_burst),
        .inval_grant(inval_grant),
        .fill_tag_want(fill_tag_want),
        .cache_req(cache_req),
        .cache_write(cache_write),
        .cache_addr(cache_addr),
        .cache_wdata(cache_wdata),
        .cache_rdata(cache_rdata),
        .desc_req(desc_req),
        .desc_write(desc_write),
        .desc_addr(desc_addr),
        .desc_wdata(desc_wdata),
        .desc_rdata(desc_rdata),
        .pat_free(pat_free),
        .pat_push(pat_push),
        .pat_wdata(pat_wdata),
        .spi_desc_req(spi_desc_req),
        .spi_desc_write(spi_desc_write),
        .spi_desc_addr(spi_desc_addr),
        .spi_desc_wdata(spi_desc_wdata),
        .spi_desc_ack(spi_desc_ack),
        .spi_desc_rdata(spi_desc_rdata),
        .desc_busy(desc_busy),
        .desc_rejected(desc_rejected)
    );

    // Cache tag table
    ats_cache_tags u_cache_tags (
        .clk(clk_core),
        .rst_n(core_rst_fill_n),
        .test_enable(test_enable),
        .stream_req(lookup_req),
        .stream_burst(lookup_burst),
        .stream_index(lookup_index),
        .fill_burst(tag_burst),
        .fill_index(tag_index),
        .fill_any_index(tag_any_index),
        .match_valid(match_valid),
        .match_filling(match_filling),
        .match_block(match_block),
        .match_mask(match_mask),
        .free_matches(tag_free),
        .validate_matches(tag_validate),
        .drop_filling(tag_drop_filling),
        .allocate(tag_allocate),
        .allocate_owner(tag_allocate_owner),
        .allocate_index(tag_allocate_index),
        .free_count(free_count),
        .victim_skip(victim_skip),
        .victim_found(victim_found),
        .victim_owner(victim_owner)
    );

    // Fill controller
    ats_fill_ctrl u_fill_ctrl (
        .clk(clk_core),
        .rst_n(core_rst_fill_n),
        .fill_arm(fill_arm),
        .link_rst_core_n(link_rst_core_sync_data),
        .freeze(freeze),
        .fill_empty(fill_empty),
        .fill_data(fill_fifo_data),
        .fill_pop(fill_pop),
        .freq_full(freq_full),
        .freq_push(freq_push),
        .freq_wdata(freq_wdata),
        .fill_error_event(fill_error_event),
        .burst_now(burst_now),
        .next_burst(next_burst),
        .skip_burst(skip_burst),
        .set_ready(set_ready),
        .burst_start(burst_start),
        .demand_valid(demand_valid),
        .demand_burst(demand_burst),
        .fill_wr_req(fill_wr_req),
        .fill_wr_bank(fill_wr_bank),
        .fill_wr_addr(fill_wr_addr),
        .fill_wr_data(fill_wr_data),
        .fill_wr_grant(fill_wr_grant),
        .fill_desc_req(fill_desc_req),
        .fill_desc_burst(fill_desc_burst),
        .fill_desc_grant(fill_desc_grant),
        .fill_desc_valid(fill_desc_valid),
        .fill_desc_last_line(fill_desc_last_line),
        .inval_req(inval_req),
        .inval_burst(inval_burst),
        .inval_grant(inval_grant),
        .fill_tag_want(fill_tag_want),
        .stream_lookup(lookup_req),
        .tag_burst(tag_burst),
        .tag_index(tag_index),
        .tag_any_index(tag_any_index),
        .match_filling(match_filling),
        .match_block(match_block),
        .match_mask(match_mask),
        .tag_free(tag_free),
        .tag_validate(tag_validate),
        .tag_drop_filling(tag_drop_filling),
        .tag_allocate(tag_allocate),
        .tag_allocate_owner(tag_allocate_owner),
        .tag_allocate_index(tag_allocate_index),
        .free_count(free_count),
        .victim_skip(victim_skip),
        .victim_found(victim_found),
        .victim_owner(victim_owner),
        .targets_load(targets_load),
        .target_take(target_take),
        .target_valid(target_valid),
        .target_burst(target_burst),
        .probe_burst(probe_burst),
        .probe_hit(probe_hit)
    );

    // Memory BIST
    ats_mbist u_mbist (
        .clk(clk_core),
        .rst_n(core_rst_south_n),
        .bist_mode(bist_mode),
        .bist_start(bist_start),
        .bist_active(bist_active),
        .bist_done(bist_done),
        .bist_pass(bist_pass),
        .bist_fail_group(bist_fail_group),
        .bist_write(bist_write),
        .bist_addr(bist_addr),
        .bist_data(bist_data),
        .bist_expect(bist_expect),
        .bist_clear(bist_clear),
        .cache_bist_en(cache_bist_en),
        .cache_bist_req(cache_bist_req),
        .cache_bist_check(cache_bist_check),
        .cache_bist_fail(cache_bist_fail),
        .table_bist_en(table_bist_en),
        .table_bist_req(table_bist_req),
        .table_bist_check(table_bist_check),
        .table_bist_fail(table_bist_fail)
    );

    // Pattern cache banks
    ats_sram #(
        .ADDR_WIDTH(9)
    ) u_cache_bank0 (
        .clk(clk_core),
        .rst_n(core_rst_fill_n),
        .test_enable(test_enable),
        .req(cache_req[0]),
        .write(cache_write[0]),
        .addr(cache_addr[8:0]),
        .wdata(cache_wdata[63:0]),
        .rdata(cache_rdata[63:0]),
        .bist_en(cache_bist_en),
        .bist_req(cache_bist_req),
        .bist_write(bist_write),
        .bist_addr(bist_addr),
        .bist_data(bist_data),
        .bist_check(cache_bist_check),
        .bist_expect(bist_expect),
        .bist_clear(bist_clear),
        .bist_fail(cache_bist_fail[0])
    );

    ats_sram #(
        .ADDR_WIDTH(9)
    ) u_cache_bank1 (
        .clk(clk_core),
        .rst_n(core_rst_fill_n),
        .test_enable(test_enable),
        .req(cache_req[1]),
        .write(cache_write[1]),
        .addr(cache_addr[17:9]),
        .wdata(cache_wdata[127:64]),
        .rdata(cache_rdata[127:64]),
        .bist_en(cache_bist_en),
        .bist_req(cache_bist_req),
        .bist_write(bist_write),
        .bist_addr(bist_addr),
        .bist_data(bist_data),
        .bist_check(cache_bist_check),
        .bist_expect(bist_expect),
        .bist_clear(bist_clear),
        .bist_fail(cache_bist_fail[1])
    );

    ats_sram #(
        .ADDR_WIDTH(9)
    ) u_cache_bank2 (
        .clk(clk_core),
        .rst_n(core_rst_fill_n),
        .test_enable(test_enable),
        .req(cache_req[2]),
        .write(cache_write[2]),
        .addr(cache_addr[26:18]),
        .wdata(cache_wdata[191:128]),
        .rdata(cache_rdata[191:128]),
        .bist_en(cache_bist_en),
        .bist_req(cache_bist_req),
        .bist_write(bist_write),
        .bist_addr(bist_addr),
        .bist_data(bist_data),
        .bist_check(cache_bist_check),
        .bist_expect(bist_expect),
        .bist_clear(bist_clear),
        .bist_fail(cache_bist_fail[2])
    );

    ats_sram #(
        .ADDR_WIDTH(9)
    ) u_cache_bank3 (
        .clk(clk_core),
        .rst_n(core_rst_fill_n),
        .test_enable(test_enable),
        .req(cache_req[3]),
        .write(cache_write[3]),
        .addr(cache_addr[35:27]),
        .wdata(cache_wdata[255:192]),
        .rdata(cache_rdata[255:192]),
        .bist_en(cache_bist_en),
        .bist_req(cache_bist_req),
        .bist_write(bist_write),
        .bist_addr(bist_addr),
        .bist_data(bist_data),
        .bist_check(cache_bist_check),
        .bist_expect(bist_expect),
        .bist_clear(bist_clear),
        .bist_fail(cache_bist_fail[3])
    );

    // Descriptor, history and parametric SRAMs
    ats_sram #(
        .ADDR_WIDTH(8)
    ) u_desc_ram (
        .clk(clk_core),
        .rst_n(core_rst_stream_n),
        .test_enable(test_enable),
        .req(desc_req),
        .write(desc_write),
        .addr(desc_addr),
        .wdata(desc_wdata),
        .rdata(desc_rdata),
        .bist_en(table_bist_en),
        .bist_req(table_bist_req),
        .bist_write(bist_write),
        .bist_addr(bist_addr[7:0]),
        .bist_data(bist_data),
        .bist_check(table_bist_check),
        .bist_expect(bist_expect),
        .bist_clear(bist_clear),
        .bist_fail(table_bist_fail[0])
    );

    ats_sram #(
        .ADDR_WIDTH(8)
    ) u_hist_ram (
        .clk(clk_core),
        .rst_n(core_rst_results_n),
        .test_enable(test_enable),
        .req(hist_req),
        .write(hist_write),
        .addr(hist_addr),
        .wdata(hist_wdata),
        .rdata(hist_rdata),
        .bist_en(table_bist_en),
        .bist_req(table_bist_req),
        .bist_write(bist_write),
        .bist_addr(bist_addr[7:0]),
        .bist_data(bist_data),
        .bist_check(table_bist_check),
        .bist_expect(bist_expect),
        .bist_clear(bist_clear),
        .bist_fail(table_bist_fail[1])
    );

    ats_sram #(
        .ADDR_WIDTH(8)
    ) u_param_lo_ram (
        .clk(clk_core),
        .rst_n(core_rst_param_n),
        .test_enable(test_enable),
        .req(plo_req),
        .write(plo_write),
        .addr(plo_addr),
        .wdata(plo_wdata),
        .rdata(plo_rdata),
        .bist_en(table_bist_en),
        .bist_req(table_bist_req),
        .bist_write(bist_write),
        .bist_addr(bist_addr[7:0]),
        .bist_data(bist_data),
        .bist_check(table_bist_check),
        .bist_expect(bist_expect),
        .bist_clear(bist_clear),
        .bist_fail(table_bist_fail[2])
    );

    ats_sram #(
        .ADDR_WIDTH(8)
    ) u_param_hi_ram (
        .clk(clk_core),
        .rst_n(core_rst_param_n),
        .test_enable(test_enable),
        .req(phi_req),
        .write(phi_write),
        .addr(phi_addr),
        .wdata(phi_wdata),
        .rdata(phi_rdata),
        .bist_en(table_bist_en),
        .bist_req(table_bist_req),
        .bist_write(bist_write),
        .bist_addr(bist_addr[7:0]),
        .bist_data(bist_data),
        .bist_check(table_bist_check),
        .bist_expect(bist_expect),
        .bist_clear(bist_clear),
        .bist_fail(table_bist_fail[3])
    );
endmodule
