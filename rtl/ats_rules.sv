// Rule engine

module ats_rules #(
    parameter int RULE_SLOTS = 14
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_enable,

    // Slot commit
    input  wire         slot_commit,
    input  wire  [4:0]  slot_index,
    input  wire  [95:0] slot_data,
    input  wire         apply_ok,
    output logic        slot_busy,

    // Metrics of the ending burst
    input  wire  [7:0]  burst_now,
    input  wire  [63:0] fail_count,
    input  wire  [63:0] first_fail,
    input  wire  [63:0] latest_meas,
    input  wire  [63:0] history,

    // Winner
    output logic        win_valid,
    output logic [1:0]  win_action,
    output logic [7:0]  win_target,

    // Slot targets for the protected set
    input  wire         targets_load,
    input  wire         target_take,
    output logic        target_valid,
    output logic [7:0]  target_burst,
    input  wire  [7:0]  probe_burst,
    output logic        probe_hit
);

    logic [4:0]            pending_index;
    logic [RULE_SLOTS-1:0] commit;
    logic [RULE_SLOTS-1:0] match;
    logic [RULE_SLOTS-1:0] source_hit;
    logic [RULE_SLOTS-1:0] targets_left;
    wire  [1:0]            action [RULE_SLOTS];
    wire  [7:0]            target [RULE_SLOTS];

    // Ignore a commit to an absent slot
    wire slot_present;

    assign slot_present = 32'(slot_index) < RULE_SLOTS;

    // Hold a commit until the sequencer allows it
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_busy <= 1'b0;
            pending_index <= '0;
        end else if (slot_busy) begin
            if (apply_ok) begin
                slot_busy <= 1'b0;
            end
        end else if (slot_commit && slot_present) begin
            slot_busy <= 1'b1;
            pending_index <= slot_index;
        end
    end

    always_comb begin
        for (int slot = 0; slot < RULE_SLOTS; slot++) begin
            commit[slot] = slot_busy & apply_ok & (pending_index == 5'(slot));
        end
    end

    // Slots
    for (genvar slot = 0; slot < RULE_SLOTS; slot++) begin : gen_slot
        ats_rule_slot u_slot (
            .clk(clk),
            .rst_n(rst_n),
            .test_enable(test_enable),
            .commit(commit[slot]),
            .commit_data(slot_data),
            .burst_now(burst_now),
            .fail_count(fail_count),
            .first_fail(first_fail),
            .latest_meas(latest_meas),
            .history(history),
            .match(match[slot]),
            .action(action[slot]),
            .target(target[slot]),
            .source_hit(source_hit[slot])
        );
    end

    // Lowest matching slot wins
    always_comb begin
        logic [RULE_SLOTS-1:0] lower;
        logic [RULE_SLOTS-1:0] winner;
        for (int slot = 0; slot < RULE_SLOTS; slot++) begin
            lower[slot] = 1'b0;
            for (int below = 0; below < slot; below++) begin
                lower[slot] = lower[slot] | match[below];
            end
        end
        winner = match & ~lower;
        win_valid = |match;
        win_action = '0;
        win_target = '0;
        for (int slot = 0; slot < RULE_SLOTS; slot++) begin
            win_action = win_action | ({2{winner[slot]}} & action[slot]);
            win_target = win_target | ({8{winner[slot]}} & target[slot]);
        end
    end

    // Walk the targets of the slots that name the streaming burst
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            targets_left <= '0;
        end else if (targets_load) begin
            targets_left <= source_hit;
        end else if (target_take) begin
            targets_left <= targets_left & (targets_left - 1'b1);
        end
    end

    always_comb begin
        logic [RULE_SLOTS-1:0] lower;
        logic [RULE_SLOTS-1:0] first;
        for (int slot = 0; slot < RULE_SLOTS; slot++) begin
            lower[slot] = 1'b0;
            for (int below = 0; below < slot; below++) begin
                lower[slot] = lower[slot] | targets_left[below];
            end
        end
        first = targets_left & ~lower;
        target_valid = |targets_left;
        target_burst = '0;
        for (int slot = 0; slot < RULE_SLOTS; slot++) begin
            target_burst = target_burst | ({8{first[slot]}} & target[slot]);
        end
    end

    // Check a burst against the targets that name the streaming burst
    always_comb begin
        probe_hit = 1'b0;
        for (int slot = 0; slot < RULE_SLOTS; slot++) begin
            probe_hit = probe_hit | (source_hit[slot] & (target[slot] == probe_burst));
        end
    end

endmodule
