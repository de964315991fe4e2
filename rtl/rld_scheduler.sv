// ============================================================================
// rld_scheduler.sv    Tap readiness and issue to both lanes
// ============================================================================

module rld_scheduler #(
    parameter  int CONTEXTS  = 32,
    localparam int CTX_WIDTH = $clog2(CONTEXTS)
) (
    input  logic                             clk,
    input  logic                             rst_n,
    input  logic                             test_mode,

    // sample writes, positions use the low 16 bits
    input  logic                             sample_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0]                      sample_index,
    /* verilator lint_on UNUSEDSIGNAL */

    // user control
    input  logic [3:0]                       user_load,
    input  logic [3:0]                       user_stop,
    input  logic [CONTEXTS-1:0][7:0]         ctx_offset,
    input  logic [CONTEXTS-1:0]              ctx_enable,
    output logic [3:0]                       user_start,

    // status
    output logic [3:0]                       user_active,
    output logic [3:0]                       spread_fault,
    output logic [1:0]                       tap_increment,
    output logic [CONTEXTS-1:0][15:0]        ctx_pos,

    // code generators
    output logic [3:0]                       chip_step,
    input  logic [3:0][1:0]                  code_now,
    input  logic [3:0][1:0]                  code_prev,
    input  logic [3:0][10:0]                 chip_index,
    input  logic [3:0][1:0]                  chip_interlace,

    // slips from time tracking
    input  logic                             slip_valid,
    input  logic [CTX_WIDTH-1:0]             slip_ctx,
    input  logic [1:0]                       slip_value,

    // taps, index 0 for lane 0
    output logic [1:0]                       tap_valid,
    output logic [1:0][CTX_WIDTH-1:0]        tap_ctx,
    output logic [1:0][1:0]                  tap_type,
    output logic [1:0][1:0]                  tap_user,
    output logic [1:0][10:0]                 tap_chip,
    output logic [1:0][1:0]                  tap_interlace,
    output logic [1:0]                       tap_antenna,
    output logic [1:0][1:0]                  tap_code,
    output logic [1:0]                       tap_zero,
    output logic [1:0]                       tap_enable,
    output logic [1:0]                       tap_last,
    output logic [1:0][7:0]                  tap_addr
);

    localparam int CONTEXTS_PER_USER = CONTEXTS / 4;
    localparam int FINGERS           = CONTEXTS_PER_USER / 2;
    localparam int LOCAL_WIDTH       = $clog2(CONTEXTS_PER_USER + 2);

    // A slip reaches slip_valid ten cycles after its pair leaves the tap
    // registers (lane S1 to S4, weighting S5 to S7, tracking two stages).
    // The position pass reads it one cycle after it is stored.
    localparam int SLIP_LATENCY = 10;
    localparam int DRAIN_CYCLES = SLIP_LATENCY + 1;
    localparam int SPREAD_LIMIT = 240;

    localparam logic [1:0] TAP_ONTIME = 2'd0;
    localparam logic [1:0] TAP_EARLY  = 2'd1;
    localparam logic [1:0] TAP_LATE   = 2'd2;

    typedef enum logic [2:0] {
        IDLE,
        PASS,
        WAIT,
        STEP,
        READY,
        BURST,
        PAIRS,
        DRAIN
    } user_state_t;

    // ------------------------------------------------------------------------
    // Last written sample
    // ------------------------------------------------------------------------
    logic [15:0] latest;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            latest <= '0;
        end else if (sample_valid) begin
            latest <= sample_index[15:0];
        end
    end

    // ------------------------------------------------------------------------
    // Context positions and slips
    // ------------------------------------------------------------------------
    logic [CONTEXTS-1:0][15:0] position;
    logic [CONTEXTS-1:0][1:0]  slip_pending;
    logic [CONTEXTS-1:0][1:0]  slip_last;

    // Pass write port, one a user
    logic [3:0]                   pass_write;
    logic [3:0]                   pass_load;
    logic [3:0][LOCAL_WIDTH-1:0]  pass_local;
    logic [3:0][15:0]             pass_value;

    for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
        localparam int USER  = c / CONTEXTS_PER_USER;
        localparam int LOCAL = c % CONTEXTS_PER_USER;

        logic written;
        logic slipped;
        logic context_enable;
        logic gated_clk;

        // Every gate of the unit is open in reset. A simulation that starts in
        // reset sees no falling edge of rst_n, and its clear then needs a clock.
        assign written        = pass_write[USER] && (pass_local[USER] == LOCAL_WIDTH'(LOCAL));
        assign slipped        = slip_valid && (slip_ctx == CTX_WIDTH'(c));
        assign context_enable = written | slipped | ~rst_n;

        rld_clock_gate u_context_gate (
            .clk         (clk),
            .enable      (context_enable),
            .test_enable (test_mode),
            .gated_clk   (gated_clk)
        );

        always_ff @(posedge gated_clk or negedge rst_n) begin
            if (!rst_n) begin
                position[c]     <= '0;
                slip_pending[c] <= '0;
                slip_last[c]    <= '0;
            end else if (written) begin
                position[c]     <= pass_value[USER];
                slip_pending[c] <= '0;
                slip_last[c]    <= pass_load[USER] ? 2'd0 : slip_pending[c];
            end else begin
                slip_pending[c] <= slip_value;
            end
        end

        context_gate_open: assert property (@(posedge clk) disable iff (!rst_n)
            ((written ? {pass_value[USER], 2'd0, (pass_load[USER] ? 2'd0 : slip_pending[c])}
                      : {position[c], (slipped ? slip_value : slip_pending[c]), slip_last[c]})
             == {position[c], slip_pending[c], slip_last[c]}) || context_enable);
    end

    assign ctx_pos = position;

    // ------------------------------------------------------------------------
    // Per-user sequencing
    // ------------------------------------------------------------------------
    user_state_t [3:0]                  state;
    logic [3:0]                         grant_ontime;
    logic [3:0]                         grant_pair;
    logic [3:0]                         group_zero;

    // Tap candidates of each user, chosen by the arbiter
    logic [3:0][1:0][CTX_WIDTH-1:0]     cand_ctx;
    logic [3:0][1:0][7:0]               cand_ontime_addr;
    logic [3:0][1:0][7:0]               cand_pair_addr;
    logic [3:0][1:0]                    cand_ontime_enable;
    logic [3:0]                         cand_pair_enable;
    logic [3:0][1:0]                    cand_ontime_antenna;
    logic [3:0]                         cand_pair_antenna;
    logic [3:0][CTX_WIDTH-1:0]          cand_pair_ctx;
    logic [3:0]                         cand_last;

    for (genvar u = 0; u < 4; u++) begin : g_user
        localparam int BASE = u * CONTEXTS_PER_USER;

        user_state_t            user_state;
        logic                   active;
        logic                   load_pending;
        logic [15:0]            load_sample;
        logic                   first;
        logic                   zero;
        logic                   spread_bad;
        logic [15:0]            pos_max;
        logic [LOCAL_WIDTH-1:0] index;
        logic [3:0]             drain_count;
        logic                   load_pass;
        logic [LOCAL_WIDTH-1:0] pass_step;
        logic [15:0]            pass_new;
        logic [15:0]            pass_ref;
        logic signed [15:0]     max_delta;
        logic signed [15:0]     min_delta;
        logic                   start_pulse;
        logic                   fault_pulse;

        assign state[u]        = user_state;
        assign user_active[u]  = active;
        assign group_zero[u]   = zero;
        assign chip_step[u]    = user_state == STEP;
        assign user_start[u]   = start_pulse;
        assign spread_fault[u] = fault_pulse;

        // --------------------------------------------------------------------
        // Position pass
        // --------------------------------------------------------------------
        // One context a cycle: the new position is written in the first
        // stage, its distance to context 0 is compared in the second, and
        // the latest position and the spread are formed in the last step.
        logic [15:0]        pass_current;
        logic [7:0]         pass_offset;
        logic [1:0]         pass_slip;
        logic [1:0]         pass_increment;
        logic [15:0]        pass_addend_a;
        logic [15:0]        pass_addend_b;
        logic signed [15:0] pass_delta;
        logic               pass_stage1;
        logic               pass_stage2;
        logic               pass_final;

        assign pass_stage1 = (user_state == PASS) && (pass_step < LOCAL_WIDTH'(CONTEXTS_PER_USER));
        assign pass_stage2 = (user_state == PASS) && (pass_step != '0)
                          && (pass_step <= LOCAL_WIDTH'(CONTEXTS_PER_USER));
        assign pass_final  = (user_state == PASS) && (pass_step == LOCAL_WIDTH'(CONTEXTS_PER_USER + 1));

        always_comb begin
            pass_current = '0;
            pass_offset  = '0;
            pass_slip    = '0;
            for (int l = 0; l < CONTEXTS_PER_USER; l++) begin
                if (pass_step == LOCAL_WIDTH'(l)) begin
                    pass_current = position[BASE + l];
                    pass_offset  = ctx_offset[BASE + l];
                    pass_slip    = slip_pending[BASE + l];
                end
            end
        end

        // Advance by 2 + slip, or load the start sample plus the offset
        assign pass_addend_a  = load_pass ? load_sample : pass_current;
        assign pass_increment = 2'd2 + pass_slip;
        assign pass_addend_b  = load_pass ? {8'd0, pass_offset} : {14'd0, pass_increment};
        assign pass_write[u]  = pass_stage1;
        assign pass_load[u]   = load_pass;
        assign pass_local[u]  = pass_step;
        assign pass_value[u]  = pass_addend_a + pass_addend_b;
        assign pass_delta     = pass_new - pass_ref;

        // --------------------------------------------------------------------
        // Readiness
        // --------------------------------------------------------------------
        // A pending start at sample S lets only groups whose samples precede
        // S go first, so the cut-off is S - 1 until the start is taken.
        logic [15:0]        cutoff;
        logic signed [15:0] margin;
        logic               ready;

        assign cutoff = load_pending ? load_sample - 16'd1 : latest;
        assign margin = cutoff - pos_max;
        assign ready  = margin >= 0;

        // --------------------------------------------------------------------
        // State machine
        // --------------------------------------------------------------------
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                user_state   <= IDLE;
                active       <= 1'b0;
                load_pending <= 1'b0;
                load_sample  <= '0;
                first        <= 1'b0;
                zero         <= 1'b0;
                index        <= '0;
                drain_count  <= '0;
                load_pass    <= 1'b0;
                pass_step    <= '0;
                start_pulse  <= 1'b0;
                fault_pulse  <= 1'b0;
            end else begin
                start_pulse <= 1'b0;
                fault_pulse <= 1'b0;

                case (user_state)
                    IDLE: begin
                        if (load_pending) begin
                            user_state   <= PASS;
                            load_pass    <= 1'b1;
                            pass_step    <= '0;
                            start_pulse  <= 1'b1;
                            active       <= 1'b1;
                            first        <= 1'b1;
                            load_pending <= 1'b0;
                        end
                    end

                    PASS: begin
                        pass_step <= pass_step + LOCAL_WIDTH'(1);
                        if (pass_final) begin
                            user_state <= WAIT;
                        end
                    end

                    WAIT: begin
                        if (ready) begin
                            user_state  <= user_state_t'(first ? READY : STEP);
                            zero        <= spread_bad;
                            fault_pulse <= spread_bad;
                        end else if (load_pending) begin
                            user_state   <= PASS;
                            load_pass    <= 1'b1;
                            pass_step    <= '0;
                            start_pulse  <= 1'b1;
                            first        <= 1'b1;
                            load_pending <= 1'b0;
                        end
                    end

                    STEP: begin
                        user_state <= READY;
                    end

                    READY: begin
                        if (grant_ontime[u]) begin
                            user_state <= BURST;
                            index      <= LOCAL_WIDTH'(1);
                        end
                    end

                    BURST: begin
                        index <= index + LOCAL_WIDTH'(1);
                        if (index == LOCAL_WIDTH'(CONTEXTS_PER_USER / 2 - 1)) begin
                            index <= '0;
                            if (first) begin
                                user_state  <= DRAIN;
                                drain_count <= 4'(DRAIN_CYCLES - 1);
                            end else begin
                                user_state <= PAIRS;
                            end
                        end
                    end

                    PAIRS: begin
                        if (grant_pair[u]) begin
                            index <= index + LOCAL_WIDTH'(1);
                            if (index == LOCAL_WIDTH'(CONTEXTS_PER_USER - 1)) begin
                                index       <= '0;
                                user_state  <= DRAIN;
                                drain_count <= 4'(DRAIN_CYCLES - 1);
                            end
                        end
                    end

                    DRAIN: begin
                        drain_count <= drain_count - 4'd1;
                        if (drain_count == '0) begin
                            pass_step <= '0;
                            if (active) begin
                                user_state <= PASS;
                                load_pass  <= 1'b0;
                                first      <= 1'b0;
                            end else if (load_pending) begin
                                user_state   <= PASS;
                                load_pass    <= 1'b1;
                                start_pulse  <= 1'b1;
                                active       <= 1'b1;
                                first        <= 1'b1;
                                load_pending <= 1'b0;
                            end else begin
                                user_state <= IDLE;
                            end
                        end
                    end

                    default: begin
                        user_state <= IDLE;
                    end
                endcase

                // Stop ends issue at once; taps already issued drain. A stop
                // in the last drain cycle must also override that cycle's
                // move to the next pass.
                if (user_stop[u]) begin
                    active       <= 1'b0;
                    load_pending <= 1'b0;
                    index        <= '0;
                    if ((user_state == BURST) || (user_state == PAIRS)) begin
                        user_state  <= DRAIN;
                        drain_count <= 4'(DRAIN_CYCLES - 1);
                    end else if ((user_state != DRAIN) || (drain_count == '0)) begin
                        user_state <= IDLE;
                    end
                end

                // A start is taken with the sample that carries it
                if (user_load[u]) begin
                    load_pending <= 1'b1;
                    load_sample  <= sample_index[15:0];
                end
            end
        end

        // --------------------------------------------------------------------
        // Gated registers
        // --------------------------------------------------------------------
        logic pass_new_enable;
        logic compare_enable;
        logic final_enable;
        logic pass_new_clk;
        logic compare_clk;
        logic final_clk;

        assign pass_new_enable = pass_stage1 | ~rst_n;
        assign compare_enable  = pass_stage2 | ~rst_n;
        assign final_enable    = pass_final | ~rst_n;

        // Pass pipeline, first stage
        rld_clock_gate u_pass_new_gate (
            .clk         (clk),
            .enable      (pass_new_enable),
            .test_enable (test_mode),
            .gated_clk   (pass_new_clk)
        );

        always_ff @(posedge pass_new_clk or negedge rst_n) begin
            if (!rst_n) begin
                pass_new <= '0;
            end else begin
                pass_new <= pass_value[u];
            end
        end

        pass_new_gate_open: assert property (@(posedge clk) disable iff (!rst_n)
            ((pass_stage1 ? pass_value[u] : pass_new) == pass_new) || pass_new_enable);

        // Distance to context 0
        rld_clock_gate u_compare_gate (
            .clk         (clk),
            .enable      (compare_enable),
            .test_enable (test_mode),
            .gated_clk   (compare_clk)
        );

        always_ff @(posedge compare_clk or negedge rst_n) begin
            if (!rst_n) begin
                pass_ref  <= '0;
                max_delta <= '0;
                min_delta <= '0;
            end else if (pass_step == LOCAL_WIDTH'(1)) begin
                pass_ref  <= pass_new;
                max_delta <= '0;
                min_delta <= '0;
            end else begin
                if (pass_delta > max_delta) begin
                    max_delta <= pass_delta;
                end
                if (pass_delta < min_delta) begin
                    min_delta <= pass_delta;
                end
            end
        end

        compare_gate_open: assert property (@(posedge clk) disable iff (!rst_n)
            ((!pass_stage2 ? {pass_ref, max_delta, min_delta}
              : (pass_step == LOCAL_WIDTH'(1)) ? {pass_new, 32'd0}
              : {pass_ref, ((pass_delta > max_delta) ? pass_delta : max_delta),
                           ((pass_delta < min_delta) ? pass_delta : min_delta)})
             == {pass_ref, max_delta, min_delta}) || compare_enable);

        // Latest position and spread
        rld_clock_gate u_final_gate (
            .clk         (clk),
            .enable      (final_enable),
            .test_enable (test_mode),
            .gated_clk   (final_clk)
        );

        always_ff @(posedge final_clk or negedge rst_n) begin
            if (!rst_n) begin
                pos_max    <= '0;
                spread_bad <= 1'b0;
            end else begin
                pos_max    <= pass_ref + max_delta;
                spread_bad <= (17'(max_delta) - 17'(min_delta)) > 17'(SPREAD_LIMIT);
            end
        end

        final_gate_open: assert property (@(posedge clk) disable iff (!rst_n)
            ((pass_final ? {pass_ref + max_delta, (17'(max_delta) - 17'(min_delta)) > 17'(SPREAD_LIMIT)}
                         : {pos_max, spread_bad})
             == {pos_max, spread_bad}) || final_enable);

        // --------------------------------------------------------------------
        // Tap candidates
        // --------------------------------------------------------------------
        logic [LOCAL_WIDTH-1:0] issue_local;
        logic [7:0]             pair_position;
        logic [1:0]             pair_slip;

        assign issue_local = (user_state == BURST) || (user_state == PAIRS) ? index : '0;

        always_comb begin
            cand_ctx[u]            = '0;
            cand_ontime_addr[u]    = '0;
            cand_ontime_enable[u]  = '0;
            cand_ontime_antenna[u] = '0;
            cand_pair_ctx[u]       = '0;
            pair_position          = '0;
            pair_slip              = '0;
            cand_pair_enable[u]    = 1'b0;
            cand_pair_antenna[u]   = 1'b0;
            for (int l = 0; l < CONTEXTS_PER_USER / 2; l++) begin
                if (issue_local == LOCAL_WIDTH'(l)) begin
                    cand_ctx[u][0]            = CTX_WIDTH'(BASE + 2 * l);
                    cand_ctx[u][1]            = CTX_WIDTH'(BASE + 2 * l + 1);
                    cand_ontime_addr[u][0]    = 8'(position[BASE + 2 * l]);
                    cand_ontime_addr[u][1]    = 8'(position[BASE + 2 * l + 1]);
                    cand_ontime_enable[u][0]  = ctx_enable[BASE + 2 * l];
                    cand_ontime_enable[u][1]  = ctx_enable[BASE + 2 * l + 1];
                    cand_ontime_antenna[u][0] = (2 * l) >= FINGERS;
                    cand_ontime_antenna[u][1] = (2 * l + 1) >= FINGERS;
                end
            end
            for (int l = 0; l < CONTEXTS_PER_USER; l++) begin
                if (issue_local == LOCAL_WIDTH'(l)) begin
                    cand_pair_ctx[u]     = CTX_WIDTH'(BASE + l);
                    pair_position        = 8'(position[BASE + l]);
                    pair_slip            = slip_last[BASE + l];
                    cand_pair_enable[u]  = ctx_enable[BASE + l];
                    cand_pair_antenna[u] = l >= FINGERS;
                end
            end
        end

        // Early and late samples of the previous chip, pos(k-1) -/+ 1
        assign cand_pair_addr[u][0] = pair_position - 8'd3 - 8'(signed'(pair_slip));
        assign cand_pair_addr[u][1] = pair_position - 8'd1 - 8'(signed'(pair_slip));

        assign cand_last[u] = issue_local == LOCAL_WIDTH'(CONTEXTS_PER_USER / 2 - 1);
    end

    // ------------------------------------------------------------------------
    // Arbitration
    // ------------------------------------------------------------------------
    // A started burst runs to its end, then bursts go lowest user first,
    // and pairs fill the remaining cycles lowest user first.
    logic [3:0] in_burst;
    logic [3:0] in_ready;
    logic [3:0] in_pairs;

    for (genvar u = 0; u < 4; u++) begin : g_request
        assign in_burst[u] = state[u] == BURST;
        assign in_ready[u] = state[u] == READY;
        assign in_pairs[u] = state[u] == PAIRS;
    end

    always_comb begin
        grant_ontime = '0;
        grant_pair   = '0;
        if (|in_burst) begin
            grant_ontime = in_burst;
        end else if (|in_ready) begin
            grant_ontime = in_ready & ~(in_ready - 4'd1);
        end else begin
            grant_pair = in_pairs & ~(in_pairs - 4'd1);
        end
    end

    // ------------------------------------------------------------------------
    // Tap registers
    // ------------------------------------------------------------------------
    logic [1:0]                  next_valid;
    logic [1:0][CTX_WIDTH-1:0]   next_ctx;
    logic [1:0][1:0]             next_type;
    logic [1:0]                  next_user;
    logic [1:0][10:0]            next_chip;
    logic [1:0]                  next_interlace;
    logic [1:0]                  next_antenna;
    logic [1:0][1:0]             next_code;
    logic                        next_zero;
    logic [1:0]                  next_enable;
    logic                        next_last;
    logic [1:0][7:0]             next_addr;

    always_comb begin
        next_valid     = '0;
        next_ctx       = '0;
        next_type      = '0;
        next_user      = '0;
        next_chip      = '0;
        next_interlace = '0;
        next_antenna   = '0;
        next_code      = '0;
        next_zero      = 1'b0;
        next_enable    = '0;
        next_last      = 1'b0;
        next_addr      = '0;
        for (int u = 0; u < 4; u++) begin
            if (grant_ontime[u]) begin
                next_valid     = 2'b11;
                next_ctx       = cand_ctx[u];
                next_type      = {TAP_ONTIME, TAP_ONTIME};
                next_user      = 2'(u);
                next_chip      = {chip_index[u], chip_index[u]};
                next_interlace = chip_interlace[u];
                next_antenna   = cand_ontime_antenna[u];
                next_code      = {code_now[u], code_now[u]};
                next_zero      = group_zero[u];
                next_enable    = cand_ontime_enable[u];
                next_last      = cand_last[u];
                next_addr      = cand_ontime_addr[u];
            end
            if (grant_pair[u]) begin
                next_valid     = 2'b11;
                next_ctx       = {cand_pair_ctx[u], cand_pair_ctx[u]};
                next_type      = {TAP_LATE, TAP_EARLY};
                next_user      = 2'(u);
                next_chip      = {chip_index[u] - 11'd1, chip_index[u] - 11'd1};
                next_interlace = chip_interlace[u];
                next_antenna   = {cand_pair_antenna[u], cand_pair_antenna[u]};
                next_code      = {code_prev[u], code_prev[u]};
                next_zero      = group_zero[u];
                next_enable    = {cand_pair_enable[u], cand_pair_enable[u]};
                next_last      = 1'b0;
                next_addr      = cand_pair_addr[u];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tap_valid     <= '0;
            tap_ctx       <= '0;
            tap_type      <= '0;
            tap_user      <= '0;
            tap_chip      <= '0;
            tap_interlace <= '0;
            tap_antenna   <= '0;
            tap_code      <= '0;
            tap_zero      <= '0;
            tap_enable    <= '0;
            tap_last      <= '0;
            tap_addr      <= '0;
            tap_increment <= '0;
        end else begin
            tap_valid     <= next_valid;
            tap_ctx       <= next_ctx;
            tap_type      <= next_type;
            tap_user      <= {next_user, next_user};
            tap_chip      <= next_chip;
            tap_interlace <= {next_interlace, next_interlace};
            tap_antenna   <= next_antenna;
            tap_code      <= next_code;
            tap_zero      <= {next_zero, next_zero};
            tap_enable    <= next_enable;
            tap_last      <= {next_last, next_last};
            tap_addr      <= next_addr;
            tap_increment <= 2'(next_valid[0] && next_enable[0]) + 2'(next_valid[1] && next_enable[1]);
        end
    end

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------
    logic [1:0] slip_user;

    always_comb begin
        slip_user = 2'd0;
        for (int u = 1; u < 4; u++) begin
            if (32'(slip_ctx) >= u * CONTEXTS_PER_USER) begin
                slip_user = 2'(u);
            end
        end
    end

    ontime_single_lane: assert property (@(posedge clk) disable iff (!rst_n)
        !(tap_valid == 2'b11 && tap_type[0] == TAP_ONTIME && tap_type[1] == TAP_ONTIME
          && tap_ctx[0] == tap_ctx[1]));

    // Covers window writes too: issue never looks at the write port.
    no_idle_lane: assert property (@(posedge clk) disable iff (!rst_n)
        !$past(|(in_burst | in_ready | in_pairs)) || (tap_valid == 2'b11));

    slip_while_draining: assert property (@(posedge clk) disable iff (!rst_n)
        !slip_valid || (state[slip_user] == PAIRS) || (state[slip_user] == DRAIN));

endmodule
