// ============================================================================
// rld_code_gen.sv    Per-user PN and long code generators
// ============================================================================

module rld_code_gen (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_mode,

    // start and step, one bit a user
    input  logic [3:0]       user_start,
    input  logic [3:0]       chip_step,

    // start values
    input  logic [3:0][14:0] pn_i_init,
    input  logic [3:0][14:0] pn_q_init,
    input  logic [3:0][41:0] lc_init,
    input  logic [3:0][10:0] chip_init,
    input  logic [3:0][1:0]  interlace_init,

    // long code masks
    input  logic [3:0][41:0] lc_mask_i,
    input  logic [3:0][41:0] lc_mask_q,

    // code bits {bQ, bI} and chip position
    output logic [3:0][1:0]  code_now,
    output logic [3:0][1:0]  code_prev,
    output logic [3:0][10:0] chip_index,
    output logic [3:0][1:0]  chip_interlace
);

    for (genvar u = 0; u < 4; u++) begin : g_user
        logic [14:0] pn_i;
        logic [14:0] pn_q;
        logic [41:0] long_code;
        logic [10:0] chip;
        logic [1:0]  interlace;
        logic [1:0]  prev_bits;
        logic        pn_i_feedback;
        logic        pn_q_feedback;
        logic        long_feedback;
        logic        long_i;
        logic        long_q;
        logic        state_enable;
        logic        gated_clk;

        // --------------------------------------------------------------------
        // Feedback taps
        // --------------------------------------------------------------------
        // x^15 + x^13 + x^9 + x^8 + x^7 + x^5 + 1 (I) and x^15 + x^12 + x^11
        // + x^10 + x^6 + x^5 + x^4 + x^3 + 1 (Q), with bit k holding the chip
        // of k chips ago. The feedback is inverted when bits 13:0 are zero, so
        // a zero is inserted after the run of 14 zeros and the period is 2^15.
        assign pn_i_feedback = pn_i[1] ^ pn_i[5] ^ pn_i[6] ^ pn_i[7] ^ pn_i[9] ^ pn_i[14]
                             ^ (pn_i[13:0] == 14'd0);
        assign pn_q_feedback = pn_q[2] ^ pn_q[3] ^ pn_q[4] ^ pn_q[8] ^ pn_q[9] ^ pn_q[10]
                             ^ pn_q[11] ^ pn_q[14] ^ (pn_q[13:0] == 14'd0);

        // x^42 + x^35 + x^33 + x^31 + x^27 + x^26 + x^25 + x^22 + x^21 + x^19
        //      + x^18 + x^17 + x^16 + x^10 + x^7 + x^6 + x^5 + x^3 + x^2 + x + 1
        assign long_feedback = long_code[41] ^ long_code[40] ^ long_code[39] ^ long_code[38]
                             ^ long_code[36] ^ long_code[35] ^ long_code[34] ^ long_code[31]
                             ^ long_code[25] ^ long_code[24] ^ long_code[23] ^ long_code[22]
                             ^ long_code[20] ^ long_code[19] ^ long_code[16] ^ long_code[15]
                             ^ long_code[14] ^ long_code[10] ^ long_code[8]  ^ long_code[6];

        // --------------------------------------------------------------------
        // Code bits of the current chip
        // --------------------------------------------------------------------
        assign long_i = ^(long_code & lc_mask_i[u]);
        assign long_q = ^(long_code & lc_mask_q[u]);

        assign code_now[u]       = {pn_q[0] ^ long_q, pn_i[0] ^ long_i};
        assign code_prev[u]      = prev_bits;
        assign chip_index[u]     = chip;
        assign chip_interlace[u] = interlace;

        // --------------------------------------------------------------------
        // State
        // --------------------------------------------------------------------
        // The gate is open in reset. A simulation that starts in reset sees
        // no falling edge of rst_n, and its clear then needs a clock.
        assign state_enable = user_start[u] | chip_step[u] | ~rst_n;

        rld_clock_gate u_state_gate (
            .clk         (clk),
            .enable      (state_enable),
            .test_enable (test_mode),
            .gated_clk   (gated_clk)
        );

        always_ff @(posedge gated_clk or negedge rst_n) begin
            if (!rst_n) begin
                pn_i      <= '0;
                pn_q      <= '0;
                long_code <= '0;
                chip      <= '0;
                interlace <= '0;
                prev_bits <= '0;
            end else if (user_start[u]) begin
                pn_i      <= pn_i_init[u];
                pn_q      <= pn_q_init[u];
                long_code <= lc_init[u];
                chip      <= chip_init[u];
                interlace <= (interlace_init[u] == 2'd3) ? 2'd0 : interlace_init[u];
                prev_bits <= '0;
            end else begin
                pn_i      <= {pn_i[13:0], pn_i_feedback};
                pn_q      <= {pn_q[13:0], pn_q_feedback};
                long_code <= {long_code[40:0], long_feedback};
                chip      <= chip + 11'd1;
                prev_bits <= code_now[u];
                if (chip == 11'd2047) begin
                    interlace <= (interlace == 2'd2) ? 2'd0 : interlace + 2'd1;
                end
            end
        end

        // The state changes only at a start or a chip step
        state_gate_open: assert property (@(posedge clk) disable iff (!rst_n)
            !(user_start[u] || chip_step[u]) || state_enable);
    end

endmodule
