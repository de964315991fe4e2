// ============================================================================
// rld_harq.sv    H-ARQ combiner and stream-out
// ============================================================================

module rld_harq (
    input  logic                 clk,
    input  logic                 rst_early_n,
    input  logic                 rst_n,
    input  logic                 test_mode,

    // Chip result bus
    input  logic                 res_valid,
    input  logic [1:0]           res_user,
    input  logic [10:0]          res_chip,
    input  logic [1:0]           res_interlace,
    input  logic [17:0]          res_data_i,
    input  logic [17:0]          res_data_q,

    // Configuration
    input  logic [3:0][3:0]      data_shift,
    input  logic [3:0]           user_start,
    input  logic [3:0]           user_stop,

    // Commands
    input  logic                 arm_valid,
    input  logic [1:0]           arm_user,
    input  logic [1:0]           arm_interlace,
    input  logic [1:0]           arm_length,
    input  logic                 arm_first,
    input  logic                 stream_valid,
    input  logic [1:0]           stream_user,
    input  logic [1:0]           stream_interlace,
    input  logic                 stream_format,
    output logic                 stream_take,

    // Events
    output logic                 evt_push,
    output logic [31:0]          evt_word,

    // Soft symbols
    output logic [63:0]          soft_data,
    output logic [1:0]           soft_user,
    output logic [1:0]           soft_interlace,
    output logic                 soft_last,
    output logic                 soft_valid,
    input  logic                 soft_ready,

    // Soft-symbol SRAMs
    output logic [5:0]           ram_en,
    output logic [5:0]           ram_we,
    output logic [5:0][9:0]      ram_addr,
    output logic [63:0]          ram_wdata,
    input  logic [5:0][63:0]     ram_rdata
);

    localparam int USERS   = 4;
    localparam int REGIONS = 12;
    localparam int RAMS    = 6;
    localparam int FIFO    = 4;

    // ------------------------------------------------------------------------
    // Data symbol scaling
    // ------------------------------------------------------------------------

    // Starts and stops travel with the chip results, so a result that
    // reached the bus before the start still belongs to the old slot.
    logic [USERS-1:0] capture_load;
    logic [USERS-1:0] capture_stop;
    logic             capture_valid;
    logic [1:0]       capture_user;
    logic [10:0]      capture_chip;
    logic [1:0]       capture_interlace;
    logic [3:0]       capture_shift;
    logic [17:0]      capture_i;
    logic [17:0]      capture_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_load      <= '0;
            capture_stop      <= '0;
            capture_valid     <= 1'b0;
            capture_user      <= '0;
            capture_chip      <= '0;
            capture_interlace <= '0;
            capture_shift     <= '0;
            capture_i         <= '0;
            capture_q         <= '0;
        end else begin
            capture_load      <= user_start;
            capture_stop      <= user_stop;
            capture_valid     <= res_valid;
            capture_user      <= res_user;
            capture_chip      <= res_chip;
            capture_interlace <= res_interlace;
            capture_shift     <= data_shift[res_user];
            capture_i         <= res_data_i;
            capture_q         <= res_data_q;
        end
    end

    logic [18:0]      round_step;
    logic [USERS-1:0] rounded_load;
    logic [USERS-1:0] rounded_stop;
    logic             rounded_valid;
    logic [1:0]       rounded_user;
    logic [10:0]      rounded_chip;
    logic [1:0]       rounded_interlace;
    logic [3:0]       rounded_shift;
    logic [18:0]      rounded_i;
    logic [18:0]      rounded_q;

    assign round_step = (capture_shift == 4'd0) ? 19'd0 : (19'd1 << (capture_shift - 4'd1));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rounded_load      <= '0;
            rounded_stop      <= '0;
            rounded_valid     <= 1'b0;
            rounded_user      <= '0;
            rounded_chip      <= '0;
            rounded_interlace <= '0;
            rounded_shift     <= '0;
            rounded_i         <= '0;
            rounded_q         <= '0;
        end else begin
            rounded_load      <= capture_load;
            rounded_stop      <= capture_stop;
            rounded_valid     <= capture_valid;
            rounded_user      <= capture_user;
            rounded_chip      <= capture_chip;
            rounded_interlace <= capture_interlace;
            rounded_shift     <= capture_shift;
            rounded_i         <= {capture_i[17], capture_i} + round_step;
            rounded_q         <= {capture_q[17], capture_q} + round_step;
        end
    end

    logic [18:0] shifted_i;
    logic [18:0] shifted_q;
    logic [7:0]  clamped_i;
    logic [7:0]  clamped_q;

    assign shifted_i = 19'($signed(rounded_i) >>> rounded_shift);
    assign shifted_q = 19'($signed(rounded_q) >>> rounded_shift);

    always_comb begin
        if ($signed(shifted_i) > 19'sd127) begin
            clamped_i = 8'sd127;
        end else if ($signed(shifted_i) < -19'sd127) begin
            clamped_i = -8'sd127;
        end else begin
            clamped_i = shifted_i[7:0];
        end
        if ($signed(shifted_q) > 19'sd127) begin
            clamped_q = 8'sd127;
        end else if ($signed(shifted_q) < -19'sd127) begin
            clamped_q = -8'sd127;
        end else begin
            clamped_q = shifted_q[7:0];
        end
    end

    logic [USERS-1:0] symbol_load;
    logic [USERS-1:0] symbol_stop;
    logic             symbol_valid;
    logic [1:0]       symbol_user;
    logic [10:0]      symbol_chip;
    logic [1:0]       symbol_interlace;
    logic [7:0]       symbol_i;
    logic [7:0]       symbol_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            symbol_load      <= '0;
            symbol_stop      <= '0;
            symbol_valid     <= 1'b0;
            symbol_user      <= '0;
            symbol_chip      <= '0;
            symbol_interlace <= '0;
            symbol_i         <= '0;
            symbol_q         <= '0;
        end else begin
            symbol_load      <= rounded_load;
            symbol_stop      <= rounded_stop;
            symbol_valid     <= rounded_valid;
            symbol_user      <= rounded_user;
            symbol_chip      <= rounded_chip;
            symbol_interlace <= rounded_interlace;
            symbol_i         <= clamped_i;
            symbol_q         <= clamped_q;
        end
    end

    logic       slot_begin;
    logic       data_symbol;
    logic [3:0] begin_region;

    assign slot_begin   = symbol_valid & (symbol_chip == 11'd0);
    assign data_symbol  = symbol_valid & (symbol_chip[1:0] == 2'd3);
    assign begin_region = 4'(symbol_user) * 4'd3 + 4'(symbol_interlace);

    // ------------------------------------------------------------------------
    // Region state
    // ------------------------------------------------------------------------

    logic [REGIONS-1:0]      arm_pending;
    logic [REGIONS-1:0][1:0] arm_pending_length;
    logic [REGIONS-1:0]      arm_pending_first;
    logic [REGIONS-1:0]      region_active;
    logic [REGIONS-1:0][1:0] region_position;
    logic [REGIONS-1:0][1:0] region_length;
    logic [REGIONS-1:0][2:0] region_filled;

    logic [3:0] arm_region;
    logic       slot_combined;
    logic [1:0] slot_position;
    logic [2:0] slot_filled;

    assign arm_region = 4'(arm_user) * 4'd3 + 4'(arm_interlace);

    // Slot position and the fill count as the slot begins
    always_comb begin
        slot_combined = 1'b0;
        slot_position = 2'd0;
        slot_filled   = region_filled[begin_region];
        if (arm_pending[begin_region]) begin
            slot_combined = 1'b1;
            if (arm_pending_first[begin_region]) begin
                slot_filled = 3'd0;
            end
        end else if (region_active[begin_region]) begin
            slot_combined = 1'b1;
            slot_position = region_position[begin_region];
        end
    end

    logic       combine_finish;
    logic [3:0] combine_region;
    logic [1:0] combine_position;
    logic       arm_taken;
    logic       arm_enable;
    logic       region_enable;
    logic       arm_clk;
    logic       region_clk;

    // Every gate of the unit is open in reset. A simulation that starts in
    // reset sees no falling edge of rst_n, and its clear then needs a clock.
    assign arm_taken     = slot_begin & arm_pending[begin_region];
    assign arm_enable    = arm_valid | arm_taken | ~rst_n;
    assign region_enable = combine_finish | arm_taken | ~rst_n;

    rld_clock_gate u_arm_gate (
        .clk         (clk),
        .enable      (arm_enable),
        .test_enable (test_mode),
        .gated_clk   (arm_clk)
    );

    always_ff @(posedge arm_clk or negedge rst_n) begin
        if (!rst_n) begin
            arm_pending        <= '0;
            arm_pending_length <= '0;
            arm_pending_first  <= '0;
        end else begin
            if (arm_taken) begin
                arm_pending[begin_region] <= 1'b0;
            end

            // A new ARM waits for the next slot begin, even in this cycle
            if (arm_valid) begin
                arm_pending[arm_region]        <= 1'b1;
                arm_pending_length[arm_region] <= arm_length;
                arm_pending_first[arm_region]  <= arm_first;
            end
        end
    end

    // The arrays change only in a cycle with an ARM or a slot that takes one
    arm_gate_open: assert property (@(posedge clk) disable iff (!rst_n)
        !(arm_valid || (slot_begin && arm_pending[begin_region])) || arm_enable);

    rld_clock_gate u_region_gate (
        .clk         (clk),
        .enable      (region_enable),
        .test_enable (test_mode),
        .gated_clk   (region_clk)
    );

    always_ff @(posedge region_clk or negedge rst_n) begin
        if (!rst_n) begin
            region_active   <= '0;
            region_position <= '0;
            region_length   <= '0;
            region_filled   <= '0;
        end else begin
            // Slot completion, after the write of its last word
            if (combine_finish) begin
                if (region_filled[combine_region] < 3'(combine_position) + 3'd1) begin
                    region_filled[combine_region] <= 3'(combine_position) + 3'd1;
                end
                region_position[combine_region] <= combine_position + 2'd1;
                if (combine_position == region_length[combine_region]) begin
                    region_active[combine_region] <= 1'b0;
                end
            end

            // An ARM pending at a slot begin of its interlace takes effect
            if (arm_taken) begin
                region_active[begin_region]   <= 1'b1;
                region_position[begin_region] <= 2'd0;
                region_length[begin_region]   <= arm_pending_length[begin_region];
                region_filled[begin_region]   <= slot_filled;
            end
        end
    end

    // The arrays change only at a slot completion or a slot that takes an ARM
    region_gate_open: assert property (@(posedge clk) disable iff (!rst_n)
        !(combine_finish || (slot_begin && arm_pending[begin_region])) || region_enable);

    // ------------------------------------------------------------------------
    // Word assembly per user
    // ------------------------------------------------------------------------

    logic [USERS-1:0]       user_combining;
    logic [USERS-1:0][3:0]  user_region;
    logic [USERS-1:0][1:0]  user_position;
    logic [USERS-1:0]       user_write_only;
    logic [USERS-1:0][63:0] user_word;
    logic [USERS-1:0][6:0]  user_word_index;
    logic [USERS-1:0]       user_word_ready;
    logic [USERS-1:0]       user_word_taken;

    for (genvar u = 0; u < USERS; u++) begin : g_assembly
        logic       this_user;
        logic [1:0] lane;
        logic       slot_enable;
        logic       word_enable;
        logic       slot_clk;
        logic       word_clk;

        assign this_user   = (symbol_user == 2'(u));
        assign lane        = symbol_chip[3:2];
        assign slot_enable = symbol_load[u] | symbol_stop[u] | (slot_begin & this_user) | ~rst_n;
        assign word_enable = (data_symbol & this_user & user_combining[u]) | ~rst_n;

        // Slot of the user
        rld_clock_gate u_slot_gate (
            .clk         (clk),
            .enable      (slot_enable),
            .test_enable (test_mode),
            .gated_clk   (slot_clk)
        );

        // A start or stop abandons the slot in progress
        always_ff @(posedge slot_clk or negedge rst_n) begin
            if (!rst_n) begin
                user_combining[u]  <= 1'b0;
                user_region[u]     <= '0;
                user_position[u]   <= '0;
                user_write_only[u] <= 1'b0;
            end else if (symbol_load[u] | symbol_stop[u]) begin
                user_combining[u] <= 1'b0;
            end else begin
                user_combining[u]  <= slot_combined;
                user_region[u]     <= begin_region;
                user_position[u]   <= slot_position;
                user_write_only[u] <= (3'(slot_position) >= slot_filled);
            end
        end

        slot_gate_open: assert property (@(posedge clk) disable iff (!rst_n)
            (((symbol_load[u] | symbol_stop[u]) ? {1'b0, user_region[u], user_position[u], user_write_only[u]}
              : (slot_begin & this_user) ? {slot_combined, begin_region, slot_position, 3'(slot_position) >= slot_filled}
              : {user_combining[u], user_region[u], user_position[u], user_write_only[u]})
             == {user_combining[u], user_region[u], user_position[u], user_write_only[u]}) || slot_enable);

        // Word of the user
        rld_clock_gate u_word_gate (
            .clk         (clk),
            .enable      (word_enable),
            .test_enable (test_mode),
            .gated_clk   (word_clk)
        );

        always_ff @(posedge word_clk or negedge rst_n) begin
            if (!rst_n) begin
                user_word[u]       <= '0;
                user_word_index[u] <= '0;
            end else begin
                case (lane)
                    2'd0:    user_word[u][15:0]  <= {symbol_q, symbol_i};
                    2'd1:    user_word[u][31:16] <= {symbol_q, symbol_i};
                    2'd2:    user_word[u][47:32] <= {symbol_q, symbol_i};
                    default: user_word[u][63:48] <= {symbol_q, symbol_i};
                endcase
                if (lane == 2'd3) begin
                    user_word_index[u] <= symbol_chip[10:4];
                end
            end
        end

        // The word and its index change only with a data symbol of a slot in progress
        word_gate_open: assert property (@(posedge clk) disable iff (!rst_n)
            !(data_symbol && this_user && user_combining[u]) || word_enable);

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                user_word_ready[u] <= 1'b0;
            end else if (data_symbol & this_user & user_combining[u] & (lane == 2'd3)) begin
                user_word_ready[u] <= 1'b1;
            end else if (user_word_taken[u]) begin
                user_word_ready[u] <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Combiner
    // ------------------------------------------------------------------------

    typedef enum logic [2:0] {
        COMBINE_IDLE,
        COMBINE_READ,
        COMBINE_WAIT,
        COMBINE_SUM,
        COMBINE_WRITE
    } combine_state_t;

    combine_state_t combine_state;
    logic [2:0]     combine_ram;
    logic [9:0]     combine_addr;
    logic [63:0]    combine_data;
    logic           combine_last;
    logic           combine_pick;
    logic [1:0]     pick_user;
    logic [3:0]     pick_region;
    logic [1:0]     pick_position;
    logic [6:0]     pick_index;
    logic           combine_access;
    logic [63:0]    combine_old;
    logic [63:0]    combine_sum;

    always_comb begin
        combine_pick = 1'b0;
        pick_user    = 2'd0;
        for (int u = USERS - 1; u >= 0; u--) begin
            if (user_word_ready[u]) begin
                combine_pick = (combine_state == COMBINE_IDLE);
                pick_user    = 2'(u);
            end
        end
    end

    always_comb begin
        user_word_taken = '0;
        user_word_taken[pick_user] = combine_pick;
    end

    assign pick_region   = user_region[pick_user];
    assign pick_position = user_position[pick_user];
    assign pick_index    = user_word_index[pick_user];

    // Saturating byte-wise sum with the stored word
    assign combine_old = ram_rdata[combine_ram];

    for (genvar b = 0; b < 8; b++) begin : g_byte_sum
        logic [8:0] total;

        assign total = {combine_old[8*b+7], combine_old[8*b +: 8]} + {combine_data[8*b+7], combine_data[8*b +: 8]};

        always_comb begin
            if ($signed(total) > 9'sd127) begin
                combine_sum[8*b +: 8] = 8'sd127;
            end else if ($signed(total) < -9'sd127) begin
                combine_sum[8*b +: 8] = -8'sd127;
            end else begin
                combine_sum[8*b +: 8] = total[7:0];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            combine_state    <= COMBINE_IDLE;
            combine_ram      <= '0;
            combine_addr     <= '0;
            combine_data     <= '0;
            combine_last     <= 1'b0;
            combine_region   <= '0;
            combine_position <= '0;
        end else begin
            case (combine_state)
                COMBINE_IDLE: begin
                    if (combine_pick) begin
                        combine_ram      <= pick_region[3:1];
                        combine_addr     <= {pick_region[0], pick_position, pick_index};
                        combine_data     <= user_word[pick_user];
                        combine_last     <= (pick_index == 7'd127);
                        combine_region   <= pick_region;
                        combine_position <= pick_position;
                        if (user_write_only[pick_user]) begin
                            combine_state <= COMBINE_WRITE;
                        end else begin
                            combine_state <= COMBINE_READ;
                        end
                    end
                end
                COMBINE_READ: begin
                    combine_state <= COMBINE_WAIT;
                end
                COMBINE_WAIT: begin
                    combine_state <= COMBINE_SUM;
                end
                COMBINE_SUM: begin
                    combine_data  <= combine_sum;
                    combine_state <= COMBINE_WRITE;
                end
                default: begin
                    combine_state <= COMBINE_IDLE;
                end
            endcase
        end
    end

    assign combine_access = (combine_state == COMBINE_READ) | (combine_state == COMBINE_WRITE);
    assign combine_finish = (combine_state == COMBINE_WRITE) & combine_last;

    // ------------------------------------------------------------------------
    // Stream reader
    // ------------------------------------------------------------------------

    logic        stream_active;
    logic [1:0]  stream_user_reg;
    logic [1:0]  stream_interlace_reg;
    logic        stream_qpsk;
    logic [3:0]  stream_region;
    logic [2:0]  stream_ram;
    logic [9:0]  stream_read_total;
    logic [9:0]  stream_read_count;
    logic        stream_aborted;
    logic [9:0]  stream_sent;
    logic        stream_reading;
    logic        stream_issue;
    logic [1:0]  stream_flight;
    logic        stream_half_valid;
    logic [31:0] stream_half;
    logic        stream_start;
    logic        stream_empty_start;
    logic [3:0]  take_region;
    logic        stream_abort;
    logic        stream_done;
    logic        stream_nothing;
    logic [1:0]  read_pipe;

    logic [FIFO-1:0][63:0] fifo_entry;
    logic [1:0]            fifo_write_ptr;
    logic [1:0]            fifo_read_ptr;
    logic [2:0]            fifo_count;
    logic                  fifo_push;
    logic                  fifo_pop;
    logic [63:0]           fifo_word;
    logic [63:0]           read_word;

    assign take_region        = 4'(stream_user) * 4'd3 + 4'(stream_interlace);
    assign stream_take        = stream_valid & ~stream_active;
    assign stream_start       = stream_take & (region_filled[take_region] != 3'd0);
    assign stream_empty_start = stream_take & (region_filled[take_region] == 3'd0);

    assign stream_reading = stream_active & ~stream_aborted & (stream_read_count != stream_read_total);
    assign stream_abort   = stream_reading & combine_access & (combine_region == stream_region);

    // Read only while the queue can hold every word in flight
    always_comb begin
        if (stream_qpsk) begin
            stream_issue = stream_reading & ~stream_abort & ((fifo_count + 3'(stream_flight)) < 3'(FIFO));
        end else begin
            stream_issue = stream_reading & ~stream_abort
                         & ((4'(fifo_count) * 4'd2 + 4'(stream_flight) + 4'(stream_half_valid)) < 4'(2 * FIFO));
        end
        if (combine_access & (combine_ram == stream_ram)) begin
            stream_issue = 1'b0;
        end
    end

    assign read_word = ram_rdata[stream_ram];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stream_active        <= 1'b0;
            stream_user_reg      <= '0;
            stream_interlace_reg <= '0;
            stream_qpsk          <= 1'b0;
            stream_region        <= '0;
            stream_ram           <= '0;
            stream_read_total    <= '0;
            stream_read_count    <= '0;
            stream_aborted       <= 1'b0;
            stream_flight        <= '0;
            read_pipe            <= '0;
            stream_half_valid    <= 1'b0;
            stream_half          <= '0;
        end else begin
            if (stream_start) begin
                stream_active        <= 1'b1;
                stream_user_reg      <= stream_user;
                stream_interlace_reg <= stream_interlace;
                stream_qpsk          <= stream_format;
                stream_region        <= take_region;
                stream_ram           <= 3'(take_region >> 1);
                stream_read_total    <= {region_filled[take_region], 7'd0};
                stream_read_count    <= '0;
                stream_aborted       <= 1'b0;
                stream_half_valid    <= 1'b0;
            end else if (stream_done | stream_nothing) begin
                stream_active <= 1'b0;
            end

            if (stream_abort) begin
                stream_aborted <= 1'b1;
            end

            if (stream_issue) begin
                stream_read_count <= stream_read_count + 10'd1;
            end

            // Reads return two edges after issue
            read_pipe     <= {read_pipe[0], stream_issue};
            stream_flight <= stream_flight + 2'(stream_issue) - 2'(read_pipe[1]);

            // BPSK keeps the even word's I bytes until the odd word arrives
            if (read_pipe[1] & ~stream_qpsk) begin
                stream_half_valid <= ~stream_half_valid;
                stream_half       <= {read_word[55:48], read_word[39:32], read_word[23:16], read_word[7:0]};
            end
        end
    end

    assign fifo_push = read_pipe[1] & (stream_qpsk | stream_half_valid);
    assign fifo_word = stream_qpsk ? read_word
                                   : {read_word[55:48], read_word[39:32], read_word[23:16], read_word[7:0], stream_half};

    for (genvar k = 0; k < FIFO; k++) begin : g_fifo_entry
        logic entry_enable;
        logic gated_clk;

        assign entry_enable = (fifo_push & (fifo_write_ptr == 2'(k))) | ~rst_n;

        rld_clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (entry_enable),
            .test_enable (test_mode),
            .gated_clk   (gated_clk)
        );

        always_ff @(posedge gated_clk or negedge rst_n) begin
            if (!rst_n) begin
                fifo_entry[k] <= '0;
            end else begin
                fifo_entry[k] <= fifo_word;
            end
        end

        entry_gate_open: assert property (@(posedge clk) disable iff (!rst_n)
            (((fifo_push & (fifo_write_ptr == 2'(k))) ? fifo_word : fifo_entry[k]) == fifo_entry[k])
            || entry_enable);
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fifo_write_ptr <= '0;
            fifo_read_ptr  <= '0;
            fifo_count     <= '0;
        end else begin
            if (fifo_push) begin
                fifo_write_ptr <= fifo_write_ptr + 2'd1;
            end
            if (fifo_pop) begin
                fifo_read_ptr <= fifo_read_ptr + 2'd1;
            end
            fifo_count <= fifo_count + 3'(fifo_push) - 3'(fifo_pop);
        end
    end

    // ------------------------------------------------------------------------
    // Soft-symbol port
    // ------------------------------------------------------------------------

    // A word is shown only once the word after it has been read, or when no
    // further word can arrive, so an abort can still mark the last word.
    logic out_free;
    logic no_more_words;
    logic transfer;

    assign out_free      = ~soft_valid | soft_ready;
    assign no_more_words = ~stream_reading & (stream_flight == 2'd0);
    assign fifo_pop      = stream_active & out_free & ((fifo_count >= 3'd2) | ((fifo_count == 3'd1) & no_more_words));
    assign transfer      = soft_valid & soft_ready;

    logic soft_enable;
    logic soft_clk;

    assign soft_enable = fifo_pop | ~rst_n;

    rld_clock_gate u_soft_gate (
        .clk         (clk),
        .enable      (soft_enable),
        .test_enable (test_mode),
        .gated_clk   (soft_clk)
    );

    always_ff @(posedge soft_clk or negedge rst_n) begin
        if (!rst_n) begin
            soft_data      <= '0;
            soft_user      <= '0;
            soft_interlace <= '0;
            soft_last      <= 1'b0;
        end else begin
            soft_data      <= fifo_entry[fifo_read_ptr];
            soft_user      <= stream_user_reg;
            soft_interlace <= stream_interlace_reg;
            soft_last      <= (fifo_count == 3'd1) & no_more_words;
        end
    end

    soft_gate_open: assert property (@(posedge clk) disable iff (!rst_n)
        ((fifo_pop ? {fifo_entry[fifo_read_ptr], stream_user_reg, stream_interlace_reg,
                      (fifo_count == 3'd1) & no_more_words}
                   : {soft_data, soft_user, soft_interlace, soft_last})
         == {soft_data, soft_user, soft_interlace, soft_last}) || soft_enable);

    // Port flop, cleared through D one cycle ahead of the core reset
    always_ff @(posedge clk) begin
        soft_valid <= rst_early_n & (fifo_pop | ~out_free);
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stream_sent <= '0;
        end else if (stream_start) begin
            stream_sent <= '0;
        end else if (transfer) begin
            stream_sent <= stream_sent + 10'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Events
    // ------------------------------------------------------------------------

    // An abort before the first read leaves nothing to send
    assign stream_done    = stream_active & transfer & soft_last;
    assign stream_nothing = stream_active & ~soft_valid & (fifo_count == 3'd0) & no_more_words;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            evt_push <= 1'b0;
            evt_word <= '0;
        end else begin
            evt_push <= stream_done | stream_nothing | stream_empty_start;
            if (stream_empty_start) begin
                evt_word <= {2'd3, stream_user, stream_interlace, 1'b0, 15'd0, 10'd0};
            end else begin
                evt_word <= {2'd3, stream_user_reg, stream_interlace_reg, stream_aborted, 15'd0,
                             stream_sent + 10'(stream_done)};
            end
        end
    end

    // ------------------------------------------------------------------------
    // SRAM ports, combiner first
    // ------------------------------------------------------------------------

    for (genvar k = 0; k < RAMS; k++) begin : g_ram
        logic combine_here;
        logic stream_here;

        assign combine_here = combine_access & (combine_ram == 3'(k));
        assign stream_here  = stream_issue & (stream_ram == 3'(k));
        assign ram_en[k]    = combine_here | stream_here;
        assign ram_we[k]    = combine_here & (combine_state == COMBINE_WRITE);
        assign ram_addr[k]  = combine_here ? combine_addr
                                           : {stream_region[0], stream_read_count[8:0]};
    end

    assign ram_wdata = combine_data;

endmodule
