// Testbench definitions

package ats_tb_pkg;

    // Register addresses
    localparam logic [15:0] REG_ID = 16'h0000;
    localparam logic [15:0] REG_CTRL = 16'h0001;
    localparam logic [15:0] REG_STATUS = 16'h0002;
    localparam logic [15:0] REG_RETARGET = 16'h0003;
    localparam logic [15:0] REG_COUNTERS = 16'h0004;
    localparam logic [15:0] REG_SLOT_LO = 16'h0005;
    localparam logic [15:0] REG_SLOT_HI = 16'h0006;
    localparam logic [15:0] REG_SLOT_COMMIT = 16'h0007;
    localparam logic [15:0] REG_SITE_FAILS = 16'h0008;
    localparam logic [15:0] REG_DESC = 16'h1000;
    localparam logic [15:0] REG_HIST = 16'h2000;
    localparam logic [15:0] REG_PARAM_LO = 16'h3000;
    localparam logic [15:0] REG_PARAM_HI = 16'h4000;
    localparam logic [15:0] SETUP_END = 16'hFFFF;

    // CTRL bits
    localparam logic [63:0] CTRL_START = 64'h01;
    localparam logic [63:0] CTRL_FILL_ARM = 64'h02;
    localparam logic [63:0] CTRL_CLEAR = 64'h04;
    localparam logic [63:0] CTRL_BIST = 64'h08;
    localparam logic [63:0] CTRL_ABORT = 64'h10;

    // STATUS bits
    localparam int ST_RUNNING = 0;
    localparam int ST_ABORT = 1;
    localparam int ST_DESC_BUSY = 2;
    localparam int ST_DESC_REJECTED = 3;
    localparam int ST_SLOT_BUSY = 4;
    localparam int ST_SLOT_REJECTED = 5;
    localparam int ST_PARAM_SAT = 6;
    localparam int ST_CLEAR_BUSY = 7;
    localparam int ST_BIST_DONE = 8;
    localparam int ST_BIST_PASS = 9;

    // Interface timing
    localparam real LINK_PERIOD_NS = 20.0;
    localparam real SPI_PERIOD_NS = 50.0;
    localparam real CORE_RESET_MIN_NS = 160.0;
    localparam real LINK_RESET_MIN_NS = 160.0;
    localparam real SPI_RESET_MIN_NS = 40.0;
    localparam real PORT_BOUND_NS = 201.7;
    localparam logic [7:0] FILL_HEADER = 8'h5A;

    // Pattern content of the tester's own memory, a 24-bit mix of burst, line and half. The top byte makes the
    // four bytes XOR to the burst number, so every vector still names its burst.
    function automatic logic [31:0] pattern_vector(input int burst, input int line, input int half);
        logic [23:0] mixed;
        logic [7:0] top;
        mixed = {burst[7:0], line[10:0], half[0]};
        mixed = mixed * 24'h9E3779;
        mixed = mixed ^ (mixed >> 12);
        mixed = mixed * 24'h5BD1E9;
        mixed = mixed ^ (mixed >> 11);
        top = burst[7:0] ^ mixed[23:16] ^ mixed[15:8] ^ mixed[7:0];
        return {top, mixed};
    endfunction

    function automatic int vector_burst(input logic [31:0] vector);
        return int'(vector[31:24] ^ vector[23:16] ^ vector[15:8] ^ vector[7:0]);
    endfunction

    // Find the line of a vector within its burst, or -1
    function automatic int vector_line(input logic [31:0] vector);
        int burst;
        burst = vector_burst(vector);
        for (int line = 0; line < 2048; line++) begin
            if (pattern_vector(burst, line, 0) == vector || pattern_vector(burst, line, 1) == vector) begin
                return line;
            end
        end
        return -1;
    endfunction

    function automatic logic [63:0] pattern_line(input int burst, input int line);
        return {pattern_vector(burst, line, 1), pattern_vector(burst, line, 0)};
    endfunction

    // Descriptor fields
    function automatic logic [63:0] make_desc(input int last_line, input int next, input int repeats,
                                              input bit wait_results, input bit end_test);
        logic [63:0] word;
        word = '0;
        word[10:0] = 11'(last_line);
        word[18:11] = 8'(next);
        word[26:19] = 8'(repeats);
        word[27] = wait_results;
        word[28] = end_test;
        return word;
    endfunction

    function automatic int desc_lines(input logic [63:0] word);
        return int'(word[10:0]) + 1;
    endfunction

    function automatic int desc_next(input logic [63:0] word);
        return int'(word[18:11]);
    endfunction

    function automatic bit desc_wait(input logic [63:0] word);
        return word[27];
    endfunction

    function automatic bit desc_end(input logic [63:0] word);
        return word[28];
    endfunction

    // Rule slot with every metric ignored, so it matches whenever it applies
    function automatic logic [95:0] make_slot(input int source, input int action, input int target);
        logic [95:0] slot;
        slot = '0;
        slot[75:72] = 4'hF;
        slot[76] = 1'b0;
        slot[77] = 1'b1;
        slot[85:78] = 8'(source);
        slot[87:86] = 2'(action);
        slot[95:88] = 8'(target);
        return slot;
    endfunction

    localparam int ACTION_SKIP = 0;
    localparam int ACTION_JUMP = 1;

    // Fill responder faults
    localparam int FAULT_NONE = 0;
    localparam int FAULT_DROP_BEAT = 1;
    localparam int FAULT_ADD_BEAT = 2;
    localparam int FAULT_MISORDER = 3;
    localparam int FAULT_STALE = 4;
    localparam int FAULT_DROP_LINE = 5;

endpackage
