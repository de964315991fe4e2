// ============================================================================
// rld_decoder.sv    ACK thresholds, RRI and DRC transform engine
// ============================================================================

module rld_decoder (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            test_mode,

    // Chip result bus
    input  logic            res_valid,
    input  logic [1:0]      res_user,
    input  logic [10:0]     res_chip,
    input  logic [1:0]      res_interlace,
    input  logic [19:0]     res_rri,
    input  logic [19:0]     res_drc,
    input  logic [25:0]     res_ack,

    // Configuration
    input  logic [3:0][3:0] sym_shift,
    input  logic [25:0]     ack_threshold,
    input  logic [3:0]      user_start,

    // Result words
    output logic            ack_push,
    output logic [31:0]     ack_word,
    output logic            res_push,
    output logic [31:0]     res_word
);

    localparam int USERS      = 4;
    localparam int DRC_BINS   = 64;
    localparam int RRI_BINS   = 16;
    localparam int DRC_STAGES = 6;
    localparam int RRI_ENTRY  = 2;
    localparam int JOB_DEPTH  = 8;

    // Engine schedule in cycles from the sweep start
    localparam logic [7:0] RRI_CUTOVER = 8'd48;
    localparam logic [7:0] RRI_FIRST   = 8'd22;
    localparam logic [7:0] DRC_FIRST   = 8'd70;
    localparam logic [7:0] PUSH_RRI    = 8'd134;
    localparam logic [7:0] PUSH_DRC    = 8'd135;

    // ------------------------------------------------------------------------
    // ACK threshold, one comparator per user
    // ------------------------------------------------------------------------

    logic                   ack_close;
    logic [USERS-1:0]       ack_event;
    logic [USERS-1:0]       ack_half;
    logic [USERS-1:0][25:0] ack_sum;
    logic [USERS-1:0]       ack_bit;

    assign ack_close = res_valid & (res_chip[9:0] == 10'h3FF);

    // Every gate of the unit is open in reset. A simulation that starts in
    // reset sees no falling edge of rst_n, and its clear then needs a clock.
    for (genvar u = 0; u < USERS; u++) begin : g_ack
        logic ack_enable;
        logic gated_clk;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                ack_event[u] <= 1'b0;
            end else begin
                ack_event[u] <= ack_close & (res_user == 2'(u));
            end
        end

        assign ack_enable = (ack_close & (res_user == 2'(u))) | ~rst_n;

        rld_clock_gate u_ack_gate (
            .clk         (clk),
            .enable      (ack_enable),
            .test_enable (test_mode),
            .gated_clk   (gated_clk)
        );

        always_ff @(posedge gated_clk or negedge rst_n) begin
            if (!rst_n) begin
                ack_half[u] <= 1'b0;
                ack_sum[u]  <= '0;
            end else begin
                ack_half[u] <= res_chip[10];
                ack_sum[u]  <= res_ack;
            end
        end

        ack_gate_open: assert property (@(posedge clk) disable iff (!rst_n)
            (((ack_close & (res_user == 2'(u))) ? {res_chip[10], res_ack} : {ack_half[u], ack_sum[u]})
             == {ack_half[u], ack_sum[u]}) || ack_enable);

        assign ack_bit[u] = ($signed(ack_sum[u]) >= $signed(ack_threshold));
    end

    always_comb begin
        ack_word = '0;
        for (int u = 0; u < USERS; u++) begin
            if (ack_event[u]) begin
                ack_word = {2'd0, 2'(u), ack_half[u], ack_bit[u], ack_sum[u]};
            end
        end
    end

    assign ack_push = |ack_event;

    // ------------------------------------------------------------------------
    // Symbol scaling
    // ------------------------------------------------------------------------

    // The start pulse travels with the chip results, so a result that
    // reached the bus before the start is binned before it.
    logic [3:0]  capture_load;
    logic [3:0]  rounded_load;
    logic [3:0]  symbol_load;
    logic        capture_symbol;
    logic        capture_end;
    logic [1:0]  capture_user;
    logic [1:0]  capture_interlace;
    logic [3:0]  capture_shift;
    logic [19:0] capture_rri;
    logic [19:0] capture_drc;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_load      <= '0;
            capture_symbol    <= 1'b0;
            capture_end       <= 1'b0;
            capture_user      <= '0;
            capture_interlace <= '0;
            capture_shift     <= '0;
            capture_rri       <= '0;
            capture_drc       <= '0;
        end else begin
            capture_load      <= user_start;
            capture_symbol    <= res_valid & (res_chip[3:0] == 4'hF);
            capture_end       <= res_valid & (res_chip == 11'h7FF);
            capture_user      <= res_user;
            capture_interlace <= res_interlace;
            capture_shift     <= sym_shift[res_user];
            capture_rri       <= res_rri;
            capture_drc       <= res_drc;
        end
    end

    // Round half up: add half an output step, then shift arithmetically
    logic [20:0] round_step;
    logic        rounded_symbol;
    logic        rounded_end;
    logic [1:0]  rounded_user;
    logic [1:0]  rounded_interlace;
    logic [3:0]  rounded_shift;
    logic [20:0] rounded_rri;
    logic [20:0] rounded_drc;

    assign round_step = (capture_shift == 4'd0) ? 21'd0 : (21'd1 << (capture_shift - 4'd1));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rounded_load      <= '0;
            rounded_symbol    <= 1'b0;
            rounded_end       <= 1'b0;
            rounded_user      <= '0;
            rounded_interlace <= '0;
            rounded_shift     <= '0;
            rounded_rri       <= '0;
            rounded_drc       <= '0;
        end else begin
            rounded_load      <= capture_load;
            rounded_symbol    <= capture_symbol;
            rounded_end       <= capture_end;
            rounded_user      <= capture_user;
            rounded_interlace <= capture_interlace;
            rounded_shift     <= capture_shift;
            rounded_rri       <= {capture_rri[19], capture_rri} + round_step;
            rounded_drc       <= {capture_drc[19], capture_drc} + round_step;
        end
    end

    logic [20:0] shifted_rri;
    logic [20:0] shifted_drc;
    logic [7:0]  clamped_rri;
    logic [7:0]  clamped_drc;

    assign shifted_rri = 21'($signed(rounded_rri) >>> rounded_shift);
    assign shifted_drc = 21'($signed(rounded_drc) >>> rounded_shift);

    always_comb begin
        if ($signed(shifted_rri) > 21'sd127) begin
            clamped_rri = 8'sd127;
        end else if ($signed(shifted_rri) < -21'sd127) begin
            clamped_rri = -8'sd127;
        end else begin
            clamped_rri = shifted_rri[7:0];
        end
        if ($signed(shifted_drc) > 21'sd127) begin
            clamped_drc = 8'sd127;
        end else if ($signed(shifted_drc) < -21'sd127) begin
            clamped_drc = -8'sd127;
        end else begin
            clamped_drc = shifted_drc[7:0];
        end
    end

    logic       symbol_valid;
    logic       symbol_end;
    logic [1:0] symbol_user;
    logic [1:0] symbol_interlace;
    logic [7:0] symbol_rri;
    logic [7:0] symbol_drc;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            symbol_load      <= '0;
            symbol_valid     <= 1'b0;
            symbol_end       <= 1'b0;
            symbol_user      <= '0;
            symbol_interlace <= '0;
            symbol_rri       <= '0;
            symbol_drc       <= '0;
        end else begin
            symbol_load      <= rounded_load;
            symbol_valid     <= rounded_symbol;
            symbol_end       <= rounded_end;
            symbol_user      <= rounded_user;
            symbol_interlace <= rounded_interlace;
            symbol_rri       <= clamped_rri;
            symbol_drc       <= clamped_drc;
        end
    end

    // ------------------------------------------------------------------------
    // Bin rings, one per user
    // ------------------------------------------------------------------------

    // The bins of a user form two rings that rotate by one place per symbol,
    // so the bin due for update is always at the tail and no address decode
    // or read multiplexer is needed. A sweep of 64 rotations with zero fill
    // reads the bins out to the engine or clears them.

    logic [USERS-1:0]        ring_shift;
    logic [USERS-1:0][8:0]   drc_head;
    logic [USERS-1:0][10:0]  rri_head;
    logic [USERS-1:0][8:0]   drc_tail;
    logic [USERS-1:0][10:0]  rri_tail;

    logic [USERS-1:0]        sweep_active;
    logic [USERS-1:0]        sweep_job;
    logic [USERS-1:0][5:0]   sweep_count;
    logic [USERS-1:0][2:0]   jobs_pending;
    logic [USERS-1:0]        held;
    logic [USERS-1:0][2:0]   held_wait;
    logic [USERS-1:0][7:0]   held_rri;
    logic [USERS-1:0][7:0]   held_drc;

    logic [USERS-1:0]        live;
    logic [USERS-1:0]        live_apply;
    logic [USERS-1:0]        live_hold;
    logic [USERS-1:0]        held_apply;
    logic [USERS-1:0]        held_drop;
    logic [USERS-1:0]        job_done;
    logic [USERS-1:0]        job_enqueue;
    logic [USERS-1:0]        clear_start;
    logic [USERS-1:0]        engine_start_user;

    for (genvar u = 0; u < USERS; u++) begin : g_bins
        logic                         bin_clk;
        logic [DRC_BINS-1:0][8:0]     drc_bin;
        logic [RRI_BINS-1:0][10:0]    rri_bin;
        logic [7:0]                   add_rri;
        logic [7:0]                   add_drc;

        // Update, hold or sweep
        assign live[u]        = symbol_valid & (symbol_user == 2'(u));
        assign live_apply[u]  = live[u] & (jobs_pending[u] == 3'd0) & ~sweep_active[u] & ~held[u];
        assign live_hold[u]   = live[u] & ~live_apply[u];
        assign held_apply[u]  = held[u] & (held_wait[u] == 3'd0) & ~sweep_active[u] & ~live[u];
        assign job_done[u]    = sweep_active[u] & sweep_job[u] & (sweep_count[u] == 6'd63);
        assign job_enqueue[u] = symbol_end & (symbol_user == 2'(u));
        assign clear_start[u] = symbol_load[u] & (jobs_pending[u] == 3'd0) & ~job_enqueue[u];

        assign add_rri = live_apply[u] ? symbol_rri : held_rri[u];
        assign add_drc = live_apply[u] ? symbol_drc : held_drc[u];

        assign ring_shift[u] = live_apply[u] | held_apply[u] | sweep_active[u];
        assign drc_head[u]   = sweep_active[u] ? 9'd0  : drc_tail[u] + {add_drc[7], add_drc};
        assign rri_head[u]   = sweep_active[u] ? 11'd0 : rri_tail[u] + {{3{add_rri[7]}}, add_rri};

        rld_clock_gate u_bin_gate (
            .clk         (clk),
            .enable      (ring_shift[u]),
            .test_enable (test_mode),
            .gated_clk   (bin_clk)
        );

        always_ff @(posedge bin_clk or negedge rst_n) begin
            if (!rst_n) begin
                drc_bin <= '0;
                rri_bin <= '0;
            end else begin
                drc_bin <= {drc_bin[DRC_BINS-2:0], drc_head[u]};
                rri_bin <= {rri_bin[RRI_BINS-2:0], rri_head[u]};
            end
        end

        assign drc_tail[u] = drc_bin[DRC_BINS-1];
        assign rri_tail[u] = rri_bin[RRI_BINS-1];

        // Sweep and job bookkeeping
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                sweep_active[u] <= 1'b0;
                sweep_job[u]    <= 1'b0;
                sweep_count[u]  <= '0;
                jobs_pending[u] <= '0;
            end else begin
                if (clear_start[u] | engine_start_user[u]) begin
                    sweep_active[u] <= 1'b1;
                    sweep_job[u]    <= engine_start_user[u];
                    sweep_count[u]  <= '0;
                end else if (sweep_active[u]) begin
                    sweep_active[u] <= (sweep_count[u] != 6'd63);
                    sweep_count[u]  <= sweep_count[u] + 6'd1;
                end
                jobs_pending[u] <= jobs_pending[u] + 3'(job_enqueue[u]) - 3'(job_done[u]);
            end
        end

        // A symbol that arrives while earlier jobs of the user still need
        // the bins waits here for the sweeps of those jobs. A start drops it
        // unless a queued slot end follows it. One entry is enough while two
        // starts of one user are at least 1,000 cycles apart.
        assign held_drop[u] = symbol_load[u] & ~job_enqueue[u] & (jobs_pending[u] == held_wait[u]);

        logic held_enable;
        logic held_clk;

        assign held_enable = live_hold[u] | ~rst_n;

        rld_clock_gate u_held_gate (
            .clk         (clk),
            .enable      (held_enable),
            .test_enable (test_mode),
            .gated_clk   (held_clk)
        );

        always_ff @(posedge held_clk or negedge rst_n) begin
            if (!rst_n) begin
                held_rri[u] <= '0;
                held_drc[u] <= '0;
            end else begin
                held_rri[u] <= symbol_rri;
                held_drc[u] <= symbol_drc;
            end
        end

        held_gate_open: assert property (@(posedge clk) disable iff (!rst_n)
            ((live_hold[u] ? {symbol_rri, symbol_drc} : {held_rri[u], held_drc[u]})
             == {held_rri[u], held_drc[u]}) || held_enable);

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                held[u]      <= 1'b0;
                held_wait[u] <= '0;
            end else begin
                if (live_hold[u]) begin
                    held[u]      <= ~symbol_load[u] | job_enqueue[u];
                    held_wait[u] <= jobs_pending[u] - 3'(job_done[u]);
                end else if (held[u]) begin
                    if (held_drop[u] | held_apply[u]) begin
                        held[u] <= 1'b0;
                    end else if (job_done[u] & (held_wait[u] != 3'd0)) begin
                        held_wait[u] <= held_wait[u] - 3'd1;
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Job queue, in order of slot end
    // ------------------------------------------------------------------------

    logic [JOB_DEPTH-1:0][3:0] job_entry;
    logic [2:0]                job_write_ptr;
    logic [2:0]                job_read_ptr;
    logic [3:0]                job_count;
    logic                      job_push;
    logic                      job_pop;
    logic [3:0]                job_head;
    logic [1:0]                job_user;
    logic [1:0]                job_interlace;

    assign job_push      = symbol_end;
    assign job_head      = job_entry[job_read_ptr];
    assign job_user      = job_head[3:2];
    assign job_interlace = job_head[1:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            job_entry     <= '0;
            job_write_ptr <= '0;
            job_read_ptr  <= '0;
            job_count     <= '0;
        end else begin
            if (job_push) begin
                job_entry[job_write_ptr] <= {symbol_user, symbol_interlace};
                job_write_ptr            <= job_write_ptr + 3'd1;
            end
            if (job_pop) begin
                job_read_ptr <= job_read_ptr + 3'd1;
            end
            job_count <= job_count + 4'(job_push) - 4'(job_pop);
        end
    end

    // One held symbol per user, room for every slot end
    always @(posedge clk) begin
        for (int u = 0; u < USERS; u++) begin
            assert (!(live_hold[u] & held[u]))
                else $error("held symbol of user %0d overwritten", u);
        end
        assert (!(job_push & ~job_pop & (job_count == 4'(JOB_DEPTH))))
            else $error("decoder job queue overflow");
    end

    // ------------------------------------------------------------------------
    // Engine control
    // ------------------------------------------------------------------------

    logic       engine_busy;
    logic [7:0] engine_time;
    logic [1:0] engine_user;
    logic [1:0] engine_interlace;

    assign job_pop = ~engine_busy & (job_count != 4'd0) & ~sweep_active[job_user]
                   & ~(held[job_user] & (held_wait[job_user] == 3'd0));

    always_comb begin
        engine_start_user = '0;
        engine_start_user[job_user] = job_pop;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            engine_busy      <= 1'b0;
            engine_time      <= '0;
            engine_user      <= '0;
            engine_interlace <= '0;
        end else begin
            if (job_pop) begin
                engine_busy      <= 1'b1;
                engine_time      <= '0;
                engine_user      <= job_user;
                engine_interlace <= job_interlace;
            end else if (engine_busy) begin
                engine_busy <= (engine_time != PUSH_DRC);
                engine_time <= engine_time + 8'd1;
            end
        end
    end

    // Bin stream, element k in cycle k + 1 of the job
    logic [8:0]  stream_drc;
    logic [10:0] stream_rri;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stream_drc <= '0;
            stream_rri <= '0;
        end else if (engine_busy & (engine_time < 8'd64)) begin
            stream_drc <= drc_tail[engine_user];
            stream_rri <= rri_tail[engine_user];
        end else begin
            stream_drc <= '0;
            stream_rri <= '0;
        end
    end

    // ------------------------------------------------------------------------
    // Serial Hadamard transforms
    // ------------------------------------------------------------------------

    // Each stage is a single-path delay-feedback butterfly over one index
    // bit, so the outputs leave in natural Hadamard order. A stage adds its
    // delay plus one register to the latency. The 16 RRI bins pass the last
    // four stages before the DRC stream reaches them, entering 48 cycles
    // ahead of it so that every stage keeps its phase.

    logic [DRC_STAGES:0][14:0] drc_stage;
    logic [10:0]               rri_lead;
    logic [10:0]               rri_aligned;

    assign drc_stage[0] = 15'($signed(stream_drc));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rri_lead    <= '0;
            rri_aligned <= '0;
        end else begin
            rri_lead    <= stream_rri;
            rri_aligned <= rri_lead;
        end
    end

    for (genvar s = 0; s < DRC_STAGES; s++) begin : g_stage
        localparam int         DELAY  = 32 >> s;
        localparam int         IN_W   = 9 + s;
        localparam int         OUT_W  = IN_W + 1;
        localparam logic [7:0] ORIGIN = 8'(1 + 64 - 2 * DELAY + s);

        logic [DELAY-1:0][OUT_W-1:0] line;
        logic [OUT_W-1:0]            line_out;
        logic [OUT_W-1:0]            sample;
        logic [OUT_W-1:0]            line_in;
        logic [OUT_W-1:0]            result;
        logic [OUT_W-1:0]            stage_out;
        logic [7:0]                  local_time;
        logic                        second_half;

        if (s == RRI_ENTRY) begin : g_shared
            assign sample = (engine_time < RRI_CUTOVER) ? OUT_W'($signed(rri_aligned))
                                                        : OUT_W'($signed(drc_stage[s][IN_W-1:0]));
        end else begin : g_single
            assign sample = OUT_W'($signed(drc_stage[s][IN_W-1:0]));
        end

        assign local_time  = engine_time - ORIGIN;
        assign second_half = local_time[$clog2(DELAY)];
        assign line_out    = line[DELAY-1];
        assign line_in     = second_half ? (line_out - sample) : sample;
        assign result      = second_half ? (line_out + sample) : line_out;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                line      <= '0;
                stage_out <= '0;
            end else begin
                line[0] <= line_in;
                for (int k = 1; k < DELAY; k++) begin
                    line[k] <= line[k-1];
                end
                stage_out <= result;
            end
        end

        assign drc_stage[s+1] = 15'($signed(stage_out));
    end

    // ------------------------------------------------------------------------
    // Decisions
    // ------------------------------------------------------------------------

    logic [7:0]  rri_index;
    logic [7:0]  drc_index;
    logic        rri_window;
    logic        drc_window;
    logic [14:0] rri_value;
    logic [14:0] drc_value;
    logic [14:0] drc_magnitude;
    logic [5:0]  drc_rank;
    logic        rri_take;
    logic        drc_take;

    logic [3:0]  rri_best_index;
    logic [14:0] rri_best_value;
    logic [14:0] drc_best_magnitude;
    logic [5:0]  drc_best_rank;
    logic        drc_best_negative;

    assign rri_index  = engine_time - RRI_FIRST;
    assign drc_index  = engine_time - DRC_FIRST;
    assign rri_window = engine_busy & (engine_time >= RRI_FIRST) & (rri_index < 8'd16);
    assign drc_window = engine_busy & (engine_time >= DRC_FIRST) & (drc_index < 8'd64);
    assign rri_value  = drc_stage[DRC_STAGES];
    assign drc_value  = drc_stage[DRC_STAGES];

    // Ties go to the lower index, which for DRC is 8 * cover + value
    assign drc_magnitude = drc_value[14] ? (15'd0 - drc_value) : drc_value;
    assign drc_rank      = {drc_index[2:0], drc_index[5:3]};

    assign rri_take = rri_window & ((rri_index == 8'd0) | ($signed(rri_value) > $signed(rri_best_value)));
    assign drc_take = drc_window & ((drc_index == 8'd0)
                    | (drc_magnitude > drc_best_magnitude)
                    | ((drc_magnitude == drc_best_magnitude) & (drc_rank < drc_best_rank)));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rri_best_index     <= '0;
            rri_best_value     <= '0;
            drc_best_magnitude <= '0;
            drc_best_rank      <= '0;
            drc_best_negative  <= 1'b0;
        end else begin
            if (rri_take) begin
                rri_best_index <= rri_index[3:0];
                rri_best_value <= rri_value;
            end
            if (drc_take) begin
                drc_best_magnitude <= drc_magnitude;
                drc_best_rank      <= drc_rank;
                drc_best_negative  <= drc_value[14];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Result words, RRI then DRC
    // ------------------------------------------------------------------------

    logic [31:0] rri_word;
    logic [31:0] drc_word;

    assign rri_word = {2'd1, engine_user, engine_interlace, rri_best_index, 6'd0,
                       rri_best_value[14], rri_best_value};
    assign drc_word = {2'd2, engine_user, engine_interlace, drc_best_negative, drc_best_rank[2:0],
                       drc_best_rank[5:3], 3'd0, 1'b0, drc_best_magnitude};

    assign res_push = engine_busy & ((engine_time == PUSH_RRI) | (engine_time == PUSH_DRC));
    assign res_word = (engine_time == PUSH_RRI) ? rri_word : drc_word;

endmodule
