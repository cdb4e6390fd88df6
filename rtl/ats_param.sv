// Parametric summarizer

module ats_param (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         bist_active,

    // Measurement FIFO
    input  wire         meas_empty,
    input  wire  [24:0] meas_data,
    output wire         meas_pop,

    // To the engine
    output logic [63:0] latest_meas,
    output logic [3:0]  meas_taken,

    // Events
    output logic        meas_error_event,
    output logic        param_sat_event,

    // Clear
    input  wire         ctrl_clear,
    output wire         clear_busy,
    output logic        clear_hist_req,
    output logic [7:0]  clear_hist_addr,
    input  wire         clear_hist_ack,

    // SPI access
    input  wire         spi_plo_req,
    input  wire         spi_plo_write,
    input  wire  [7:0]  spi_plo_addr,
    input  wire  [63:0] spi_plo_wdata,
    output wire         spi_plo_ack,
    output wire  [63:0] spi_plo_rdata,
    input  wire         spi_phi_req,
    input  wire         spi_phi_write,
    input  wire  [7:0]  spi_phi_addr,
    input  wire  [63:0] spi_phi_wdata,
    output wire         spi_phi_ack,
    output wire  [63:0] spi_phi_rdata,

    // Parametric SRAMs
    output wire         plo_req,
    output wire         plo_write,
    output wire  [7:0]  plo_addr,
    output wire  [63:0] plo_wdata,
    input  wire  [63:0] plo_rdata,
    output wire         phi_req,
    output wire         phi_write,
    output wire  [7:0]  phi_addr,
    output wire  [63:0] phi_wdata,
    input  wire  [63:0] phi_rdata
);

    localparam logic [3:0] ST_IDLE = 4'd0;
    localparam logic [3:0] ST_READ = 4'd1;
    localparam logic [3:0] ST_WAIT = 4'd2;
    localparam logic [3:0] ST_CALC_LOW = 4'd3;
    localparam logic [3:0] ST_CALC_HIGH = 4'd4;
    localparam logic [3:0] ST_WRITE = 4'd5;
    localparam logic [3:0] ST_SPI_ACCESS = 4'd6;
    localparam logic [3:0] ST_SPI_WAIT = 4'd7;
    localparam logic [3:0] ST_CLEAR = 4'd8;

    logic [3:0] state;
    logic       spi_target_hi;
    logic       spi_read_done;
    logic       clear_param_active;
    logic [7:0] clear_pointer;
    logic       clear_hist_active;
    logic       head_taken;
    logic       spi_passed;

    wire spi_pending;
    wire spi_access_write;
    wire idle_free;

    assign spi_pending = spi_plo_req | spi_phi_req;
    assign spi_access_write = spi_target_hi ? spi_phi_write : spi_plo_write;
    assign idle_free = (state == ST_IDLE) & ~bist_active;

    // Take the head measurement into the latest values as soon as it shows,
    // whatever the state machine is doing, because the rule compare waits
    // for its count. The SRAM update pops it later.
    wire       entry_error;
    wire [1:0] entry_site;
    wire [7:0] entry_addr;
    wire       meas_take;

    assign entry_error = meas_data[24];
    assign entry_site = meas_data[23:22];
    assign entry_addr = meas_data[23:16];
    assign meas_take = ~meas_empty & ~head_taken & ~clear_param_active & ~bist_active;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_taken <= 1'b0;
        end else begin
            head_taken <= (head_taken | meas_take) & ~meas_pop;
        end
    end

    // Start an update ahead of a waiting SPI access, but only one, so that
    // measurements at full rate cannot hold SPI off
    assign meas_pop = idle_free & ~(spi_pending & spi_passed) & ~clear_param_active & ~meas_empty;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            spi_passed <= 1'b0;
        end else if (state == ST_SPI_ACCESS) begin
            spi_passed <= 1'b0;
        end else if (meas_pop && spi_pending) begin
            spi_passed <= 1'b1;
        end
    end

    // Step through one update or access at a time
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= ST_IDLE;
        end else begin
            case (state)
                ST_IDLE: begin
                    if (bist_active) begin
                        state <= ST_IDLE;
                    end else if (meas_pop && !entry_error) begin
                        state <= ST_READ;
                    end else if (spi_pending) begin
                        state <= ST_SPI_ACCESS;
                    end else if (clear_param_active) begin
                        state <= ST_CLEAR;
                    end
                end
                ST_READ: state <= ST_WAIT;
                ST_WAIT: state <= ST_CALC_LOW;
                ST_CALC_LOW: state <= ST_CALC_HIGH;
                ST_CALC_HIGH: state <= ST_WRITE;
                ST_WRITE: state <= ST_IDLE;
                ST_SPI_ACCESS: begin
                    if (spi_access_write) begin
                        state <= ST_IDLE;
                    end else begin
                        state <= ST_SPI_WAIT;
                    end
                end
                ST_SPI_WAIT: begin
                    if (spi_read_done) begin
                        state <= ST_IDLE;
                    end
                end
                ST_CLEAR: begin
                    if ((clear_pointer == 8'hFF) || spi_pending) begin
                        state <= ST_IDLE;
                    end
                end
                default: state <= ST_IDLE;
            endcase
        end
    end

    // Select the SPI target once, as it enters the access
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            spi_target_hi <= 1'b0;
        end else if (idle_free && spi_pending) begin
            spi_target_hi <= ~spi_plo_req;
        end
    end

    // Wait two cycles for SPI read data
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            spi_read_done <= 1'b0;
        end else begin
            spi_read_done <= (state == ST_SPI_WAIT) & ~spi_read_done;
        end
    end

    // Acknowledge a write as it is issued and a read with its data
    wire spi_write_ack;
    wire spi_read_ack;

    assign spi_write_ack = (state == ST_SPI_ACCESS) & spi_access_write;
    assign spi_read_ack = (state == ST_SPI_WAIT) & spi_read_done;
    assign spi_plo_ack = (spi_write_ack | spi_read_ack) & ~spi_target_hi;
    assign spi_phi_ack = (spi_write_ack | spi_read_ack) & spi_target_hi;
    assign spi_plo_rdata = plo_rdata;
    assign spi_phi_rdata = phi_rdata;

    // Hold the taken measurement
    logic [7:0]  meas_addr;
    logic [15:0] meas_value;

    always_ff @(posedge clk) begin
        if (meas_pop) begin
            meas_addr <= entry_addr;
            meas_value <= meas_data[15:0];
        end
    end

    // Keep the latest value of each site
    wire meas_good;

    assign meas_good = meas_take & ~entry_error;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            latest_meas <= '0;
            meas_taken <= '0;
            meas_error_event <= 1'b0;
        end else begin
            // Write each site through a constant part-select. Yosys reads a
            // select indexed by entry_site as a shift by a negative amount,
            // and Verilator simulates that netlist wrongly.
            for (int site = 0; site < 4; site++) begin
                if (meas_good && entry_site == 2'(site)) begin
                    latest_meas[16*site +: 16] <= meas_data[15:0];
                end
            end
            if (meas_good) begin
                meas_taken <= meas_taken + 4'd1;
            end
            meas_error_event <= meas_pop & entry_error;
        end
    end

    // Square the value over two cycles, as three 8 x 8 products of its
    // bytes and then their sum. With the value split into bytes h and l,
    // the square is h*h * 2^16 + h*l * 2^9 + l*l, so the outer products
    // fill disjoint bits and only the cross product needs an adder.
    logic [15:0] low_square;
    logic [15:0] high_square;
    logic [15:0] cross_product;
    logic [31:0] square;

    always_ff @(posedge clk) begin
        low_square <= meas_value[7:0] * meas_value[7:0];
        high_square <= meas_value[15:8] * meas_value[15:8];
        cross_product <= meas_value[15:8] * meas_value[7:0];
        square <= {high_square, low_square} + {7'd0, cross_product, 9'd0};
    end

    // Split the words read
    wire [15:0] old_min;
    wire [15:0] old_max;
    wire [31:0] old_sum;
    wire [15:0] old_count;
    wire [47:0] old_squares;
    wire        first_value;
    wire        saturated;

    assign old_min = plo_rdata[15:0];
    assign old_max = plo_rdata[31:16];
    assign old_sum = plo_rdata[63:32];
    assign old_count = phi_rdata[15:0];
    assign old_squares = phi_rdata[63:16];
    assign first_value = (old_count == 16'd0);
    assign saturated = (old_count == 16'hFFFF);

    // Add the low halves first and the high halves with their carries in
    // the next cycle, because a 48-bit add after the SRAM read does not fit
    // one period. The saturation choice also waits for the second cycle
    // and takes the old sums straight from rdata, which holds them until
    // the next read.
    logic [15:0] new_min;
    logic [15:0] new_max;
    logic [15:0] new_count;
    logic        keep_sums;
    logic [16:0] sum_low;
    logic [24:0] squares_low;
    logic [31:0] new_sum;
    logic [47:0] new_squares;

    always_ff @(posedge clk) begin
        if (state == ST_CALC_LOW) begin
            new_min <= (first_value || (meas_value < old_min)) ? meas_value : old_min;
            new_max <= (first_value || (meas_value > old_max)) ? meas_value : old_max;
            new_count <= saturated ? old_count : (old_count + 16'd1);
            keep_sums <= saturated;
            sum_low <= {1'b0, old_sum[15:0]} + {1'b0, meas_value};
            squares_low <= {1'b0, old_squares[23:0]} + {1'b0, square[23:0]};
        end
    end

    wire [15:0] sum_high;
    wire [23:0] squares_high;

    assign sum_high = old_sum[31:16] + {15'd0, sum_low[16]};
    assign squares_high = old_squares[47:24] + {16'd0, square[31:24]} + {23'd0, squares_low[24]};

    always_ff @(posedge clk) begin
        if (state == ST_CALC_HIGH) begin
            new_sum <= keep_sums ? old_sum : {sum_high, sum_low[15:0]};
            new_squares <= keep_sums ? old_squares : {squares_high, squares_low[23:0]};
        end
    end

    // Flag the count reaching 65,535
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            param_sat_event <= 1'b0;
        end else begin
            param_sat_event <= (state == ST_CALC_LOW) && (old_count == 16'hFFFE);
        end
    end

    // Clear both parametric SRAMs here and the history SRAM through its
    // owner. A clear requested while one runs is ignored.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_param_active <= 1'b0;
            clear_pointer <= '0;
        end else if (ctrl_clear && !clear_busy) begin
            clear_param_active <= 1'b1;
            clear_pointer <= '0;
        end else if (state == ST_CLEAR) begin
            clear_param_active <= (clear_pointer != 8'hFF);
            clear_pointer <= clear_pointer + 8'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_hist_active <= 1'b0;
            clear_hist_req <= 1'b0;
            clear_hist_addr <= '0;
        end else if (ctrl_clear && !clear_busy) begin
            clear_hist_active <= 1'b1;
            clear_hist_req <= 1'b1;
            clear_hist_addr <= '0;
        end else if (clear_hist_req && clear_hist_ack) begin
            clear_hist_active <= (clear_hist_addr != 8'hFF);
            clear_hist_req <= (clear_hist_addr != 8'hFF);
            clear_hist_addr <= clear_hist_addr + 8'd1;
        end
    end

    assign clear_busy = clear_param_active | clear_hist_active;

    // Drive the SRAM ports
    wire update_read;
    wire update_write;
    wire spi_lo_access;
    wire spi_hi_access;
    wire clearing;

    assign update_read = (state == ST_READ);
    assign update_write = (state == ST_WRITE);
    assign spi_lo_access = (state == ST_SPI_ACCESS) & ~spi_target_hi;
    assign spi_hi_access = (state == ST_SPI_ACCESS) & spi_target_hi;
    assign clearing = (state == ST_CLEAR);

    assign plo_req = update_read | update_write | spi_lo_access | clearing;
    assign plo_write = update_write | clearing | (spi_lo_access & spi_plo_write);
    assign plo_addr = ({8{update_read | update_write}} & meas_addr)
                    | ({8{spi_lo_access}} & spi_plo_addr)
                    | ({8{clearing}} & clear_pointer);
    assign plo_wdata = ({64{update_write}} & {new_sum, new_max, new_min})
                     | ({64{spi_lo_access}} & spi_plo_wdata);

    assign phi_req = update_read | update_write | spi_hi_access | clearing;
    assign phi_write = update_write | clearing | (spi_hi_access & spi_phi_write);
    assign phi_addr = ({8{update_read | update_write}} & meas_addr)
                    | ({8{spi_hi_access}} & spi_phi_addr)
                    | ({8{clearing}} & clear_pointer);
    assign phi_wdata = ({64{update_write}} & {new_squares, new_count})
                     | ({64{spi_hi_access}} & spi_phi_wdata);

endmodule
