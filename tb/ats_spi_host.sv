// SPI host

module ats_spi_host (
    output logic spi_sclk,
    output logic spi_cs_n,
    output logic spi_mosi,
    input  wire  spi_miso
);

    import ats_tb_pkg::*;

    localparam real HALF_NS = SPI_PERIOD_NS / 2.0;

    real gap_ns = 50.0;
    real close_ns = 25.0;
    int frames = 0;
    int miso_errors = 0;
    bit busy = 0;
    realtime select_ns = 0.0;
    real turnaround_ns = 0.0;

    // Raise spi_cs_n just after time 0, so its asynchronous clear of the frame state sees an edge
    initial begin
        spi_sclk = 1'b0;
        spi_cs_n = 1'b0;
        spi_mosi = 1'b0;
        #0.5;
        spi_cs_n = 1'b1;
    end

    // Shift one frame, stopping the clock after stop_edges rising edges
    task automatic shift_frame(input logic [87:0] frame_out, input int length, input int stop_edges,
                               output logic [63:0] data_in);
        data_in = '0;
        wait (!busy);
        busy = 1;

        // Open the frame with the first bit on mosi
        spi_cs_n = 1'b0;
        select_ns = $realtime;
        spi_mosi = frame_out[87];
        for (int edge_index = 1; edge_index <= stop_edges; edge_index++) begin
            #(half_period(edge_index, 0) - 1.0);

            // Sample miso just ahead of the edge, so the bit launched on the edge before is taken
            if (edge_index >= 25) begin
                // The constraints give the spi_cs_n to spi_miso path two SPI periods
                if ($realtime - select_ns < 2.0 * SPI_PERIOD_NS) begin
                    $error("spi_miso sampled %0.1f ns after spi_cs_n fell", $realtime - select_ns);
                end
                data_in = {data_in[62:0], spi_miso};
            end
            #1.0;
            spi_sclk = 1'b1;
            #(edge_index == length ? close_ns : half_period(edge_index, 1));
            if (edge_index == length) begin
                spi_sclk = 1'b0;
                spi_cs_n = 1'b1;
                spi_mosi = 1'b0;
            end else begin
                spi_sclk = 1'b0;
                spi_mosi = frame_out[87 - edge_index];
            end
        end

        // Close the frame, and check that miso is driven low while spi_cs_n is high
        if (stop_edges == length) begin
            frames++;
            #(gap_ns / 2.0);
            if (spi_miso !== 1'b0) begin
                miso_errors++;
            end
            #(gap_ns / 2.0);
        end
        busy = 0;
    endtask

    // Shorten the half periods between the 16th and 24th edges when a read is given a turnaround
    function automatic real half_period(input int edge_index, input bit after_edge);
        int first;
        first = after_edge ? 16 : 17;
        if (turnaround_ns > 0.0 && edge_index >= first && edge_index < first + 8) begin
            return turnaround_ns / 16.0;
        end
        return HALF_NS;
    endfunction

    task automatic write(input logic [15:0] address, input logic [63:0] data);
        logic [63:0] unused;
        shift_frame({1'b1, address[14:0], data, 8'h00}, 80, 80, unused);
    endtask

    task automatic read(input logic [15:0] address, output logic [63:0] data);
        shift_frame({1'b0, address[14:0], 72'h0}, 88, 88, data);
    endtask

    // Read with the 24th edge a given time after the 16th, in place of 400 ns
    task automatic read_turnaround(input logic [15:0] address, input real turnaround, output logic [63:0] data);
        wait (!busy);
        turnaround_ns = turnaround;
        shift_frame({1'b0, address[14:0], 72'h0}, 88, 88, data);
        turnaround_ns = 0.0;
    endtask

    // Stop a write frame after a number of edges, leaving spi_cs_n low
    task automatic write_cut(input logic [15:0] address, input logic [63:0] data, input int edges);
        logic [63:0] unused;
        shift_frame({1'b1, address[14:0], data, 8'h00}, 80, edges, unused);
    endtask

    // Raise spi_cs_n after a cut frame
    task automatic release_select();
        drop_select();
        #(gap_ns);
    endtask

    function automatic void drop_select();
        spi_sclk = 1'b0;
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
    endfunction

endmodule
