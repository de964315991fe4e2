// ============================================================================
// rld_mac_port.sv    MAC result queues and H-ARQ command input
// ============================================================================

module rld_mac_port (
    input  logic        clk,
    input  logic        rst_early_n,
    input  logic        rst_n,
    input  logic        test_mode,

    // North edge
    output logic [31:0] mac_res_data,
    output logic        mac_res_valid,
    input  logic        mac_res_ready,
    input  logic [31:0] mac_cmd_data,
    input  logic        mac_cmd_valid,
    output logic        mac_cmd_ready,

    // Result sources
    input  logic        ack_push,
    input  logic [31:0] ack_word,
    input  logic        res_push,
    input  logic [31:0] res_word,
    input  logic        evt_push,
    input  logic [31:0] evt_word,

    // H-ARQ commands
    output logic        arm_valid,
    output logic [1:0]  arm_user,
    output logic [1:0]  arm_interlace,
    output logic [1:0]  arm_length,
    output logic        arm_first,
    output logic        stream_valid,
    output logic [1:0]  stream_user,
    output logic [1:0]  stream_interlace,
    output logic        stream_format,
    input  logic        stream_take,

    // Status pulses
    output logic        ack_overflow,
    output logic        res_overflow,
    output logic        evt_overflow,
    output logic        cmd_rejected
);

    localparam int QUEUES = 3;
    localparam int ACK_Q  = 0;
    localparam int RES_Q  = 1;
    localparam int EVT_Q  = 2;

    localparam logic [3:0] OP_ARM    = 4'd1;
    localparam logic [3:0] OP_STREAM = 4'd2;

    logic [QUEUES-1:0]       queue_push;
    logic [QUEUES-1:0][31:0] queue_word;
    logic [QUEUES-1:0]       queue_pop;
    logic [QUEUES-1:0]       queue_full;
    logic [QUEUES-1:0]       queue_empty;
    logic [QUEUES-1:0][31:0] queue_head;

    assign queue_push = {evt_push, res_push, ack_push};
    assign queue_word = {evt_word, res_word, ack_word};

    // ------------------------------------------------------------------------
    // Result queues
    // ------------------------------------------------------------------------

    for (genvar q = 0; q < QUEUES; q++) begin : g_queue
        localparam int DEPTH = (q == EVT_Q) ? 4 : 8;
        localparam int PTR   = $clog2(DEPTH);

        logic [DEPTH-1:0][31:0] entry;
        logic [PTR-1:0]         write_ptr;
        logic [PTR-1:0]         read_ptr;
        logic [PTR:0]           count;
        logic                   write;

        assign queue_full[q]  = (count == (PTR+1)'(DEPTH));
        assign queue_empty[q] = (count == '0);
        assign queue_head[q]  = entry[read_ptr];
        assign write          = queue_push[q] & ~queue_full[q];

        // One clock gate for each entry. Every gate of the unit is open in
        // reset: a simulation that starts in reset sees no falling edge of
        // rst_n, and its clear then needs a clock.
        for (genvar k = 0; k < DEPTH; k++) begin : g_entry
            logic entry_enable;
            logic gated_clk;

            assign entry_enable = (write & (write_ptr == PTR'(k))) | ~rst_n;

            rld_clock_gate u_entry_gate (
                .clk         (clk),
                .enable      (entry_enable),
                .test_enable (test_mode),
                .gated_clk   (gated_clk)
            );

            always_ff @(posedge gated_clk or negedge rst_n) begin
                if (!rst_n) begin
                    entry[k] <= '0;
                end else begin
                    entry[k] <= queue_word[q];
                end
            end

            entry_gate_open: assert property (@(posedge clk) disable iff (!rst_n)
                (((write & (write_ptr == PTR'(k))) ? queue_word[q] : entry[k]) == entry[k]) || entry_enable);
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                write_ptr <= '0;
                read_ptr  <= '0;
                count     <= '0;
            end else begin
                if (write) begin
                    write_ptr <= write_ptr + 1'b1;
                end
                if (queue_pop[q]) begin
                    read_ptr <= read_ptr + 1'b1;
                end
                count <= count + (PTR+1)'(write) - (PTR+1)'(queue_pop[q]);
            end
        end
    end

    // A push into a full queue is dropped even when the queue pops in the
    // same cycle.
    assign ack_overflow = queue_push[ACK_Q] & queue_full[ACK_Q];
    assign res_overflow = queue_push[RES_Q] & queue_full[RES_Q];
    assign evt_overflow = queue_push[EVT_Q] & queue_full[EVT_Q];

    // ------------------------------------------------------------------------
    // Output register, ACK first
    // ------------------------------------------------------------------------

    logic        out_free;
    logic        out_load;
    logic [31:0] out_word;

    assign out_free = ~mac_res_valid | mac_res_ready;

    always_comb begin
        queue_pop = '0;
        out_word  = queue_head[EVT_Q];
        if (!queue_empty[ACK_Q]) begin
            queue_pop[ACK_Q] = out_free;
            out_word         = queue_head[ACK_Q];
        end else if (!queue_empty[RES_Q]) begin
            queue_pop[RES_Q] = out_free;
            out_word         = queue_head[RES_Q];
        end else if (!queue_empty[EVT_Q]) begin
            queue_pop[EVT_Q] = out_free;
        end
    end

    assign out_load = |queue_pop;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mac_res_data <= '0;
        end else if (out_load) begin
            mac_res_data <= out_word;
        end
    end

    // Port flop, cleared through D one cycle ahead of the core reset
    always_ff @(posedge clk) begin
        mac_res_valid <= rst_early_n & (out_load | ~out_free);
    end

    // ------------------------------------------------------------------------
    // Command register
    // ------------------------------------------------------------------------

    logic        cmd_valid;
    logic [7:0]  cmd_head;
    logic [2:0]  cmd_argument;
    logic [3:0]  cmd_opcode;
    logic        unused_reserved;
    logic        ready_enable;
    logic        cmd_legal;
    logic        cmd_is_stream;
    logic        cmd_consume;
    logic        cmd_accept;
    logic        cmd_next_valid;
    logic        cmd_next_stream;
    logic        stream_push;
    logic        stream_full;
    logic        stream_next_full;

    assign cmd_opcode    = cmd_head[7:4];
    assign cmd_legal     = ((cmd_opcode == OP_ARM) | (cmd_opcode == OP_STREAM)) & (cmd_head[1:0] != 2'd3);
    assign cmd_is_stream = cmd_legal & (cmd_opcode == OP_STREAM);
    assign stream_push   = cmd_valid & cmd_is_stream & ~stream_full;
    assign cmd_consume   = cmd_valid & (~cmd_is_stream | ~stream_full);
    assign cmd_accept    = mac_cmd_valid & mac_cmd_ready;

    assign cmd_rejected  = cmd_valid & ~cmd_legal;
    assign arm_valid     = cmd_valid & cmd_legal & (cmd_opcode == OP_ARM);
    assign arm_user      = cmd_head[3:2];
    assign arm_interlace = cmd_head[1:0];
    assign arm_length    = cmd_argument[2:1];
    assign arm_first     = cmd_argument[0];

    // Reserved command bits
    assign unused_reserved = ^mac_cmd_data[23:3];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cmd_valid    <= 1'b0;
            cmd_head     <= '0;
            cmd_argument <= '0;
        end else begin
            if (cmd_accept) begin
                cmd_head     <= mac_cmd_data[31:24];
                cmd_argument <= mac_cmd_data[2:0];
            end
            cmd_valid <= cmd_next_valid;
        end
    end

    assign cmd_next_valid  = cmd_accept | (cmd_valid & ~cmd_consume);
    assign cmd_next_stream = cmd_accept ? ((mac_cmd_data[31:28] == OP_STREAM) & (mac_cmd_data[25:24] != 2'd3)) : cmd_is_stream;

    // ------------------------------------------------------------------------
    // Stream command queue
    // ------------------------------------------------------------------------

    logic [1:0][4:0] stream_entry;
    logic [1:0]      stream_count;
    logic [1:0]      stream_next_count;
    logic            stream_pop;

    assign stream_pop        = stream_take & stream_valid;
    assign stream_full       = (stream_count == 2'd2);
    assign stream_next_count = stream_count + 2'(stream_push) - 2'(stream_pop);
    assign stream_next_full  = (stream_next_count == 2'd2);

    assign stream_valid     = (stream_count != 2'd0);
    assign stream_user      = stream_entry[0][4:3];
    assign stream_interlace = stream_entry[0][2:1];
    assign stream_format    = stream_entry[0][0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stream_entry <= '0;
            stream_count <= '0;
        end else begin
            if (stream_pop) begin
                stream_entry[0] <= stream_entry[1];
            end
            if (stream_push) begin
                stream_entry[stream_next_count - 2'd1] <= {cmd_head[3:0], cmd_argument[0]};
            end
            stream_count <= stream_next_count;
        end
    end

    // Port flops. The extra stage holds ready low until the first cycle in
    // which the rest of the core has left reset.
    always_ff @(posedge clk) begin
        ready_enable  <= rst_early_n;
        mac_cmd_ready <= rst_early_n & ready_enable & ~(cmd_next_valid & cmd_next_stream & stream_next_full);
    end

endmodule
