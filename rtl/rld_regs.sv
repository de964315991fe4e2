// ============================================================================
// rld_regs.sv    Configuration and status registers, core side
// ============================================================================

module rld_regs #(
    parameter  int CONTEXTS          = 32,
    localparam int CONTEXTS_PER_USER = CONTEXTS / 4
) (
    input  logic                      clk,
    input  logic                      rst_n,
    input  logic                      test_mode,

    // Ring crossing
    input  logic                      ring_req,
    input  logic                      ring_write,
    input  logic [7:0]                ring_addr,
    input  logic [31:0]               ring_wdata,
    output logic                      core_ack,
    output logic                      core_ack_error,
    output logic [31:0]               core_rdata,

    // Sample writes
    input  logic                      sample_valid,
    input  logic [31:0]               sample_index,
    input  logic [31:0]               sample_count,

    // User control
    output logic [3:0]                user_load,
    output logic [3:0]                user_stop,
    output logic [3:0][14:0]          pn_i_init,
    output logic [3:0][14:0]          pn_q_init,
    output logic [3:0][41:0]          lc_init,
    output logic [3:0][10:0]          chip_init,
    output logic [3:0][1:0]           interlace_init,
    output logic [CONTEXTS-1:0][7:0]  ctx_offset,

    // Live settings
    output logic [3:0][41:0]          lc_mask_i,
    output logic [3:0][41:0]          lc_mask_q,
    output logic [CONTEXTS-1:0]       ctx_enable,
    output logic [3:0][3:0]           data_shift,
    output logic [3:0][3:0]           sym_shift,
    output logic [25:0]               ack_threshold,
    output logic [3:0]                track_log2,
    output logic [15:0]               track_threshold,

    // Status
    input  logic [3:0]                user_active,
    input  logic [3:0]                spread_fault,
    input  logic [1:0]                tap_increment,
    input  logic [CONTEXTS-1:0][15:0] ctx_pos,
    input  logic                      ack_overflow,
    input  logic                      res_overflow,
    input  logic                      evt_overflow,
    input  logic                      cmd_rejected
);

    localparam int USERS = 4;

    localparam logic [31:0] BLOCK_ID = 32'h524C_4401;

    localparam logic [7:0] ADDR_ID           = 8'h00;
    localparam logic [7:0] ADDR_STATUS       = 8'h01;
    localparam logic [7:0] ADDR_TAP_COUNT    = 8'h02;
    localparam logic [7:0] ADDR_SAMPLE_COUNT = 8'h03;
    localparam logic [7:0] ADDR_ACK_THRESH   = 8'h04;
    localparam logic [7:0] ADDR_TRACK        = 8'h05;
    localparam logic [7:0] ADDR_USER_ACTIVE  = 8'h06;

    localparam logic [3:0] USER_CTRL      = 4'h0;
    localparam logic [3:0] START_SAMPLE   = 4'h1;
    localparam logic [3:0] PN_STATE       = 4'h2;
    localparam logic [3:0] LC_STATE_LO    = 4'h3;
    localparam logic [3:0] LC_STATE_HI    = 4'h4;
    localparam logic [3:0] MASK_I_LO      = 4'h5;
    localparam logic [3:0] MASK_I_HI      = 4'h6;
    localparam logic [3:0] MASK_Q_LO      = 4'h7;
    localparam logic [3:0] MASK_Q_HI      = 4'h8;
    localparam logic [3:0] SLOT_POS       = 4'h9;
    localparam logic [3:0] SCALE          = 4'hA;
    localparam logic [3:0] CONTEXT_ENABLE = 4'hB;
    localparam logic [3:0] OFFSET_FIRST   = 4'hC;

    // ------------------------------------------------------------------------
    // Ring request crossing
    // ------------------------------------------------------------------------

    typedef enum logic [1:0] {
        LINK_IDLE,
        LINK_ACCESS,
        LINK_READ,
        LINK_RELEASE
    } link_state_t;

    logic        request_sync;
    logic [1:0]  startup;
    logic        running;
    link_state_t link_state;
    logic        access_write;
    logic [7:0]  access_addr;
    logic [31:0] access_wdata;
    logic        access_enable;
    logic        access_clk;

    // The handshake side of the crossing is kept out of the core reset, so a
    // core reset never drops an acknowledge or its read data while the ring
    // node may still be sampling them. The request synchronizer is free
    // running for the same reason.
    rld_sync u_request_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (ring_req),
        .q     (request_sync)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            startup <= '0;
        end else begin
            startup <= {startup[0], 1'b1};
        end
    end

    // Every gate of the unit is open in reset. A simulation that starts in
    // reset sees no falling edge of rst_n, and its clear then needs a clock.
    assign access_enable = ((link_state == LINK_IDLE) & request_sync) | ~rst_n;

    rld_clock_gate u_access_gate (
        .clk         (clk),
        .enable      (access_enable),
        .test_enable (test_mode),
        .gated_clk   (access_clk)
    );

    always_ff @(posedge access_clk or negedge rst_n) begin
        if (!rst_n) begin
            access_write <= 1'b0;
            access_addr  <= '0;
            access_wdata <= '0;
        end else begin
            access_write <= ring_write;
            access_addr  <= ring_addr;
            access_wdata <= ring_wdata;
        end
    end

    access_gate_open: assert property (@(posedge clk) disable iff (!rst_n)
        ((((link_state == LINK_IDLE) & request_sync) ? {ring_write, ring_addr, ring_wdata}
                                                    : {access_write, access_addr, access_wdata})
         == {access_write, access_addr, access_wdata}) || access_enable);

    assign running = startup[1];

    // A request seen while the core is in reset, or in its first two cycles
    // after it, is acknowledged with an error and makes no access.
    always_ff @(posedge clk) begin
        if (~request_sync) begin
            link_state     <= LINK_IDLE;
            core_ack       <= 1'b0;
            core_ack_error <= 1'b0;
        end else begin
            case (link_state)
                LINK_IDLE: begin
                    if (running) begin
                        link_state <= LINK_ACCESS;
                    end else begin
                        core_ack       <= 1'b1;
                        core_ack_error <= 1'b1;
                        link_state     <= LINK_RELEASE;
                    end
                end
                LINK_ACCESS: begin
                    if (~running) begin
                        core_ack       <= 1'b1;
                        core_ack_error <= 1'b1;
                        link_state     <= LINK_RELEASE;
                    end else if (access_write) begin
                        core_ack       <= 1'b1;
                        core_ack_error <= 1'b0;
                        link_state     <= LINK_RELEASE;
                    end else begin
                        link_state <= LINK_READ;
                    end
                end
                LINK_READ: begin
                    core_ack       <= 1'b1;
                    core_ack_error <= ~running;
                    link_state     <= LINK_RELEASE;
                end
                default: begin
                    link_state <= LINK_RELEASE;
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Write decode
    // ------------------------------------------------------------------------

    logic                  write_strobe;
    logic                  global_write;
    logic [USERS-1:0]      user_write;
    logic [3:0]            user_reg;

    assign write_strobe = (link_state == LINK_ACCESS) & access_write & running;
    assign global_write = write_strobe & (access_addr[7:4] == 4'h0);
    assign user_reg     = access_addr[3:0];

    for (genvar u = 0; u < USERS; u++) begin : g_user_write
        assign user_write[u] = write_strobe & (access_addr[7:4] == 4'(u + 1));
    end

    // ------------------------------------------------------------------------
    // Global registers
    // ------------------------------------------------------------------------

    logic [7:0]  status;
    logic [7:0]  status_set;
    logic [31:0] tap_count;
    logic [3:0]  track_write_log2;

    assign status_set = {cmd_rejected, evt_overflow, res_overflow, ack_overflow, spread_fault};

    // Out-of-range periods are clamped when written
    always_comb begin
        track_write_log2 = access_wdata[3:0];
        if (access_wdata[3:0] < 4'd4) begin
            track_write_log2 = 4'd4;
        end else if (access_wdata[3:0] > 4'd11) begin
            track_write_log2 = 4'd11;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status    <= '0;
            tap_count <= '0;
        end else begin
            // New events win over a clear in the same cycle
            if (global_write & (access_addr[3:0] == ADDR_STATUS[3:0])) begin
                status <= (status & ~access_wdata[7:0]) | status_set;
            end else begin
                status <= status | status_set;
            end

            // Taps of the clearing cycle are kept
            if (global_write & (access_addr[3:0] == ADDR_TAP_COUNT[3:0])) begin
                tap_count <= 32'(tap_increment);
            end else begin
                tap_count <= tap_count + 32'(tap_increment);
            end
        end
    end

    // ACK threshold
    logic ack_threshold_enable;
    logic ack_threshold_clk;

    assign ack_threshold_enable = (global_write & (access_addr[3:0] == ADDR_ACK_THRESH[3:0])) | ~rst_n;

    rld_clock_gate u_ack_threshold_gate (
        .clk         (clk),
        .enable      (ack_threshold_enable),
        .test_enable (test_mode),
        .gated_clk   (ack_threshold_clk)
    );

    always_ff @(posedge ack_threshold_clk or negedge rst_n) begin
        if (!rst_n) begin
            ack_threshold <= '0;
        end else begin
            ack_threshold <= access_wdata[25:0];
        end
    end

    ack_threshold_gate_open: assert property (@(posedge clk) disable iff (!rst_n)
        (((global_write & (access_addr[3:0] == ADDR_ACK_THRESH[3:0])) ? access_wdata[25:0] : ack_threshold)
         == ack_threshold) || ack_threshold_enable);

    // Tracking settings
    logic track_enable;
    logic track_clk;

    assign track_enable = (global_write & (access_addr[3:0] == ADDR_TRACK[3:0])) | ~rst_n;

    rld_clock_gate u_track_gate (
        .clk         (clk),
        .enable      (track_enable),
        .test_enable (test_mode),
        .gated_clk   (track_clk)
    );

    always_ff @(posedge track_clk or negedge rst_n) begin
        if (!rst_n) begin
            track_log2      <= 4'd4;
            track_threshold <= '0;
        end else begin
            track_log2      <= track_write_log2;
            track_threshold <= access_wdata[31:16];
        end
    end

    track_gate_open: assert property (@(posedge clk) disable iff (!rst_n)
        (((global_write & (access_addr[3:0] == ADDR_TRACK[3:0])) ? {track_write_log2, access_wdata[31:16]}
                                                                 : {track_log2, track_threshold})
         == {track_log2, track_threshold}) || track_enable);

    // ------------------------------------------------------------------------
    // User registers
    // ------------------------------------------------------------------------

    logic [USERS-1:0]                        armed;
    logic [USERS-1:0][31:0]                  start_sample;
    logic [USERS-1:0][CONTEXTS_PER_USER-1:0] user_enable;
    logic [USERS-1:0]                        stop_write;
    logic [USERS-1:0]                        start_write;

    for (genvar u = 0; u < USERS; u++) begin : g_user
        localparam int LAST_REG = int'(OFFSET_FIRST) + (CONTEXTS_PER_USER - 1) / 4;

        logic                         control_write;
        logic [LAST_REG:START_SAMPLE] register_enable;
        logic [LAST_REG:START_SAMPLE] register_clk;

        assign control_write  = user_write[u] & (user_reg == USER_CTRL);
        assign start_write[u] = control_write & access_wdata[0];
        assign stop_write[u]  = control_write & access_wdata[1];

        // A stop written in the cycle of the start sample cancels the start
        assign user_load[u] = sample_valid & armed[u] & (sample_index == start_sample[u]) & ~stop_write[u];
        assign user_stop[u] = stop_write[u];

        assign ctx_enable[u*CONTEXTS_PER_USER +: CONTEXTS_PER_USER] = user_enable[u];

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                armed[u] <= 1'b0;
            end else begin
                // Stop first, then start, so both together re-arm a stopped user
                if (start_write[u]) begin
                    armed[u] <= 1'b1;
                end else if (stop_write[u] | user_load[u]) begin
                    armed[u] <= 1'b0;
                end
            end
        end

        // One clock gate for each register address of the user
        for (genvar r = START_SAMPLE; r <= LAST_REG; r++) begin : g_register_gate
            assign register_enable[r] = (user_write[u] & (user_reg == 4'(r))) | ~rst_n;

            rld_clock_gate u_register_gate (
                .clk         (clk),
                .enable      (register_enable[r]),
                .test_enable (test_mode),
                .gated_clk   (register_clk[r])
            );
        end

        always_ff @(posedge register_clk[START_SAMPLE] or negedge rst_n) begin
            if (!rst_n) begin
                start_sample[u] <= '0;
            end else begin
                start_sample[u] <= access_wdata;
            end
        end

        start_sample_gate_open: assert property (@(posedge clk) disable iff (!rst_n)
            (((user_write[u] & (user_reg == START_SAMPLE)) ? access_wdata : start_sample[u])
             == start_sample[u])
            || register_enable[START_SAMPLE]);

        always_ff @(posedge register_clk[PN_STATE] or negedge rst_n) begin
            if (!rst_n) begin
                pn_i_init[u] <= '0;
                pn_q_init[u] <= '0;
            end else begin
                pn_i_init[u] <= access_wdata[14:0];
                pn_q_init[u] <= access_wdata[30:16];
            end
        end

        pn_state_gate_open: assert property (@(posedge clk) disable iff (!rst_n)
            (((user_write[u] & (user_reg == PN_STATE)) ? {access_wdata[14:0], access_wdata[30:16]} : {pn_i_init[u], pn_q_init[u]})
             == {pn_i_init[u], pn_q_init[u]})
            || register_enable[PN_STATE]);

        always_ff @(posedge register_clk[LC_STATE_LO] or negedge rst_n) begin
            if (!rst_n) begin
                lc_init[u][31:0] <= '0;
            end else begin
                lc_init[u][31:0] <= access_wdata;
            end
        end

        lc_state_lo_gate_open: assert property (@(posedge clk) disable iff (!rst_n)
            (((user_write[u] & (user_reg == LC_STATE_LO)) ? access_wdata : lc_init[u][31:0])
             == lc_init[u][31:0])
            || register_enable[LC_STATE_LO]);

        always_ff @(posedge register_clk[LC_STATE_HI] or negedge rst_n) begin
            if (!rst_n) begin
                lc_init[u][41:32] <= '0;
            end else begin
                lc_init[u][41:32] <= access_wdata[9:0];
            end
        end

        lc_state_hi_gate_open: assert property (@(posedge clk) disable iff (!rst_n)
            (((user_write[u] & (user_reg == LC_STATE_HI)) ? access_wdata[9:0] : lc_init[u][41:32])
             == lc_init[u][41:32])
            || register_enable[LC_STATE_HI]);

        always_ff @(posedge register_clk[MASK_I_LO] or negedge rst_n) begin
            if (!rst_n) begin
                lc_mask_i[u][31:0] <= '0;
            end else begin
                lc_mask_i[u][31:0] <= access_wdata;
            end
        end

        mask_i_lo_gate_open: assert property (@(posedge clk) disable iff (!rst_n)
            (((user_write[u] & (user_reg == MASK_I_LO)) ? access_wdata : lc_mask_i[u][31:0])
             == lc_mask_i[u][31:0])
            || register_enable[MASK_I_LO]);

        always_ff @(posedge register_clk[MASK_I_HI] or negedge rst_n) begin
            if (!rst_n) begin
                lc_mask_i[u][41:32] <= '0;
            end else begin
                lc_mask_i[u][41:32] <= access_wdata[9:0];
            end
        end

        mask_i_hi_gate_open: assert property (@(posedge clk) disable iff (!rst_n)
            (((user_write[u] & (user_reg == MASK_I_HI)) ? access_wdata[9:0] : lc_mask_i[u][41:32])
             == lc_mask_i[u][41:32])
            || register_enable[MASK_I_HI]);

        always_ff @(posedge register_clk[MASK_Q_LO] or negedge rst_n) begin
            if (!rst_n) begin
                lc_mask_q[u][31:0] <= '0;
            end else begin
                lc_mask_q[u][31:0] <= access_wdata;
            end
        end

        mask_q_lo_gate_open: assert property (@(posedge clk) disable iff (!rst_n)
            (((user_write[u] & (user_reg == MASK_Q_LO)) ? access_wdata : lc_mask_q[u][31:0])
             == lc_mask_q[u][31:0])
            || register_enable[MASK_Q_LO]);

        always_ff @(posedge register_clk[MASK_Q_HI] or negedge rst_n) begin
            if (!rst_n) begin
                lc_mask_q[u][41:32] <= '0;
            end else begin
                lc_mask_q[u][41:32] <= access_wdata[9:0];
            end
        end

        mask_q_hi_gate_open: assert property (@(posedge clk) disable iff (!rst_n)
            (((user_write[u] & (user_reg == MASK_Q_HI)) ? access_wdata[9:0] : lc_mask_q[u][41:32])
             == lc_mask_q[u][41:32])
            || register_enable[MASK_Q_HI]);

        always_ff @(posedge register_clk[SLOT_POS] or negedge rst_n) begin
            if (!rst_n) begin
                chip_init[u]      <= '0;
                interlace_init[u] <= '0;
            end else begin
                chip_init[u]      <= access_wdata[10:0];
                interlace_init[u] <= (access_wdata[17:16] == 2'd3) ? 2'd0 : access_wdata[17:16];
            end
        end

        slot_pos_gate_open: assert property (@(posedge clk) disable iff (!rst_n)
            (((user_write[u] & (user_reg == SLOT_POS)) ? {access_wdata[10:0], ((access_wdata[17:16] == 2'd3) ? 2'd0 : access_wdata[17:16])} : {chip_init[u], interlace_init[u]})
             == {chip_init[u], interlace_init[u]})
            || register_enable[SLOT_POS]);

        always_ff @(posedge register_clk[SCALE] or negedge rst_n) begin
            if (!rst_n) begin
                data_shift[u] <= '0;
                sym_shift[u]  <= '0;
            end else begin
                data_shift[u] <= access_wdata[3:0];
                sym_shift[u]  <= access_wdata[11:8];
            end
        end

        scale_gate_open: assert property (@(posedge clk) disable iff (!rst_n)
            (((user_write[u] & (user_reg == SCALE)) ? {access_wdata[3:0], access_wdata[11:8]} : {data_shift[u], sym_shift[u]})
             == {data_shift[u], sym_shift[u]})
            || register_enable[SCALE]);

        always_ff @(posedge register_clk[CONTEXT_ENABLE] or negedge rst_n) begin
            if (!rst_n) begin
                user_enable[u] <= '0;
            end else begin
                user_enable[u] <= access_wdata[CONTEXTS_PER_USER-1:0];
            end
        end

        context_enable_gate_open: assert property (@(posedge clk) disable iff (!rst_n)
            (((user_write[u] & (user_reg == CONTEXT_ENABLE)) ? access_wdata[CONTEXTS_PER_USER-1:0] : user_enable[u])
             == user_enable[u])
            || register_enable[CONTEXT_ENABLE]);

        // Context offsets, four a register
        for (genvar l = 0; l < CONTEXTS_PER_USER; l++) begin : g_offset
            localparam logic [3:0] OFFSET_REG = OFFSET_FIRST + 4'(l / 4);
            localparam int         OFFSET_LSB = 8 * (l % 4);

            always_ff @(posedge register_clk[OFFSET_REG] or negedge rst_n) begin
                if (!rst_n) begin
                    ctx_offset[u*CONTEXTS_PER_USER + l] <= '0;
                end else begin
                    ctx_offset[u*CONTEXTS_PER_USER + l] <= access_wdata[OFFSET_LSB +: 8];
                end
            end

            offset_gate_open: assert property (@(posedge clk) disable iff (!rst_n)
                (((user_write[u] & (user_reg == OFFSET_REG)) ? access_wdata[OFFSET_LSB +: 8]
                                                             : ctx_offset[u*CONTEXTS_PER_USER + l])
                 == ctx_offset[u*CONTEXTS_PER_USER + l]) || register_enable[OFFSET_REG]);
        end
    end

    // ------------------------------------------------------------------------
    // Read path, two stages
    // ------------------------------------------------------------------------

    logic [USERS-1:0][15:0][31:0] user_view;
    logic [USERS-1:0][2:0][31:0]  offset_view;
    logic [31:0]                  global_view;
    logic [31:0]                  global_read;
    logic [31:0]                  user_read;
    logic [15:0]                  position_read;
    logic [1:0]                   read_class;
    logic [1:0]                   read_user;
    logic [15:0][31:0]            read_view;

    assign read_user = access_addr[5:4] - 2'd1;
    assign read_view = user_view[read_user];

    for (genvar u = 0; u < USERS; u++) begin : g_user_view
        always_comb begin
            user_view[u]                 = '0;
            user_view[u][USER_CTRL]      = {30'd0, user_active[u], armed[u]};
            user_view[u][START_SAMPLE]   = start_sample[u];
            user_view[u][PN_STATE]       = {1'b0, pn_q_init[u], 1'b0, pn_i_init[u]};
            user_view[u][LC_STATE_LO]    = lc_init[u][31:0];
            user_view[u][LC_STATE_HI]    = {22'd0, lc_init[u][41:32]};
            user_view[u][MASK_I_LO]      = lc_mask_i[u][31:0];
            user_view[u][MASK_I_HI]      = {22'd0, lc_mask_i[u][41:32]};
            user_view[u][MASK_Q_LO]      = lc_mask_q[u][31:0];
            user_view[u][MASK_Q_HI]      = {22'd0, lc_mask_q[u][41:32]};
            user_view[u][SLOT_POS]       = {14'd0, interlace_init[u], 5'd0, chip_init[u]};
            user_view[u][SCALE]          = {20'd0, sym_shift[u], 4'd0, data_shift[u]};
            user_view[u][CONTEXT_ENABLE] = 32'(user_enable[u]);
            user_view[u][OFFSET_FIRST]   = offset_view[u][0];
            user_view[u][OFFSET_FIRST+1] = offset_view[u][1];
            user_view[u][OFFSET_FIRST+2] = offset_view[u][2];
        end

        for (genvar b = 0; b < 12; b++) begin : g_offset_view
            if (b < CONTEXTS_PER_USER) begin : g_used
                assign offset_view[u][b/4][8*(b%4) +: 8] = ctx_offset[u*CONTEXTS_PER_USER + b];
            end else begin : g_unused
                assign offset_view[u][b/4][8*(b%4) +: 8] = 8'd0;
            end
        end
    end

    always_comb begin
        case (access_addr[3:0])
            ADDR_ID[3:0]:           global_view = BLOCK_ID;
            ADDR_STATUS[3:0]:       global_view = {24'd0, status};
            ADDR_TAP_COUNT[3:0]:    global_view = tap_count;
            ADDR_SAMPLE_COUNT[3:0]: global_view = sample_count;
            ADDR_ACK_THRESH[3:0]:   global_view = {6'd0, ack_threshold};
            ADDR_TRACK[3:0]:        global_view = {track_threshold, 12'd0, track_log2};
            ADDR_USER_ACTIVE[3:0]:  global_view = {28'd0, user_active};
            default:                global_view = '0;
        endcase
    end

    logic read_enable;
    logic read_clk;

    assign read_enable = (link_state == LINK_ACCESS) | ~rst_n;

    rld_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_enable),
        .test_enable (test_mode),
        .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk or negedge rst_n) begin
        if (!rst_n) begin
            global_read   <= '0;
            user_read     <= '0;
            position_read <= '0;
            read_class    <= '0;
        end else begin
            global_read <= global_view;
            user_read   <= '0;
            if ((access_addr[7:4] != 4'h0) & (access_addr[7:4] <= 4'(USERS))) begin
                user_read <= read_view[access_addr[3:0]];
            end
            position_read <= '0;
            if (access_addr[6:0] < 7'(CONTEXTS)) begin
                position_read <= ctx_pos[access_addr[6:0]];
            end
            read_class <= access_addr[7] ? 2'd2 : ((access_addr[7:4] == 4'h0) ? 2'd0 : 2'd1);
        end
    end

    // The registers are loaded in every access cycle
    read_gate_open: assert property (@(posedge clk) disable iff (!rst_n)
        (link_state != LINK_ACCESS) || read_enable);

    logic        rdata_enable;
    logic        rdata_clk;
    logic [31:0] rdata_next;

    assign rdata_enable = link_state == LINK_READ;

    always_comb begin
        if (running) begin
            case (read_class)
                2'd0:    rdata_next = global_read;
                2'd1:    rdata_next = user_read;
                default: rdata_next = {16'd0, position_read};
            endcase
        end else begin
            rdata_next = '0;
        end
    end

    rld_clock_gate u_rdata_gate (
        .clk         (clk),
        .enable      (rdata_enable),
        .test_enable (test_mode),
        .gated_clk   (rdata_clk)
    );

    always_ff @(posedge rdata_clk) begin
        core_rdata <= rdata_next;
    end

    // No reset here, so the check runs from the first edge
    rdata_gate_open: assert property (@(posedge clk)
        (((link_state == LINK_READ) ? rdata_next : core_rdata) == core_rdata) || rdata_enable);

endmodule
