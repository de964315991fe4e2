// ============================================================================
// rld_weighting.sv    Channel weighting and per-user chip sums
// ============================================================================

module rld_weighting #(
    parameter  int CONTEXTS  = 32,
    localparam int CTX_WIDTH = $clog2(CONTEXTS)
) (
    input  logic                      clk,
    input  logic                      rst_n,
    input  logic                      test_mode,
    input  logic [3:0]                user_start,

    // taps from both lanes, index 0 for lane 0
    input  logic [1:0]                in_valid,
    input  logic [1:0][CTX_WIDTH-1:0] in_ctx,
    input  logic [1:0][1:0]           in_type,
    input  logic [1:0][1:0]           in_user,
    input  logic [1:0][10:0]          in_chip,
    input  logic [1:0][1:0]           in_interlace,
    input  logic [1:0]                in_last,
    input  logic [1:0][9:0]           in_y_i,
    input  logic [1:0][9:0]           in_y_q,
    input  logic [1:0][9:0]           in_est_i,
    input  logic [1:0][9:0]           in_est_q,

    // early minus late to time tracking
    output logic                      pair_valid,
    output logic [CTX_WIDTH-1:0]      pair_ctx,
    output logic [10:0]               pair_chip,
    output logic [11:0]               pair_diff,

    // chip result bus
    output logic                      res_valid,
    output logic [1:0]                res_user,
    output logic [10:0]               res_chip,
    output logic [1:0]                res_interlace,
    output logic [17:0]               res_data_i,
    output logic [17:0]               res_data_q,
    output logic [19:0]               res_rri,
    output logic [19:0]               res_drc,
    output logic [25:0]               res_ack
);

    localparam logic [1:0] TAP_ONTIME = 2'd0;
    localparam logic [1:0] TAP_EARLY  = 2'd1;

    // ------------------------------------------------------------------------
    // S5 partial products
    // ------------------------------------------------------------------------
    // The estimate is split as e = 32 * e[9:5] + e[4:0], so that S5 holds
    // only ten by six multiplies. S6 recombines the halves and rounds.
    logic [1:0]                s5_valid;
    logic [1:0]                s5_ontime;
    logic                      s5_early;
    logic [CTX_WIDTH-1:0]      s5_ctx;
    logic [1:0]                s5_user;
    logic [10:0]               s5_chip;
    logic [1:0]                s5_interlace;
    logic                      s5_last;
    logic [1:0][14:0]          s5_real_low;
    logic [1:0][14:0]          s5_real_high;
    logic [1:0][14:0]          s5_imag_low;
    logic [1:0][14:0]          s5_imag_high;

    logic [1:0][14:0]          real_low;
    logic [1:0][14:0]          real_high;
    logic [1:0][14:0]          imag_low;
    logic [1:0][14:0]          imag_high;

    for (genvar lane = 0; lane < 2; lane++) begin : g_product
        logic signed [9:0]  y_i;
        logic signed [9:0]  y_q;
        logic signed [5:0]  est_i_low;
        logic signed [5:0]  est_q_low;
        logic signed [4:0]  est_i_high;
        logic signed [4:0]  est_q_high;
        logic signed [14:0] product_real_low;
        logic signed [14:0] product_real_high;
        logic signed [14:0] product_imag_low;
        logic signed [14:0] product_imag_high;

        assign y_i        = in_y_i[lane];
        assign y_q        = in_y_q[lane];
        assign est_i_low  = {1'b0, in_est_i[lane][4:0]};
        assign est_q_low  = {1'b0, in_est_q[lane][4:0]};
        assign est_i_high = in_est_i[lane][9:5];
        assign est_q_high = in_est_q[lane][9:5];

        // z = y * conj(e)
        assign product_real_low  = y_i * est_i_low  + y_q * est_q_low;
        assign product_real_high = y_i * est_i_high + y_q * est_q_high;
        assign product_imag_low  = y_q * est_i_low  - y_i * est_q_low;
        assign product_imag_high = y_q * est_i_high - y_i * est_q_high;

        assign real_low[lane]  = product_real_low;
        assign real_high[lane] = product_real_high;
        assign imag_low[lane]  = product_imag_low;
        assign imag_high[lane] = product_imag_high;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s5_valid     <= '0;
            s5_ontime    <= '0;
            s5_early     <= '0;
            s5_ctx       <= '0;
            s5_user      <= '0;
            s5_chip      <= '0;
            s5_interlace <= '0;
            s5_last      <= 1'b0;
            s5_real_low  <= '0;
            s5_real_high <= '0;
            s5_imag_low  <= '0;
            s5_imag_high <= '0;
        end else begin
            s5_valid     <= in_valid;
            s5_ontime    <= {in_type[1] == TAP_ONTIME, in_type[0] == TAP_ONTIME};
            s5_early     <= in_type[0] == TAP_EARLY;
            s5_ctx       <= in_ctx[0];
            s5_user      <= in_user[0];
            s5_chip      <= in_chip[0];
            s5_interlace <= in_interlace[0];
            s5_last      <= in_last[0];
            s5_real_low  <= real_low;
            s5_real_high <= real_high;
            s5_imag_low  <= imag_low;
            s5_imag_high <= imag_high;
        end
    end

    // ------------------------------------------------------------------------
    // S6 recombine and round
    // ------------------------------------------------------------------------
    logic [1:0]           s6_valid;
    logic [1:0]           s6_ontime;
    logic                 s6_early;
    logic [CTX_WIDTH-1:0] s6_ctx;
    logic [1:0]           s6_user;
    logic [10:0]          s6_chip;
    logic [1:0]           s6_interlace;
    logic                 s6_last;
    logic [1:0][10:0]     s6_real;
    logic [1:0][10:0]     s6_imag;

    logic [1:0][10:0]     weighted_real;
    logic [1:0][10:0]     weighted_imag;

    for (genvar lane = 0; lane < 2; lane++) begin : g_round
        logic signed [19:0] full_real;
        logic signed [19:0] full_imag;

        assign full_real    = (20'(signed'(s5_real_high[lane])) <<< 5) + 20'(signed'(s5_real_low[lane])) + 20'sd128;
        assign full_imag    = (20'(signed'(s5_imag_high[lane])) <<< 5) + 20'(signed'(s5_imag_low[lane])) + 20'sd128;

        assign weighted_real[lane] = 11'(full_real >>> 8);
        assign weighted_imag[lane] = 11'(full_imag >>> 8);
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s6_valid     <= '0;
            s6_ontime    <= '0;
            s6_early     <= '0;
            s6_ctx       <= '0;
            s6_user      <= '0;
            s6_chip      <= '0;
            s6_interlace <= '0;
            s6_last      <= 1'b0;
            s6_real      <= '0;
            s6_imag      <= '0;
        end else begin
            s6_valid     <= s5_valid;
            s6_ontime    <= s5_ontime;
            s6_early     <= s5_early;
            s6_ctx       <= s5_ctx;
            s6_user      <= s5_user;
            s6_chip      <= s5_chip;
            s6_interlace <= s5_interlace;
            s6_last      <= s5_last;
            s6_real      <= weighted_real;
            s6_imag      <= weighted_imag;
        end
    end

    // ------------------------------------------------------------------------
    // S7 lane sum and early minus late
    // ------------------------------------------------------------------------
    // On-time taps come in pairs of one user and chip, so both lanes add
    // into one sum. A burst always opens with local context 0 on lane 0.
    logic                 s7_valid;
    logic                 s7_first;
    logic [1:0]           s7_user;
    logic [10:0]          s7_chip;
    logic [1:0]           s7_interlace;
    logic                 s7_last;
    logic signed [11:0]   s7_real;
    logic signed [11:0]   s7_imag;

    logic [1:0]           ontime_valid;
    logic signed [11:0]   lane_real [2];
    logic signed [11:0]   lane_imag [2];
    logic                 early_late;
    logic                 burst_first;

    assign ontime_valid = s6_valid & s6_ontime;
    assign early_late   = s6_valid[0] && s6_early;
    assign burst_first  = 32'(s6_ctx) == 32'(s6_user) * (CONTEXTS / 4);

    for (genvar lane = 0; lane < 2; lane++) begin : g_lane_sum
        assign lane_real[lane] = ontime_valid[lane] ? 12'(signed'(s6_real[lane])) : 12'sd0;
        assign lane_imag[lane] = ontime_valid[lane] ? 12'(signed'(s6_imag[lane])) : 12'sd0;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s7_valid      <= 1'b0;
            s7_first      <= 1'b0;
            s7_user       <= '0;
            s7_chip       <= '0;
            s7_interlace  <= '0;
            s7_last       <= 1'b0;
            s7_real       <= '0;
            s7_imag       <= '0;
            pair_valid    <= 1'b0;
            pair_ctx      <= '0;
            pair_chip     <= '0;
            pair_diff     <= '0;
        end else begin
            s7_valid      <= |ontime_valid;
            s7_first      <= burst_first;
            s7_user       <= s6_user;
            s7_chip       <= s6_chip;
            s7_interlace  <= s6_interlace;
            s7_last       <= s6_last;
            s7_real       <= lane_real[0] + lane_real[1];
            s7_imag       <= lane_imag[0] + lane_imag[1];
            pair_valid    <= early_late;
            pair_ctx      <= s6_ctx;
            pair_chip     <= s6_chip;
            pair_diff     <= 12'(signed'(s6_real[0])) - 12'(signed'(s6_real[1]));
        end
    end

    // ------------------------------------------------------------------------
    // S8 chip sum
    // ------------------------------------------------------------------------
    // Every tap of a chip has the same Walsh signs, so the chip is summed
    // first and the signed per-user sums take one add a chip in S9 and S10.
    logic signed [15:0] chip_real;
    logic signed [15:0] chip_imag;
    logic signed [15:0] next_chip_real;
    logic signed [15:0] next_chip_imag;
    logic               s8_done;
    logic [1:0]         s8_user;
    logic [10:0]        s8_chip;
    logic [1:0]         s8_interlace;

    logic               s8_enable;
    logic               s8_clk;

    assign next_chip_real = (s7_first ? 16'sd0 : chip_real) + 16'(s7_real);
    assign next_chip_imag = (s7_first ? 16'sd0 : chip_imag) + 16'(s7_imag);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s8_done <= 1'b0;
        end else begin
            s8_done <= s7_valid && s7_last;
        end
    end

    // Every gate of the unit is open in reset. A simulation that starts in
    // reset sees no falling edge of rst_n, and its clear then needs a clock.
    assign s8_enable = s7_valid | ~rst_n;

    rld_clock_gate u_s8_gate (
        .clk         (clk),
        .enable      (s8_enable),
        .test_enable (test_mode),
        .gated_clk   (s8_clk)
    );

    always_ff @(posedge s8_clk or negedge rst_n) begin
        if (!rst_n) begin
            chip_real    <= '0;
            chip_imag    <= '0;
            s8_user      <= '0;
            s8_chip      <= '0;
            s8_interlace <= '0;
        end else begin
            chip_real    <= next_chip_real;
            chip_imag    <= next_chip_imag;
            s8_user      <= s7_user;
            s8_chip      <= s7_chip;
            s8_interlace <= s7_interlace;
        end
    end

    s8_gate_open: assert property (@(posedge clk) disable iff (!rst_n)
        ((s7_valid ? {next_chip_real, next_chip_imag, s7_user, s7_chip, s7_interlace}
                   : {chip_real, chip_imag, s8_user, s8_chip, s8_interlace})
         == {chip_real, chip_imag, s8_user, s8_chip, s8_interlace}) || s8_enable);

    // ------------------------------------------------------------------------
    // S9 Walsh signs and accumulator select
    // ------------------------------------------------------------------------
    // Walsh signs at chip j: W(2,4) is j[1], W(4,16) is j[2], W(8,16) is
    // j[3] and W(12,16) is j[3] ^ j[2].
    logic signed [17:0] data_i [4];
    logic signed [17:0] data_q [4];
    logic signed [19:0] rri    [4];
    logic signed [19:0] drc    [4];
    logic signed [25:0] ack    [4];

    logic               s9_done;
    logic [1:0]         s9_user;
    logic [10:0]        s9_chip;
    logic [1:0]         s9_interlace;
    logic signed [16:0] s9_term_data_i;
    logic signed [16:0] s9_term_data_q;
    logic signed [16:0] s9_term_rri;
    logic signed [16:0] s9_term_drc;
    logic signed [16:0] s9_term_ack;
    logic signed [17:0] s9_data_i;
    logic signed [17:0] s9_data_q;
    logic signed [19:0] s9_rri;
    logic signed [19:0] s9_drc;
    logic signed [25:0] s9_ack;

    logic signed [16:0] plus_real;
    logic signed [16:0] plus_imag;
    logic signed [16:0] minus_real;
    logic signed [16:0] minus_imag;

    assign plus_real  = 17'(chip_real);
    assign plus_imag  = 17'(chip_imag);
    assign minus_real = -17'(chip_real);
    assign minus_imag = -17'(chip_imag);

    logic               s9_enable;
    logic               s9_clk;
    logic signed [16:0] term_data_i;
    logic signed [16:0] term_data_q;
    logic signed [16:0] term_rri;
    logic signed [16:0] term_drc;
    logic signed [16:0] term_ack;

    assign term_data_i = s8_chip[1] ? minus_real : plus_real;
    assign term_data_q = s8_chip[1] ? minus_imag : plus_imag;
    assign term_rri    = s8_chip[2] ? minus_real : plus_real;
    assign term_drc    = s8_chip[3] ? minus_imag : plus_imag;
    assign term_ack    = (s8_chip[3] ^ s8_chip[2]) ? minus_real : plus_real;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s9_done <= 1'b0;
        end else begin
            s9_done <= s8_done;
        end
    end

    assign s9_enable = s8_done | ~rst_n;

    rld_clock_gate u_s9_gate (
        .clk         (clk),
        .enable      (s9_enable),
        .test_enable (test_mode),
        .gated_clk   (s9_clk)
    );

    always_ff @(posedge s9_clk or negedge rst_n) begin
        if (!rst_n) begin
            s9_user        <= '0;
            s9_chip        <= '0;
            s9_interlace   <= '0;
            s9_term_data_i <= '0;
            s9_term_data_q <= '0;
            s9_term_rri    <= '0;
            s9_term_drc    <= '0;
            s9_term_ack    <= '0;
            s9_data_i      <= '0;
            s9_data_q      <= '0;
            s9_rri         <= '0;
            s9_drc         <= '0;
            s9_ack         <= '0;
        end else begin
            s9_user        <= s8_user;
            s9_chip        <= s8_chip;
            s9_interlace   <= s8_interlace;
            s9_term_data_i <= term_data_i;
            s9_term_data_q <= term_data_q;
            s9_term_rri    <= term_rri;
            s9_term_drc    <= term_drc;
            s9_term_ack    <= term_ack;
            s9_data_i      <= data_i[s8_user];
            s9_data_q      <= data_q[s8_user];
            s9_rri         <= rri[s8_user];
            s9_drc         <= drc[s8_user];
            s9_ack         <= ack[s8_user];
        end
    end

    s9_gate_open: assert property (@(posedge clk) disable iff (!rst_n)
        ((s8_done ? {s8_user, s8_chip, s8_interlace, term_data_i, term_data_q, term_rri, term_drc, term_ack,
                     data_i[s8_user], data_q[s8_user], rri[s8_user], drc[s8_user], ack[s8_user]}
                  : {s9_user, s9_chip, s9_interlace, s9_term_data_i, s9_term_data_q, s9_term_rri,
                     s9_term_drc, s9_term_ack, s9_data_i, s9_data_q, s9_rri, s9_drc, s9_ack})
         == {s9_user, s9_chip, s9_interlace, s9_term_data_i, s9_term_data_q, s9_term_rri,
             s9_term_drc, s9_term_ack, s9_data_i, s9_data_q, s9_rri, s9_drc, s9_ack}) || s9_enable);

    // ------------------------------------------------------------------------
    // S10 per-user sums
    // ------------------------------------------------------------------------
    logic signed [17:0] sum_data_i;
    logic signed [17:0] sum_data_q;
    logic signed [19:0] sum_rri;
    logic signed [19:0] sum_drc;
    logic signed [25:0] sum_ack;
    logic               close_data;
    logic               close_symbol;
    logic               close_half;

    assign sum_data_i   = s9_data_i + 18'(s9_term_data_i);
    assign sum_data_q   = s9_data_q + 18'(s9_term_data_q);
    assign sum_rri      = s9_rri + 20'(s9_term_rri);
    assign sum_drc      = s9_drc + 20'(s9_term_drc);
    assign sum_ack      = s9_ack + 26'(s9_term_ack);
    assign close_data   = s9_chip[1:0] == 2'd3;
    assign close_symbol = s9_chip[3:0] == 4'd15;
    assign close_half   = s9_chip[9:0] == 10'd1023;

    for (genvar u = 0; u < 4; u++) begin : g_accumulator
        logic               update;
        logic               sum_enable;
        logic               gated_clk;
        logic signed [17:0] next_data_i;
        logic signed [17:0] next_data_q;
        logic signed [19:0] next_rri;
        logic signed [19:0] next_drc;
        logic signed [25:0] next_ack;

        assign update      = s9_done && (s9_user == 2'(u));
        assign sum_enable  = user_start[u] | update | ~rst_n;
        assign next_data_i = close_data ? '0 : sum_data_i;
        assign next_data_q = close_data ? '0 : sum_data_q;
        assign next_rri    = close_symbol ? '0 : sum_rri;
        assign next_drc    = close_symbol ? '0 : sum_drc;
        assign next_ack    = close_half ? '0 : sum_ack;

        rld_clock_gate u_sum_gate (
            .clk         (clk),
            .enable      (sum_enable),
            .test_enable (test_mode),
            .gated_clk   (gated_clk)
        );

        always_ff @(posedge gated_clk or negedge rst_n) begin
            if (!rst_n) begin
                data_i[u] <= '0;
                data_q[u] <= '0;
                rri[u]    <= '0;
                drc[u]    <= '0;
                ack[u]    <= '0;
            end else if (user_start[u]) begin
                data_i[u] <= '0;
                data_q[u] <= '0;
                rri[u]    <= '0;
                drc[u]    <= '0;
                ack[u]    <= '0;
            end else begin
                data_i[u] <= next_data_i;
                data_q[u] <= next_data_q;
                rri[u]    <= next_rri;
                drc[u]    <= next_drc;
                ack[u]    <= next_ack;
            end
        end

        sum_gate_open: assert property (@(posedge clk) disable iff (!rst_n)
            ((user_start[u] ? 102'd0
              : update ? {next_data_i, next_data_q, next_rri, next_drc, next_ack}
              : {data_i[u], data_q[u], rri[u], drc[u], ack[u]})
             == {data_i[u], data_q[u], rri[u], drc[u], ack[u]}) || sum_enable);
    end

    // ------------------------------------------------------------------------
    // Chip result
    // ------------------------------------------------------------------------
    logic result_enable;
    logic result_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            res_valid <= 1'b0;
        end else begin
            res_valid <= s9_done;
        end
    end

    assign result_enable = s9_done | ~rst_n;

    rld_clock_gate u_result_gate (
        .clk         (clk),
        .enable      (result_enable),
        .test_enable (test_mode),
        .gated_clk   (result_clk)
    );

    always_ff @(posedge result_clk or negedge rst_n) begin
        if (!rst_n) begin
            res_user      <= '0;
            res_chip      <= '0;
            res_interlace <= '0;
            res_data_i    <= '0;
            res_data_q    <= '0;
            res_rri       <= '0;
            res_drc       <= '0;
            res_ack       <= '0;
        end else begin
            res_user      <= s9_user;
            res_chip      <= s9_chip;
            res_interlace <= s9_interlace;
            res_data_i    <= sum_data_i;
            res_data_q    <= sum_data_q;
            res_rri       <= sum_rri;
            res_drc       <= sum_drc;
            res_ack       <= sum_ack;
        end
    end

    result_gate_open: assert property (@(posedge clk) disable iff (!rst_n)
        ((s9_done ? {s9_user, s9_chip, s9_interlace, sum_data_i, sum_data_q, sum_rri, sum_drc, sum_ack}
                  : {res_user, res_chip, res_interlace, res_data_i, res_data_q, res_rri, res_drc, res_ack})
         == {res_user, res_chip, res_interlace, res_data_i, res_data_q, res_rri, res_drc, res_ack})
        || result_enable);

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------
    // Both lanes carry one user and chip, and a pair one context
    lanes_in_step: assert property (@(posedge clk) disable iff (!rst_n)
        (in_valid == 2'b00)
        || (in_valid == 2'b11 && in_user[0] == in_user[1] && in_chip[0] == in_chip[1]
            && in_interlace[0] == in_interlace[1] && in_last[0] == in_last[1]
            && ((in_type[0] == TAP_ONTIME) || (in_ctx[0] == in_ctx[1]))));

endmodule
