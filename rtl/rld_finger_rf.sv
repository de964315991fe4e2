// ============================================================================
// rld_finger_rf.sv    Finger-state file, four read and two write ports
// ============================================================================

module rld_finger_rf #(
    parameter  int CONTEXTS  = 32,
    localparam int CTX_WIDTH = $clog2(CONTEXTS)
) (
    input  logic                      clk,
    input  logic                      rst_n,
    input  logic                      test_mode,

    // user start clears the user's entries
    input  logic [3:0]                user_start,

    // read port A, full entry, one a lane
    input  logic [1:0][CTX_WIDTH-1:0] rd_a_ctx,
    output logic [1:0][39:0]          rd_a_data,

    // read port B, estimate only, one a lane
    input  logic [1:0][CTX_WIDTH-1:0] rd_b_ctx,
    output logic [1:0][19:0]          rd_b_data,

    // write ports, one a lane
    input  logic [1:0]                wr_en,
    input  logic [1:0][CTX_WIDTH-1:0] wr_ctx,
    input  logic [1:0][39:0]          wr_data
);

    localparam int CONTEXTS_PER_USER = CONTEXTS / 4;

    // ------------------------------------------------------------------------
    // Entries
    // ------------------------------------------------------------------------
    // Entry layout {est_q, est_i, sum_q, sum_i}, ten bits each, sum_i in 9:0.
    logic [39:0] entry [CONTEXTS];

    // Write data gated by each user's clear, shared by the user's entries
    logic [3:0][39:0] user_data0;
    logic [3:0][39:0] user_data1;

    for (genvar u = 0; u < 4; u++) begin : g_user
        assign user_data0[u] = user_start[u] ? '0 : wr_data[0];
        assign user_data1[u] = user_start[u] ? '0 : wr_data[1];
    end

    for (genvar c = 0; c < CONTEXTS; c++) begin : g_entry
        localparam int USER = c / CONTEXTS_PER_USER;

        logic        hit0;
        logic        gated_clk;
        logic        enable;
        logic [39:0] next;
        logic [39:0] value;

        assign hit0   = wr_en[0] && (wr_ctx[0] == CTX_WIDTH'(c));
        assign enable = hit0 || (wr_en[1] && (wr_ctx[1] == CTX_WIDTH'(c))) || user_start[USER];
        assign next   = hit0 ? user_data0[USER] : user_data1[USER];

        rld_clock_gate u_clock_gate (
            .clk         (clk),
            .enable      (enable),
            .test_enable (test_mode),
            .gated_clk   (gated_clk)
        );

        always_ff @(posedge gated_clk or negedge rst_n) begin
            if (!rst_n) begin
                value <= '0;
            end else begin
                value <= next;
            end
        end

        assign entry[c] = value;
    end

    // ------------------------------------------------------------------------
    // Read ports with forwarding
    // ------------------------------------------------------------------------
    // Each read is a decoded AND-OR over the entries rather than a mux tree,
    // so a context address drives 32 decoders and not every mux select.
    // A write in S4 reaches every read of the same cycle, so a context
    // written by one lane is read updated by either lane one cycle later.
    for (genvar lane = 0; lane < 2; lane++) begin : g_read
        logic        fwd_a0;
        logic        fwd_a1;
        logic        fwd_b0;
        logic        fwd_b1;
        logic [39:0] stored_a;
        logic [19:0] stored_b;

        assign fwd_a0 = wr_en[0] && (wr_ctx[0] == rd_a_ctx[lane]);
        assign fwd_a1 = wr_en[1] && (wr_ctx[1] == rd_a_ctx[lane]);
        assign fwd_b0 = wr_en[0] && (wr_ctx[0] == rd_b_ctx[lane]);
        assign fwd_b1 = wr_en[1] && (wr_ctx[1] == rd_b_ctx[lane]);

        always_comb begin
            stored_a = '0;
            stored_b = '0;
            for (int c = 0; c < CONTEXTS; c++) begin
                stored_a = stored_a | ({40{rd_a_ctx[lane] == CTX_WIDTH'(c)}} & entry[c]);
                stored_b = stored_b | ({20{rd_b_ctx[lane] == CTX_WIDTH'(c)}} & entry[c][39:20]);
            end
        end

        always_comb begin
            if (fwd_a0) begin
                rd_a_data[lane] = wr_data[0];
            end else if (fwd_a1) begin
                rd_a_data[lane] = wr_data[1];
            end else begin
                rd_a_data[lane] = stored_a;
            end
        end

        always_comb begin
            if (fwd_b0) begin
                rd_b_data[lane] = wr_data[0][39:20];
            end else if (fwd_b1) begin
                rd_b_data[lane] = wr_data[1][39:20];
            end else begin
                rd_b_data[lane] = stored_b;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------
    single_writer: assert property (@(posedge clk) disable iff (!rst_n)
        !(wr_en[0] && wr_en[1] && (wr_ctx[0] == wr_ctx[1])));

endmodule
