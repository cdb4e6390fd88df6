// Tester link side

module ats_tester (
    output logic clk_link,
    input  wire  rst_core_n,
    input  wire  rst_link_n,
    output logic fail_valid,
    output logic [3:0] fail_site,
    output logic meas_valid,
    output logic meas_first,
    output logic [7:0] meas_data,
    output logic fill_valid,
    output logic [15:0] fill_data,
    input  wire  pat_clk,
    input  wire  pat_valid,
    input  wire  [15:0] pat_data,
    input  wire  fill_req,
    input  wire  hnd_done,
    input  wire  [3:0] hnd_pass
);

    import ats_tb_pkg::*;

    localparam int RING = 4096;
    localparam int MAX_MESSAGES = 40;

    int errors = 0;
    real core_period_ns = 8.474;

    // Link clock
    longint cycle = 0;
    real edge_time[RING];
    real stretch_ns = 0.0;

    // Pattern checker
    logic [31:0] expect_vectors[$];
    bit checking = 0;
    int vector_count = 0;
    longint vector_cycle[$];
    real vector_time[$];
    logic [15:0] low_half;
    bit low_valid;
    bit high_in_reset = 0;
    bit recording = 0;
    logic [31:0] recorded[$];

    // Re-targeting at the ports
    bit pick_point[int];
    bit pick_pending = 0;
    longint pick_capture_cycle;
    int pick_from;
    int picks_seen = 0;
    int picks_checked = 0;
    int picks_uncached = 0;
    int worst_pick_cycles = 0;
    int last_pick_cycles = 0;
    int phase_steps = 0;
    int phase_index = 0;

    // Result returner
    logic [35:0] fail_entries[$];
    logic [55:0] meas_entries[$];
    bit results_on = 1;
    bit fail_every = 0;
    logic [3:0] fail_every_sites = 4'hF;
    int fail_from[4] = '{0, 0, 0, 0};
    int fail_to[4] = '{0, 0, 0, 0};
    int fail_burst = -1;
    int result_latency = 6;
    int meas_period = 0;
    int meas_shift = 0;
    int periodic_count = 0;
    logic [4:0] fail_ring[RING];
    logic [9:0] meas_ring[RING];
    int results_sent = 0;
    int meas_sent = 0;

    // Fill responder
    logic [63:0] desc[256];
    int request_queue[$];
    int request_log[$];
    bit request_active = 0;
    bit request_gap = 0;
    int request_bits = 0;
    logic [7:0] request_shift;
    logic [16:0] beat_queue[$];
    int beat_tag[$];
    bit fill_hold = 0;
    int fill_fault = 0;
    int fault_burst = -1;
    bit release_after_pick = 0;
    int release_offset = 0;
    longint release_cycle = -1;
    real fill_request_time[256];
    real fill_start_time[256];
    real fill_done_time[256];
    real request_start_ns = 0.0;
    int fill_requests[256];
    int returns_sent = 0;
    int fill_gap_max = 1;
    int fill_gaps_long = 0;

    // Handler monitor
    logic previous_done = 0;
    logic [3:0] previous_pass = 0;
    int done_rises = 0;
    int done_falls = 0;
    logic [3:0] pass_at_done = 0;
    int reset_cycles = 0;
    int quiet_cycles = 0;

    function automatic void error(input string text);
        errors++;
        if (errors <= MAX_MESSAGES) begin
            $display("ERROR %0.1f ns: %s", $realtime, text);
        end
    endfunction

    function automatic void note(input string text);
        $display("[%0.1f ns] %s", $realtime, text);
    endfunction

    initial begin
        clk_link = 1'b0;
        fail_valid = 1'b0;
        fail_site = 4'h0;
        meas_valid = 1'b0;
        meas_first = 1'b0;
        meas_data = 8'h00;
        fill_valid = 1'b0;
        fill_data = 16'h0000;
        void'($value$plusargs("fill_gap_max=%d", fill_gap_max));
        for (int index = 0; index < RING; index++) begin
            fail_ring[index] = '0;
            meas_ring[index] = '0;
            edge_time[index] = 0.0;
        end
        for (int burst = 0; burst < 256; burst++) begin
            desc[burst] = '0;
            fill_request_time[burst] = -1.0;
            fill_start_time[burst] = -1.0;
            fill_done_time[burst] = -1.0;
            fill_requests[burst] = 0;
        end
    end

    bit clock_stopped = 0;
    bit shift_mode = 0;

    // Generate clk_link, with a stretched low phase when a phase step is asked for
    initial begin
        #3.1;
        forever begin
            if (clock_stopped) begin
                wait (!clock_stopped);
            end
            clk_link = 1'b1;
            #(LINK_PERIOD_NS / 2.0);
            clk_link = 1'b0;
            #(LINK_PERIOD_NS / 2.0);
            if (stretch_ns > 0.0) begin
                #(stretch_ns);
                stretch_ns = 0.0;
            end
        end
    end

    function automatic bit in_reset();
        return !rst_core_n || !rst_link_n;
    endfunction

    // The constraints compare each pattern transition with the pat_clk edge
    // that launched it, so the data may change only together with pat_clk.
    realtime pat_clk_edge_ns = 0.0;

    always @(posedge pat_clk or negedge pat_clk) begin
        pat_clk_edge_ns = $realtime;
    end

    always @(pat_data or pat_valid) begin
        #0;
        if (rst_core_n && rst_link_n && !shift_mode && $realtime != pat_clk_edge_ns) begin
            error($sformatf("pattern port changed %0.3f ns after the last pat_clk edge", $realtime - pat_clk_edge_ns));
        end
    end

    // Drive 3 ns into each link cycle, and sample the high phase at 5 ns and the low phase at 15 ns
    always @(posedge clk_link) begin
        cycle++;
        edge_time[cycle % RING] = $realtime;
        #3.0;
        drive_inputs();
        #2.0;
        sample_high_phase();
        #10.0;
        sample_low_phase();
    end

    // Drive fail, measurement and fill beats for this cycle
    task automatic drive_inputs();
        logic [4:0] fail_slot;
        logic [9:0] meas_slot;
        fail_slot = fail_ring[cycle % RING];
        fail_ring[cycle % RING] = '0;
        fail_valid = fail_slot[4];
        fail_site = fail_slot[4] ? fail_slot[3:0] : 4'h0;
        if (fail_slot[4]) begin
            results_sent++;
        end
        if (meas_period > 0 && cycle % meas_period == 0) begin
            send_periodic_measurement();
        end
        meas_slot = meas_ring[cycle % RING];
        meas_ring[cycle % RING] = '0;
        meas_valid = meas_slot[9];
        meas_first = meas_slot[8];
        meas_data = meas_slot[7:0];
        drive_fill();
    endtask

    task automatic drive_fill();
        logic [16:0] beat;
        int tag;
        if (fill_hold && cycle == release_cycle) begin
            fill_hold = 0;
        end
        if (beat_queue.size() == 0 && request_queue.size() > 0 && !fill_hold) begin
            build_returns();
        end
        if (beat_queue.size() == 0) begin
            fill_valid = 1'b0;
            fill_data = 16'h0000;
        end else begin
            beat = beat_queue.pop_front();
            tag = beat_tag.pop_front();
            fill_valid = beat[16];
            fill_data = beat[15:0];
            if (tag >= 0) begin
                fill_done_time[tag] = $realtime;
            end
        end
    endtask

    // Queue one return: idle cycles (one, or 1 to fill_gap_max drawn at random), the header, then four
    // beats a line. Any number of idle cycles may separate two returns.
    task automatic queue_return(input int burst, input int fault, input bit counts);
        int lines;
        logic [63:0] line_word;
        int first_beat;
        int gap;
        lines = desc_lines(desc[burst]);
        gap = 1;
        if (fill_gap_max > 1) begin
            gap = $urandom_range(fill_gap_max, 1);
        end
        if (gap > 1) begin
            fill_gaps_long++;
        end
        for (int idle = 0; idle < gap; idle++) begin
            beat_queue.push_back(17'h0);
            beat_tag.push_back(-1);
        end
        beat_queue.push_back({1'b1, FILL_HEADER, burst[7:0]});
        beat_tag.push_back(-1);
        first_beat = beat_queue.size();
        for (int line = 0; line < lines; line++) begin
            line_word = pattern_line(burst, line);
            for (int part = 0; part < 4; part++) begin
                beat_queue.push_back({1'b1, line_word[16 * part +: 16]});
                beat_tag.push_back(-1);
            end
        end
        if (fault == FAULT_STALE) begin
            for (int beat = first_beat; beat < beat_queue.size(); beat++) begin
                beat_queue[beat] = beat_queue[beat] ^ 17'h000FF;
            end
        end
        if (fault == FAULT_DROP_LINE) begin
            for (int beat = 0; beat < 4; beat++) begin
                beat_queue.delete(beat_queue.size() - 1);
                beat_tag.delete(beat_tag.size() - 1);
            end
        end
        if (fault == FAULT_DROP_BEAT) begin
            beat_queue.delete(first_beat + 1);
            beat_tag.delete(first_beat + 1);
        end
        if (fault == FAULT_ADD_BEAT) begin
            beat_queue.push_back({1'b1, 16'hA5C3});
            beat_tag.push_back(-1);
        end
        if (counts) begin
            beat_tag[beat_tag.size() - 1] = burst;
        end
        returns_sent++;
    endtask

    task automatic build_returns();
        int burst;
        int fault;
        fault = fill_fault;
        if (fault == FAULT_MISORDER && request_queue.size() < 2) begin
            fault = FAULT_NONE;
        end else if (fault_burst >= 0 && request_queue[0] != fault_burst) begin
            fault = FAULT_NONE;
        end else begin
            fill_fault = FAULT_NONE;
        end
        if (fault == FAULT_MISORDER) begin
            note($sformatf("fill: returning burst %0d ahead of burst %0d", request_queue[1], request_queue[0]));
            queue_return(request_queue[1], FAULT_NONE, 0);
        end
        burst = request_queue.pop_front();
        if (fault == FAULT_DROP_BEAT) begin
            note($sformatf("fill: returning burst %0d with a beat dropped", burst));
        end else if (fault == FAULT_ADD_BEAT) begin
            note($sformatf("fill: returning burst %0d with a beat added", burst));
        end else if (fault == FAULT_STALE) begin
            note($sformatf("fill: returning stale lines for burst %0d", burst));
        end else if (fault == FAULT_DROP_LINE) begin
            note($sformatf("fill: returning burst %0d one line short", burst));
        end
        queue_return(burst, fault, fault == FAULT_NONE || fault == FAULT_MISORDER);
    endtask

    // Send a return for a burst that was never requested, then a headless beat run
    task automatic send_unrequested(input int burst);
        note($sformatf("fill: sending unrequested data for burst %0d", burst));
        queue_return(burst, FAULT_NONE, 0);
        beat_queue.push_back(17'h0);
        beat_tag.push_back(-1);
        for (int index = 0; index < 6; index++) begin
            beat_queue.push_back({1'b1, 16'h5A00 | 16'(index)});
            beat_tag.push_back(-1);
        end
    endtask

    // Forget requests, as the host has the tester do before it sets fill_arm again
    function automatic void flush_fill();
        request_queue.delete();
        beat_queue.delete();
        beat_tag.delete();
        request_active = 0;
    endfunction

    task automatic sample_high_phase();
        low_half = pat_data;
        low_valid = pat_valid;
        high_in_reset = in_reset();
        if (reset_cycles == 0 && quiet_cycles > 4 && pat_clk !== 1'b1) begin
            error("pat_clk is not high in the first half of the link cycle");
        end
    endtask

    task automatic sample_low_phase();
        if (in_reset()) begin
            reset_cycles++;
            quiet_cycles = 0;
        end else begin
            reset_cycles = 0;
            quiet_cycles++;
        end

        // Check that outputs are low in reset, and judge nothing in a cycle that a reset edge cuts
        if (reset_cycles >= 2) begin
            if (pat_valid || fill_req || hnd_done || hnd_pass != 4'h0) begin
                error($sformatf("outputs not low in reset: pat_valid %b fill_req %b hnd_done %b hnd_pass %b",
                                pat_valid, fill_req, hnd_done, hnd_pass));
            end
        end
        if (reset_cycles > 0 || high_in_reset) begin
            request_active = 0;
            request_gap = 0;
            previous_done = hnd_done;
            previous_pass = hnd_pass;
            return;
        end

        if (quiet_cycles > 4 && pat_clk !== 1'b0) begin
            error("pat_clk is not low in the second half of the link cycle");
        end
        if (pat_valid != low_valid) begin
            error("pat_valid changed inside a link cycle");
        end
        if (low_valid && pat_valid) begin
            take_vector({pat_data, low_half});
        end
        decode_request();
        monitor_handler();
    endtask

    // Decode fill_req: a start bit, then the burst number MSB first
    task automatic decode_request();
        int burst;
        if (request_gap) begin
            request_gap = 0;
            if (fill_req) begin
                error("fill_req: no idle cycle after a request");
            end
            return;
        end
        if (!request_active) begin
            if (fill_req) begin
                request_active = 1;
                request_bits = 0;
                request_start_ns = edge_time[cycle % RING];
            end
            return;
        end
        request_shift = {request_shift[6:0], fill_req};
        request_bits++;
        if (request_bits == 8) begin
            request_active = 0;
            request_gap = 1;
            burst = int'(request_shift);
            request_queue.push_back(burst);
            request_log.push_back(burst);
            fill_requests[burst]++;
            fill_request_time[burst] = $realtime;
            fill_start_time[burst] = request_start_ns;
            note($sformatf("fill: request for burst %0d", burst));
        end
    endtask

    // Check that hnd_pass settles while hnd_done is low, a cycle ahead of the rise
    task automatic monitor_handler();
        if (hnd_pass != previous_pass && (hnd_done || previous_done)) begin
            error($sformatf("hnd_pass changed from %b to %b while hnd_done was high", previous_pass, hnd_pass));
        end
        if (hnd_done && !previous_done) begin
            done_rises++;
            pass_at_done = hnd_pass;
            if (hnd_pass != previous_pass) begin
                error("hnd_pass changed in the cycle in which hnd_done rose");
            end
            note($sformatf("handler: hnd_done rose, hnd_pass %b", hnd_pass));
        end
        if (!hnd_done && previous_done) begin
            done_falls++;
        end
        previous_done = hnd_done;
        previous_pass = hnd_pass;
    endtask

    task automatic take_vector(input logic [31:0] vector);
        int index;
        logic [31:0] expected;
        index = vector_count;
        vector_count++;
        vector_cycle.push_back(cycle);
        vector_time.push_back(edge_time[cycle % RING]);

        if (recording) begin
            recorded.push_back(vector);
        end

        // Compare against the expected stream
        if (checking) begin
            if (expect_vectors.size() == 0) begin
                error($sformatf("vector %0d (%h) beyond the expected stream", index, vector));
            end else begin
                expected = expect_vectors.pop_front();
                if (vector !== expected) begin
                    error($sformatf("vector %0d is %h, expected %h", index, vector, expected));
                end
            end
        end

        if (results_on) begin
            schedule_result(index, vector_burst(vector));
        end
        check_pick(index, vector);
    endtask

    // Schedule the vector's fail result, and any measurement framed around it
    task automatic schedule_result(input int index, input int burst);
        longint due;
        logic [3:0] sites;
        logic [55:0] entry;
        due = cycle + result_latency;
        sites = 4'h0;
        while (fail_entries.size() > 0 && fail_entries[0][35:4] < 32'(index)) begin
            void'(fail_entries.pop_front());
        end
        if (fail_entries.size() > 0 && fail_entries[0][35:4] == 32'(index)) begin
            sites = fail_entries[0][3:0];
            void'(fail_entries.pop_front());
        end
        if (fail_every) begin
            sites = sites | fail_every_sites;
        end
        if (burst == fail_burst) begin
            sites = 4'hF;
        end
        for (int site = 0; site < 4; site++) begin
            if (index >= fail_from[site] && index < fail_to[site]) begin
                sites[site] = 1'b1;
            end
        end
        if (fail_ring[due % RING][4]) begin
            error($sformatf("two fail results fall in link cycle %0d", due));
        end
        fail_ring[due % RING] = {1'b1, sites};

        while (meas_entries.size() > 0 && meas_entries[0][55:24] < 32'(index)) begin
            error($sformatf("measurement for result %0d was never sent", meas_entries[0][55:24]));
            void'(meas_entries.pop_front());
        end
        while (meas_entries.size() > 0 && meas_entries[0][55:24] == 32'(index)) begin
            entry = meas_entries.pop_front();
            put_measurement(due - 2 + meas_shift, entry[23:16], entry[15:0]);
        end
    endtask

    function automatic void put_measurement(input longint first_cycle, input logic [7:0] site_test,
                                            input logic [15:0] value);
        if (first_cycle <= cycle) begin
            error("measurement framed before the current link cycle; result latency below 3");
            return;
        end
        for (int beat = 0; beat < 3; beat++) begin
            if (meas_ring[(first_cycle + beat) % RING][9]) begin
                error($sformatf("two measurement beats fall in link cycle %0d", first_cycle + beat));
            end
        end
        meas_ring[first_cycle % RING] = {2'b11, site_test};
        meas_ring[(first_cycle + 1) % RING] = {2'b10, value[15:8]};
        meas_ring[(first_cycle + 2) % RING] = {2'b10, value[7:0]};
        meas_sent++;
    endfunction

    // Send a measurement outside any result timing
    task automatic send_measurement(input logic [7:0] site_test, input logic [15:0] value);
        longint first_cycle;
        first_cycle = cycle + 2;
        while (meas_ring[first_cycle % RING][9] || meas_ring[(first_cycle + 1) % RING][9]
               || meas_ring[(first_cycle + 2) % RING][9]) begin
            first_cycle++;
        end
        put_measurement(first_cycle, site_test, value);
    endtask

    // Frame a measurement for the next three cycles, rotating over sites and tests
    function automatic void send_periodic_measurement();
        logic [15:0] value;
        if (meas_ring[(cycle + 1) % RING][9] || meas_ring[(cycle + 2) % RING][9]
            || meas_ring[(cycle + 3) % RING][9]) begin
            return;
        end
        value = 16'(cycle * 40503);
        put_measurement(cycle + 1, 8'(periodic_count), value);
        periodic_count++;
    endfunction

    // Send raw measurement beats, such as a frame with a beat missing
    task automatic send_meas_beat(input bit first, input logic [7:0] data);
        longint due;
        due = cycle + 2;
        while (meas_ring[due % RING][9]) begin
            due++;
        end
        meas_ring[due % RING] = {1'b1, first, data};
    endtask

    // Send a fail result that no vector asked for
    task automatic send_fail(input logic [3:0] sites);
        longint due;
        due = cycle + 2;
        while (fail_ring[due % RING][4]) begin
            due++;
        end
        fail_ring[due % RING] = {1'b1, sites};
    endtask

    // Measure re-targeting at the ports, and step the clk_link phase ahead of each capture
    task automatic check_pick(input int index, input logic [31:0] vector);
        int latency;
        int burst;
        real capture_time;
        bit cached;
        if (pick_pending) begin
            pick_pending = 0;
            latency = int'(cycle - pick_capture_cycle);
            burst = vector_burst(vector);
            capture_time = edge_time[pick_capture_cycle % RING];
            cached = fill_requests[burst] > 0 && fill_done_time[burst] >= fill_request_time[burst]
                     && fill_done_time[burst] < capture_time;
            picks_seen++;
            last_pick_cycles = latency;
            if (latency < 0) begin
                error($sformatf("burst %0d started before the last result of burst %0d was captured",
                                burst, pick_from));
            end else if (cached) begin
                picks_checked++;
                if (latency > worst_pick_cycles) begin
                    worst_pick_cycles = latency;
                end
                note($sformatf("pick %0d: burst %0d to %0d, capture phase %0.2f ns, %0d link cycles (%0.1f ns)",
                               picks_seen, pick_from, burst, core_phase(capture_time), latency,
                               latency * LINK_PERIOD_NS));
                if (latency * LINK_PERIOD_NS > PORT_BOUND_NS) begin
                    error($sformatf("re-targeting to cached burst %0d took %0.1f ns at the ports, bound %0.1f ns",
                                    burst, latency * LINK_PERIOD_NS, PORT_BOUND_NS));
                end
            end else begin
                picks_uncached++;
                note($sformatf("pick %0d: burst %0d to %0d, not cached, %0d link cycles (bound not applied)",
                               picks_seen, pick_from, burst, latency));
            end
        end
        if (pick_point.exists(index)) begin
            pick_pending = 1;
            pick_from = vector_burst(vector);
            pick_capture_cycle = cycle + result_latency + 1;
            if (release_after_pick) begin
                release_cycle = pick_capture_cycle + release_offset;
                if (release_cycle <= cycle) begin
                    error("fill: release asked for before the pick point was seen");
                end
            end
            if (phase_steps > 0) begin
                step_phase();
            end
        end
    endtask

    function automatic real core_phase(input real time_ns);
        real offset;
        offset = time_ns - core_period_ns / 2.0;
        return offset - core_period_ns * $floor(offset / core_period_ns);
    endfunction

    // Place the capture edge at the next of phase_steps points across one core period
    function automatic void step_phase();
        real capture_time;
        real wanted;
        real shift;
        capture_time = edge_time[cycle % RING] + (result_latency + 1) * LINK_PERIOD_NS;
        wanted = (phase_index % phase_steps) * core_period_ns / phase_steps + 0.25;
        shift = wanted - core_phase(capture_time);
        if (shift < 0.0) begin
            shift = shift + core_period_ns;
        end
        stretch_ns = shift;
        phase_index++;
    endfunction

    // Forget scheduled results and measurements, as the tester does when it resets the chip
    function automatic void clear_results();
        for (int index = 0; index < RING; index++) begin
            fail_ring[index] = '0;
            meas_ring[index] = '0;
        end
    endfunction

    // Start counting vectors for a new device test
    function automatic void begin_test();
        vector_count = 0;
        vector_cycle.delete();
        vector_time.delete();
        pick_pending = 0;
    endfunction

endmodule
