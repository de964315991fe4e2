// ============================================================================
// ring_answer_tb.sv    Ring node answers against acknowledge timing
// ============================================================================

`timescale 1ns/1ps

module ring_answer_tb;

    localparam real RING_PERIOD = 50.0;
    localparam real CORE_PERIOD = 9.2477;
    localparam int  PHASES      = 96;
    localparam int  DELAYS      = 4;
    localparam int  GAP_PHASES  = 24;
    localparam int  MIN_EXPOSED = 20;

    localparam logic [1:0] OP_WRITE = 2'd0;
    localparam logic [1:0] OP_READ  = 2'd1;
    localparam logic [1:0] OP_ENUM  = 2'd2;

    localparam logic [3:0]  NODE            = 4'd6;
    localparam logic [7:0]  REG_ID          = 8'h00;
    localparam logic [7:0]  REG_THRESHOLD   = 8'h04;
    localparam logic [31:0] ID_VALUE        = 32'h524C_4401;
    localparam logic [31:0] THRESHOLD_VALUE = 32'h0155_AA55;

    // ------------------------------------------------------------------------
    // Ring node
    // ------------------------------------------------------------------------
    logic        ring_clk = 1'b0;
    logic        core_clk = 1'b0;
    logic        rst_early_n = 1'b0;
    logic        rst_n = 1'b0;
    logic [15:0] ring_in_data = '0;
    logic        ring_in_valid = 1'b0;
    logic [15:0] ring_out_data;
    logic        ring_out_valid;
    logic        ring_req;
    logic        ring_write;
    logic [7:0]  ring_addr;
    logic [31:0] ring_wdata;
    logic        core_ack = 1'b0;
    logic        core_ack_error = 1'b0;
    logic [31:0] core_rdata = '0;

    rld_ring_node dut (
        .ring_clk       (ring_clk),
        .rst_early_n    (rst_early_n),
        .rst_n          (rst_n),
        .ring_in_data   (ring_in_data),
        .ring_in_valid  (ring_in_valid),
        .ring_out_data  (ring_out_data),
        .ring_out_valid (ring_out_valid),
        .ring_req       (ring_req),
        .ring_write     (ring_write),
        .ring_addr      (ring_addr),
        .ring_wdata     (ring_wdata),
        .core_ack       (core_ack),
        .core_ack_error (core_ack_error),
        .core_rdata     (core_rdata),
        .core_in_reset  (1'b0)
    );

    always #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;

    // The low phase is stretched once by core_stretch, which moves every
    // later core edge against the ring clock.
    real core_stretch = 0.0;

    real low_time;

    initial begin
        #(CORE_PERIOD / 2.0);
        forever begin
            core_clk = 1'b1;
            #(CORE_PERIOD / 2.0);
            core_clk     = 1'b0;
            low_time     = CORE_PERIOD / 2.0 + core_stretch;
            core_stretch = 0.0;
            /* verilator lint_off ZERODLY */
            #(low_time);
            /* verilator lint_on ZERODLY */
        end
    end

    // ------------------------------------------------------------------------
    // Core side of the handshake
    // ------------------------------------------------------------------------
    // Acknowledge 2 (WRITE) or 3 (READ) core cycles after the request leaves
    // the two-flop synchronizer, plus extra_cycles, and lowered one cycle
    // after the synchronized request is low. The read data is garbage while
    // the acknowledge is low.
    logic        request_meta = 1'b0;
    logic        request_sync = 1'b0;
    int          extra_cycles = 0;
    int          wait_count = 0;
    logic [31:0] threshold_reg = '0;

    real         ack_time  [$];
    real         fall_time [$];
    bit          ack_read  [$];
    logic [31:0] ack_data  [$];

    function automatic logic [31:0] read_value(input logic [7:0] addr);
        case (addr)
            REG_ID:        return ID_VALUE;
            REG_THRESHOLD: return threshold_reg;
            default:       return '0;
        endcase
    endfunction

    always @(posedge core_clk) begin
        request_meta <= ring_req;
        request_sync <= request_meta;
    end

    always @(posedge core_clk) begin
        if (!request_sync) begin
            if (core_ack) begin
                fall_time.push_back($realtime);
            end
            core_ack       <= 1'b0;
            core_ack_error <= 1'b0;
            core_rdata     <= {16'hBAD0, 16'(wait_count)};
            wait_count     <= 0;
        end else if (!core_ack) begin
            wait_count <= wait_count + 1;
            if (wait_count + 1 == (ring_write ? 2 : 3) + extra_cycles) begin
                core_ack <= 1'b1;
                ack_time.push_back($realtime);
                ack_read.push_back(!ring_write);
                if (ring_write) begin
                    if (ring_addr == REG_THRESHOLD) begin
                        threshold_reg <= ring_wdata & 32'h03FF_FFFF;
                    end
                    ack_data.push_back('0);
                end else begin
                    core_rdata <= read_value(ring_addr);
                    ack_data.push_back(read_value(ring_addr));
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Host
    // ------------------------------------------------------------------------
    typedef struct {
        logic [1:0]  op;
        logic [7:0]  addr;
        logic [31:0] data;
        real         sampled;
    } frame_t;

    frame_t sent [$];

    // Words are driven at the falling edge and sampled at the next rising
    // edge, whose time goes with the frame.
    task automatic send_frame(input logic [1:0] op, input logic [7:0] addr,
                              input logic [31:0] data, input int idle);
        frame_t frame;
        logic [15:0] words [3];
        words[0] = {op, 2'b00, NODE, addr};
        words[1] = data[31:16];
        words[2] = data[15:0];
        for (int index = 0; index < 3; index++) begin
            @(negedge ring_clk);
            if (index == 0) begin
                frame.op      = op;
                frame.addr    = addr;
                frame.data    = data;
                frame.sampled = $realtime + RING_PERIOD / 2.0;
                sent.push_back(frame);
            end
            ring_in_data  = words[index];
            ring_in_valid = 1'b1;
        end
        for (int cycle = 0; cycle < idle; cycle++) begin
            @(negedge ring_clk);
            ring_in_data  = '0;
            ring_in_valid = 1'b0;
        end
    endtask

    // ------------------------------------------------------------------------
    // Expected answer
    // ------------------------------------------------------------------------
    // The node loads prev and the read data at the third ring edge after the
    // acknowledge rises (two synchronizer flops, then the load), so word 0
    // sampled at `sampled` shows every access acknowledged before
    // sampled - 2 ring periods. It is busy while a request it has accepted
    // is not yet loaded, or while its synchronized acknowledge is high.
    real accepted_at [$];

    function automatic int seen_count(input real sampled);
        int count = 0;
        foreach (ack_time[k]) begin
            if (ack_time[k] < sampled - 2.0 * RING_PERIOD) begin
                count = k + 1;
            end
        end
        return count;
    endfunction

    function automatic logic [31:0] data_after(input int count);
        logic [31:0] data = '0;
        for (int k = 0; k < count; k++) begin
            if (ack_read[k]) begin
                data = ack_data[k];
            end
        end
        return data;
    endfunction

    function automatic bit busy_at(input real sampled);
        int seen = seen_count(sampled);
        foreach (accepted_at[k]) begin
            if (accepted_at[k] <= sampled && k >= seen) begin
                return 1'b1;
            end
        end
        foreach (ack_time[k]) begin
            if (ack_time[k] < sampled - RING_PERIOD
                && (k >= fall_time.size() || fall_time[k] >= sampled - RING_PERIOD)) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    // ------------------------------------------------------------------------
    // Answer checker
    // ------------------------------------------------------------------------
    int answers  = 0;
    int failures = 0;
    int torn     = 0;
    int busy_answers = 0;
    logic [15:0] out_words [3];
    int out_count = 0;

    task automatic fail(input string text);
        failures++;
        if (failures <= 20) begin
            $display("ANSWER FAIL at %0.3f ns: %s", $realtime, text);
        end
    endtask

    task automatic check_answer(input frame_t frame);
        int          seen;
        logic [1:0]  status;
        logic [1:0]  prev;
        logic [31:0] data;
        logic [31:0] expected;
        logic [1:0]  expected_prev;
        bit          busy;

        status   = out_words[0][13:12];
        prev     = out_words[0][7:6];
        data     = {out_words[1], out_words[2]};
        seen     = seen_count(frame.sampled);
        expected = data_after(seen);
        expected_prev = (seen > 0) ? 2'd1 : 2'd0;
        busy     = busy_at(frame.sampled);
        answers++;

        if (out_words[0][15:14] != frame.op || out_words[0][11:8] != NODE
            || out_words[0][5:0] != 0) begin
            fail($sformatf("word 0 %h for op %0d", out_words[0], frame.op));
        end
        if (status != (busy ? 2'd2 : 2'd1)) begin
            fail($sformatf("status %0d, expected %0d", status, busy ? 2 : 1));
        end
        if (status == 2'd1) begin
            accepted_at.push_back(frame.sampled + 3.0 * RING_PERIOD);
        end else begin
            busy_answers++;
        end
        if (prev != expected_prev) begin
            fail($sformatf("prev %0d, expected %0d", prev, expected_prev));
        end

        // Both halves from one READ, the one that prev and status name
        if (data != expected) begin
            if (!(data inside {32'h0, ID_VALUE, THRESHOLD_VALUE})) begin
                torn++;
                fail($sformatf("status %0d prev %0d data %h mixes two READs, expected %h",
                               status, prev, data, expected));
            end else begin
                fail($sformatf("status %0d prev %0d data %h of another READ, expected %h",
                               status, prev, data, expected));
            end
        end
    endtask

    always @(posedge ring_clk) begin
        if (ring_out_valid) begin
            if (out_count < 3) begin
                out_words[out_count] = ring_out_data;
            end
            out_count++;
            if (out_count == 3) begin
                if (sent.size() == 0) begin
                    fail("answer with no frame sent");
                end else if (sent[0].op == OP_ENUM) begin
                    void'(sent.pop_front());
                    if (out_words[0][11:8] != NODE + 4'd1) begin
                        fail($sformatf("ENUM word 0 %h", out_words[0]));
                    end
                end else begin
                    check_answer(sent.pop_front());
                end
            end
        end else begin
            out_count = 0;
        end
    end

    // ------------------------------------------------------------------------
    // Trials
    // ------------------------------------------------------------------------
    // Each trial reads one register while the node holds the other's data,
    // sends the next frame after `gap` idle cycles, and closes with a WRITE
    // whose answer must show the new data. A trial is exposed when the
    // acknowledge of its READ rises in the two ring periods before the next
    // frame's word 0 is sampled, where the node loads during that answer.
    int  trials  = 0;
    int  exposed = 0;
    int  phase_hits [8];
    real request_offset [$];

    // Time from each request edge to the next core edge
    always @(posedge ring_req) begin
        real rise;
        rise = $realtime;
        @(posedge core_clk);
        request_offset.push_back($realtime - rise);
    end

    task automatic trial(input int delay, input real stretch, input int gap);
        logic [7:0] target;
        real        second_sampled;
        int         acks_before;
        int         requests;

        extra_cycles = delay;
        @(posedge core_clk);
        core_stretch = stretch;
        target       = trials[0] ? REG_ID : REG_THRESHOLD;
        acks_before  = ack_time.size();
        requests     = request_offset.size();

        send_frame(OP_READ, target, 32'h0, gap);
        second_sampled = sent[$].sampled + real'(3 + gap) * RING_PERIOD;
        if (trials[1]) begin
            send_frame(OP_WRITE, REG_THRESHOLD, THRESHOLD_VALUE, 30);
        end else begin
            send_frame(OP_READ, target ^ 8'h04, 32'h0, 30);
        end
        send_frame(OP_WRITE, REG_THRESHOLD, THRESHOLD_VALUE, 30);

        if (ack_time.size() > acks_before) begin
            if (ack_time[acks_before] >= second_sampled - 2.0 * RING_PERIOD
                && ack_time[acks_before] < second_sampled) begin
                exposed++;
            end
        end
        if (request_offset.size() > requests) begin
            phase_hits[int'($floor(request_offset[requests] / CORE_PERIOD * 8.0)) % 8]++;
        end
        trials++;
    endtask

    initial begin
        repeat (4) @(posedge ring_clk);
        rst_early_n = 1'b1;
        @(posedge ring_clk);
        rst_n = 1'b1;
        repeat (4) @(posedge ring_clk);

        send_frame(OP_ENUM, 8'h00, 32'h0, 4);
        send_frame(OP_READ, REG_ID, 32'h0, 30);
        send_frame(OP_WRITE, REG_THRESHOLD, THRESHOLD_VALUE, 30);
        send_frame(OP_READ, REG_ID, 32'h0, 30);
        send_frame(OP_WRITE, REG_THRESHOLD, THRESHOLD_VALUE, 30);

        // One idle cycle, every responder delay and core phase
        for (int delay = 0; delay < DELAYS; delay++) begin
            for (int phase = 0; phase < PHASES; phase++) begin
                trial(delay, CORE_PERIOD * (0.37 + real'(phase) / real'(PHASES)), 1);
            end
        end

        // Longer gaps reach the node while only the acknowledge keeps it busy
        for (int gap = 2; gap <= 10; gap++) begin
            for (int phase = 0; phase < GAP_PHASES; phase++) begin
                trial(0, CORE_PERIOD * (0.37 + real'(phase) / real'(GAP_PHASES)), gap);
            end
        end
        repeat (20) @(posedge ring_clk);

        $display("FIGURE ring_answers %0d", answers);
        $display("FIGURE ring_busy_answers %0d", busy_answers);
        $display("FIGURE ring_exposed_trials %0d", exposed);
        $display("FIGURE ring_torn_answers %0d", torn);
        $display("FIGURE ring_answer_failures %0d", failures);
        $display("core phase at the request, eighths of a period: %0d %0d %0d %0d %0d %0d %0d %0d",
                 phase_hits[0], phase_hits[1], phase_hits[2], phase_hits[3],
                 phase_hits[4], phase_hits[5], phase_hits[6], phase_hits[7]);
        if (exposed < MIN_EXPOSED) begin
            $display("RING ANSWER FAIL: %0d exposed trials, at least %0d needed", exposed, MIN_EXPOSED);
        end else if (failures != 0 || sent.size() != 0) begin
            $display("RING ANSWER FAIL: %0d failures, %0d frames unanswered", failures, sent.size());
        end else begin
            $display("RING ANSWER PASS");
        end
        $finish;
    end

endmodule
