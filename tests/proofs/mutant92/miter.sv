// Fill controller against mutant 92

module miter (
    input wire grant_free,
    input wire  clk,
    input wire  rst_n,
    input wire  fill_arm,
    input wire  link_rst_core_n,
    input wire  freeze,
    input wire  fill_empty,
    input wire [17:0] fill_data,
    input wire  freq_full,
    input wire [7:0] burst_now,
    input wire [7:0] next_burst,
    input wire [7:0] skip_burst,
    input wire  set_ready,
    input wire  burst_start,
    input wire  demand_valid,
    input wire [7:0] demand_burst,
    input wire  fill_desc_grant,
    input wire  fill_desc_valid,
    input wire [10:0] fill_desc_last_line,
    input wire  inval_req,
    input wire [7:0] inval_burst,
    input wire  stream_lookup,
    input wire  match_filling,
    input wire [4:0] match_block,
    input wire [31:0] match_mask,
    input wire [5:0] free_count,
    input wire  victim_found,
    input wire [7:0] victim_owner,
    input wire  target_valid,
    input wire [7:0] target_burst,
    input wire  probe_hit
);
    wire fill_wr_grant_a;
    wire fill_wr_grant_b;
    wire  fill_pop_a;
    wire  fill_pop_b;
    wire  freq_push_a;
    wire  freq_push_b;
    wire [7:0] freq_wdata_a;
    wire [7:0] freq_wdata_b;
    wire  fill_error_event_a;
    wire  fill_error_event_b;
    wire  fill_wr_req_a;
    wire  fill_wr_req_b;
    wire [1:0] fill_wr_bank_a;
    wire [1:0] fill_wr_bank_b;
    wire [8:0] fill_wr_addr_a;
    wire [8:0] fill_wr_addr_b;
    wire [63:0] fill_wr_data_a;
    wire [63:0] fill_wr_data_b;
    wire  fill_desc_req_a;
    wire  fill_desc_req_b;
    wire [7:0] fill_desc_burst_a;
    wire [7:0] fill_desc_burst_b;
    wire  inval_grant_a;
    wire  inval_grant_b;
    wire  fill_tag_want_a;
    wire  fill_tag_want_b;
    wire [7:0] tag_burst_a;
    wire [7:0] tag_burst_b;
    wire [4:0] tag_index_a;
    wire [4:0] tag_index_b;
    wire  tag_any_index_a;
    wire  tag_any_index_b;
    wire  tag_free_a;
    wire  tag_free_b;
    wire  tag_validate_a;
    wire  tag_validate_b;
    wire  tag_drop_filling_a;
    wire  tag_drop_filling_b;
    wire  tag_allocate_a;
    wire  tag_allocate_b;
    wire [7:0] tag_allocate_owner_a;
    wire [7:0] tag_allocate_owner_b;
    wire [4:0] tag_allocate_index_a;
    wire [4:0] tag_allocate_index_b;
    wire [31:0] victim_skip_a;
    wire [31:0] victim_skip_b;
    wire  targets_load_a;
    wire  targets_load_b;
    wire  target_take_a;
    wire  target_take_b;
    wire [7:0] probe_burst_a;
    wire [7:0] probe_burst_b;
    // The stream engine grants a fill write only while the write buffer requests one (ats_stream)
    assign fill_wr_grant_a = fill_wr_req_a & grant_free;
    assign fill_wr_grant_b = fill_wr_req_b & grant_free;
    ats_fill_ctrl u_a (
        .clk(clk),
        .rst_n(rst_n),
        .fill_arm(fill_arm),
        .link_rst_core_n(link_rst_core_n),
        .freeze(freeze),
        .fill_empty(fill_empty),
        .fill_data(fill_data),
        .freq_full(freq_full),
        .burst_now(burst_now),
        .next_burst(next_burst),
        .skip_burst(skip_burst),
        .set_ready(set_ready),
        .burst_start(burst_start),
        .demand_valid(demand_valid),
        .demand_burst(demand_burst),
        .fill_wr_grant(fill_wr_grant_a),
        .fill_desc_grant(fill_desc_grant),
        .fill_desc_valid(fill_desc_valid),
        .fill_desc_last_line(fill_desc_last_line),
        .inval_req(inval_req),
        .inval_burst(inval_burst),
        .stream_lookup(stream_lookup),
        .match_filling(match_filling),
        .match_block(match_block),
        .match_mask(match_mask),
        .free_count(free_count),
        .victim_found(victim_found),
        .victim_owner(victim_owner),
        .target_valid(target_valid),
        .target_burst(target_burst),
        .probe_hit(probe_hit),
        .fill_pop(fill_pop_a),
        .freq_push(freq_push_a),
        .freq_wdata(freq_wdata_a),
        .fill_error_event(fill_error_event_a),
        .fill_wr_req(fill_wr_req_a),
        .fill_wr_bank(fill_wr_bank_a),
        .fill_wr_addr(fill_wr_addr_a),
        .fill_wr_data(fill_wr_data_a),
        .fill_desc_req(fill_desc_req_a),
        .fill_desc_burst(fill_desc_burst_a),
        .inval_grant(inval_grant_a),
        .fill_tag_want(fill_tag_want_a),
        .tag_burst(tag_burst_a),
        .tag_index(tag_index_a),
        .tag_any_index(tag_any_index_a),
        .tag_free(tag_free_a),
        .tag_validate(tag_validate_a),
        .tag_drop_filling(tag_drop_filling_a),
        .tag_allocate(tag_allocate_a),
        .tag_allocate_owner(tag_allocate_owner_a),
        .tag_allocate_index(tag_allocate_index_a),
        .victim_skip(victim_skip_a),
        .targets_load(targets_load_a),
        .target_take(target_take_a),
        .probe_burst(probe_burst_a)
    );
    ats_fill_ctrl_mutant u_b (
        .clk(clk),
        .rst_n(rst_n),
        .fill_arm(fill_arm),
        .link_rst_core_n(link_rst_core_n),
        .freeze(freeze),
        .fill_empty(fill_empty),
        .fill_data(fill_data),
        .freq_full(freq_full),
        .burst_now(burst_now),
        .next_burst(next_burst),
        .skip_burst(skip_burst),
        .set_ready(set_ready),
        .burst_start(burst_start),
        .demand_valid(demand_valid),
        .demand_burst(demand_burst),
        .fill_wr_grant(fill_wr_grant_b),
        .fill_desc_grant(fill_desc_grant),
        .fill_desc_valid(fill_desc_valid),
        .fill_desc_last_line(fill_desc_last_line),
        .inval_req(inval_req),
        .inval_burst(inval_burst),
        .stream_lookup(stream_lookup),
        .match_filling(match_filling),
        .match_block(match_block),
        .match_mask(match_mask),
        .free_count(free_count),
        .victim_found(victim_found),
        .victim_owner(victim_owner),
        .target_valid(target_valid),
        .target_burst(target_burst),
        .probe_hit(probe_hit),
        .fill_pop(fill_pop_b),
        .freq_push(freq_push_b),
        .freq_wdata(freq_wdata_b),
        .fill_error_event(fill_error_event_b),
        .fill_wr_req(fill_wr_req_b),
        .fill_wr_bank(fill_wr_bank_b),
        .fill_wr_addr(fill_wr_addr_b),
        .fill_wr_data(fill_wr_data_b),
        .fill_desc_req(fill_desc_req_b),
        .fill_desc_burst(fill_desc_burst_b),
        .inval_grant(inval_grant_b),
        .fill_tag_want(fill_tag_want_b),
        .tag_burst(tag_burst_b),
        .tag_index(tag_index_b),
        .tag_any_index(tag_any_index_b),
        .tag_free(tag_free_b),
        .tag_validate(tag_validate_b),
        .tag_drop_filling(tag_drop_filling_b),
        .tag_allocate(tag_allocate_b),
        .tag_allocate_owner(tag_allocate_owner_b),
        .tag_allocate_index(tag_allocate_index_b),
        .victim_skip(victim_skip_b),
        .targets_load(targets_load_b),
        .target_take(target_take_b),
        .probe_burst(probe_burst_b)
    );
    reg started = 1'b0;
    always @(posedge clk) started <= 1'b1;
    always @(*) if (!started) assume (!rst_n);
    always @(*) if (started && rst_n) begin
        assert (fill_pop_a == fill_pop_b);
        assert (freq_push_a == freq_push_b);
        assert (freq_wdata_a == freq_wdata_b);
        assert (fill_error_event_a == fill_error_event_b);
        assert (fill_wr_req_a == fill_wr_req_b);
        assert (fill_wr_bank_a == fill_wr_bank_b);
        assert (fill_wr_addr_a == fill_wr_addr_b);
        assert (fill_wr_data_a == fill_wr_data_b);
        assert (fill_desc_req_a == fill_desc_req_b);
        assert (fill_desc_burst_a == fill_desc_burst_b);
        assert (inval_grant_a == inval_grant_b);
        assert (fill_tag_want_a == fill_tag_want_b);
        assert (tag_burst_a == tag_burst_b);
        assert (tag_index_a == tag_index_b);
        assert (tag_any_index_a == tag_any_index_b);
        assert (tag_free_a == tag_free_b);
        assert (tag_validate_a == tag_validate_b);
        assert (tag_drop_filling_a == tag_drop_filling_b);
        assert (tag_allocate_a == tag_allocate_b);
        assert (tag_allocate_owner_a == tag_allocate_owner_b);
        assert (tag_allocate_index_a == tag_allocate_index_b);
        assert (victim_skip_a == victim_skip_b);
        assert (targets_load_a == targets_load_b);
        assert (target_take_a == target_take_b);
        assert (probe_burst_a == probe_burst_b);
    end
endmodule
