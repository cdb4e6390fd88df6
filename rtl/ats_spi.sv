// SPI slave

module ats_spi (
    input  wire         spi_clk_root,
    input  wire         rst_spi_n,
    input  wire         test_mode,
    input  wire         spi_cs_n,
    input  wire         spi_mosi,
    output wire         spi_miso,

    // Held request to the core
    output logic        spi_req_toggle,
    output logic        spi_req_write,
    output logic [14:0] spi_req_addr,
    output logic [63:0] spi_req_wdata,

    // Read data held by the core
    input  wire  [63:0] spi_rdata
);

    localparam logic [6:0] HEADER_LAST = 7'd15;
    localparam logic [6:0] TURNAROUND_LAST = 7'd23;
    localparam logic [6:0] WRITE_LAST = 7'd79;

    // End the frame on a high select at once, without a clock edge. In
    // shift mode only the reset pin clears the frame, so that the scan
    // chain shifts whatever spi_cs_n does.
    wire frame_rst_n;

    assign frame_rst_n = rst_spi_n & (~spi_cs_n | test_mode);

    logic [6:0]  bit_count;
    logic [77:0] shift_reg;
    logic        frame_write;

    wire header_done;
    wire read_issue;
    wire read_load;
    wire write_issue;

    assign header_done = (bit_count == HEADER_LAST);
    assign read_issue = header_done & ~shift_reg[14];
    assign read_load = (bit_count == TURNAROUND_LAST) & ~frame_write;
    assign write_issue = (bit_count == WRITE_LAST) & frame_write;

    // Count rising edges, holding at the top so a long frame
    // cannot issue a second access
    always_ff @(posedge spi_clk_root or negedge frame_rst_n) begin
        if (!frame_rst_n) begin
            bit_count <= '0;
        end else if (bit_count != 7'h7F) begin
            bit_count <= bit_count + 7'd1;
        end
    end

    // Keep the command bit of the frame
    always_ff @(posedge spi_clk_root or negedge frame_rst_n) begin
        if (!frame_rst_n) begin
            frame_write <= 1'b0;
        end else if (header_done) begin
            frame_write <= shift_reg[14];
        end
    end

    // Shift in, or load the read word for shifting out. The header bits
    // are dropped at the load, since frame_write holds the command bit.
    always_ff @(posedge spi_clk_root or negedge frame_rst_n) begin
        if (!frame_rst_n) begin
            shift_reg <= '0;
        end else if (read_load) begin
            shift_reg <= {14'd0, spi_rdata};
        end else begin
            shift_reg <= {shift_reg[76:0], spi_mosi};
        end
    end

    // Launch read data on the rising edge, a full period ahead of the
    // host's sample. spi_miso is always driven. With spi_cs_n high the
    // frame reset clears shift_reg, so the pin rests low between frames.
    assign spi_miso = shift_reg[63];

    // Toggle once for each request. Only the SPI reset clears the toggle,
    // so a write finished on the last edge survives spi_cs_n rising
    // straight after.
    always_ff @(posedge spi_clk_root or negedge rst_spi_n) begin
        if (!rst_spi_n) begin
            spi_req_toggle <= 1'b0;
        end else if (read_issue || write_issue) begin
            spi_req_toggle <= ~spi_req_toggle;
        end
    end

    // Hold the request until the next frame issues one. These flops have
    // no reset, so that an SPI reset never changes a word that the core
    // may be taking.
    always_ff @(posedge spi_clk_root) begin
        if (read_issue) begin
            spi_req_write <= 1'b0;
            spi_req_addr <= {shift_reg[13:0], spi_mosi};
        end else if (write_issue) begin
            spi_req_write <= 1'b1;
            spi_req_addr <= shift_reg[77:63];
        end
    end

    always_ff @(posedge spi_clk_root) begin
        if (write_issue) begin
            spi_req_wdata <= {shift_reg[62:0], spi_mosi};
        end
    end

endmodule
