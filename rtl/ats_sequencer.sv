// Device test sequencer

module ats_sequencer (
    input  wire        clk,
    input  wire        rst_n,

    // Test control
    input  wire        hnd_start_pulse,
    input  wire        ctrl_start,
    input  wire        ctrl_abort,
    input  wire  [7:0] start_burst,
    input  wire        link_rst_core_n,
    input  wire        pattern_drained,
    output logic       running,
    output logic       abort_event,
    output logic       result_done,
    output logic [3:0] result_pass,
    output logic       stop,

    // Burst ends from the result counters
    input  wire        burst_end,
    input  wire        end_wait,
    input  wire        end_last,
    input  wire  [3:0] end_meas_count,
    input  wire  [3:0] end_failed,
    input  wire        results_freeze,
    input  wire  [3:0] meas_taken,

    // Rule winner
    input  wire        win_valid,
    input  wire  [1:0] win_action,
    input  wire  [7:0] win_target,
    output wire        slot_apply_ok,

    // Stream engine
    input  wire  [7:0] next_burst,
    input  wire  [7:0] skip_burst,
    input  wire        burst_start,
    input  wire        first_push,
    output logic       launch,
    output logic [7:0] launch_burst,
    output logic       launch_resume,
    output wire        freeze,

    // Re-targeting count
    output logic       retarget_valid,
    output logic [7:0] retarget_cycles
);

    typedef enum logic [2:0] {
        IDLE,
        RUN,
        MEASURE,
        PICK,
        LAUNCH,
        DRAIN
    } state_t;

    state_t     state;
    logic [3:0] meas_target;
    logic [3:0] test_failed;
    logic       link_was_up;
    logic       counting;
    logic [7:0] cycle_count;
    wire        start_request;
    wire        abort_request;
    wire        link_lost;
    wire        meas_ready_now;
    wire        meas_ready_later;

    assign link_lost = ~link_rst_core_n & link_was_up;
    assign start_request = (hnd_start_pulse | ctrl_start) & link_rst_core_n;
    assign abort_request = (ctrl_abort & running) | ~link_rst_core_n;

    // A measurement count at or past the one carried by the last result
    assign meas_ready_now = ((meas_taken - end_meas_count) & 4'h8) == 4'h0;
    assign meas_ready_later = ((meas_taken - meas_target) & 4'h8) == 4'h0;

    assign slot_apply_ok = (state == IDLE) | burst_start;
    assign freeze = results_freeze | (state == MEASURE) | (state == PICK) | launch;

    // Test flow
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            running <= 1'b0;
            result_done <= 1'b0;
            result_pass <= '0;
            test_failed <= '0;
            meas_target <= '0;
            launch_burst <= '0;
            launch_resume <= 1'b0;
        end else if (abort_request) begin
            state <= running ? DRAIN : IDLE;
        end else begin
            case (state)
                IDLE: begin
                    if (start_request) begin
                        state <= LAUNCH;
                        running <= 1'b1;
                        result_done <= 1'b0;
                        test_failed <= '0;
                        launch_burst <= start_burst;
                        launch_resume <= 1'b0;
                    end
                end

                RUN: begin
                    if (burst_end) begin
                        test_failed <= test_failed | end_failed;
                        meas_target <= end_meas_count;
                        if (end_last) begin
                            state <= IDLE;
                            running <= 1'b0;
                            result_done <= 1'b1;
                            result_pass <= ~(test_failed | end_failed);
                        end else if (end_wait) begin
                            state <= meas_ready_now ? PICK : MEASURE;
                        end
                    end
                end

                MEASURE: begin
                    if (meas_ready_later) begin
                        state <= PICK;
                    end
                end

                PICK: begin
                    state <= LAUNCH;
                    launch_resume <= win_valid & (win_action == 2'd2);
                    if (!win_valid) begin
                        launch_burst <= next_burst;
                    end else if (win_action == 2'd0) begin
                        launch_burst <= skip_burst;
                    end else begin
                        launch_burst <= win_target;
                    end
                end

                // End an aborted test once every vector pushed before the stop
                // has left the pattern FIFO. The result handshake then takes
                // several link cycles, so the last vector is off the port
                // before hnd_done rises.
                DRAIN: begin
                    if (pattern_drained && !stop) begin
                        state <= IDLE;
                        running <= 1'b0;
                        result_done <= 1'b1;
                        result_pass <= '0;
                    end
                end

                default: begin
                    state <= RUN;
                end
            endcase
        end
    end

    // Register the launch flag with the state, so that the stream start
    // and its tag lookup see a flop rather than a state decode
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            launch <= 1'b0;
        end else begin
            launch <= ~abort_request & (((state == IDLE) & start_request) | (state == PICK));
        end
    end

    // Stop the stream and drop the records on an abort
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stop <= 1'b0;
            abort_event <= 1'b0;
            link_was_up <= 1'b0;
        end else begin
            stop <= abort_request;
            abort_event <= (ctrl_abort & running) | link_lost;
            link_was_up <= link_rst_core_n;
        end
    end

    // Count from the last result of a waiting burst to its pick's first vector
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            counting <= 1'b0;
            cycle_count <= '0;
            retarget_valid <= 1'b0;
            retarget_cycles <= '0;
        end else begin
            retarget_valid <= 1'b0;
            if (abort_request) begin
                counting <= 1'b0;
            end else if (state == RUN && burst_end && end_wait && !end_last) begin
                // The last result was read in cycle 3, two cycles before this one
                counting <= 1'b1;
                cycle_count <= 8'd6;
            end else if (counting) begin
                if (first_push) begin
                    counting <= 1'b0;
                    retarget_valid <= 1'b1;
                    retarget_cycles <= cycle_count;
                end
                if (cycle_count != 8'hFF) begin
                    cycle_count <= cycle_count + 1'b1;
                end
            end
        end
    end

endmodule
