// SPI request receiver, core side

module ats_spi_xfer (
    input  wire         clk,
    input  wire         core_rst_n,
    input  wire         spi_rst_core_n,

    // Held request from the SPI domain
    input  wire         spi_req_toggle,
    input  wire         spi_req_write,
    input  wire  [14:0] spi_req_addr,
    input  wire  [63:0] spi_req_wdata,

    // One pulse for each frame's access
    output logic        req_valid,
    output logic        req_write,
    output logic [14:0] req_addr,
    output logic [63:0] req_wdata
);

    wire  toggle_sync;
    logic acknowledge;
    wire  take;

    // Synchronize the request toggle. The synchronizer and the acknowledge
    // keep running through both resets, and the acknowledge follows the
    // synchronized toggle in every cycle. A reset therefore neither invents
    // a request nor repeats the last one, whatever the toggle was, and the
    // SPI side needs no answer. The SPI reset lasts long enough for both
    // to settle to its cleared toggle before the core side leaves reset.
    ats_sync u_toggle_sync (
        .clk(clk),
        .rst_n(1'b1),
        .async_in(spi_req_toggle),
        .sync_out(toggle_sync)
    );

    always_ff @(posedge clk) begin
        acknowledge <= toggle_sync;
    end

    // Block the take with a clocked copy of the SPI reset. The reset clears
    // the request toggle, and that change is no request. The core reset
    // needs no term here, because it holds every flop that the take loads
    // but req_wdata, which is read only with req_valid.
    logic spi_rst_sync_data;

    always_ff @(posedge clk) begin
        spi_rst_sync_data <= spi_rst_core_n;
    end

    assign take = (toggle_sync ^ acknowledge) & spi_rst_sync_data;

    // Pulse once per request
    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            req_valid <= 1'b0;
        end else begin
            req_valid <= take;
        end
    end

    // Capture the held request while it is stable
    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            req_write <= 1'b0;
            req_addr <= '0;
        end else if (take) begin
            req_write <= spi_req_write;
            req_addr <= spi_req_addr;
        end
    end

    always_ff @(posedge clk) begin
        if (take) begin
            req_wdata <= spi_req_wdata;
        end
    end

endmodule
