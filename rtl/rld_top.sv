// ============================================================================
// rld_top.sv    Reverse-link demodulator, block top level
// ============================================================================

module rld_top #(
    parameter  int CONTEXTS  = 32,
    localparam int CTX_WIDTH = $clog2(CONTEXTS)
) (
    // Clocks, resets and test
    input  logic         clk,
    input  logic         rst_n,
    input  logic         ring_clk,
    input  logic         ring_rst_n,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic         scan_en,
    input  logic [7:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic         test_mode,
    output logic [7:0]   scan_out,

    // West edge
    input  logic [31:0]  ant_data,
    input  logic         ant_strobe,
    output logic [127:0] txbus_out_data,
    output logic         txbus_out_valid,

    // East edge
    input  logic [127:0] txbus_in_data,
    input  logic         txbus_in_valid,
    output logic [63:0]  soft_data,
    output logic [1:0]   soft_user,
    output logic [1:0]   soft_interlace,
    output logic         soft_last,
    output logic         soft_valid,
    input  logic         soft_ready,

    // North edge
    output logic [31:0]  mac_res_data,
    output logic         mac_res_valid,
    input  logic         mac_res_ready,
    input  logic [31:0]  mac_cmd_data,
    input  logic         mac_cmd_valid,
    output logic         mac_cmd_ready,

    // South edge
    input  logic [15:0]  ring_in_data,
    input  logic         ring_in_valid,
    output logic [15:0]  ring_out_data,
    output logic         ring_out_valid
);

    localparam int RAMS = 6;

    // Only 32 contexts keep every ACK within its latency when positions slip
    if (CONTEXTS != 32) begin : g_contexts_check
        $fatal(1, "CONTEXTS is %0d, and only 32 is supported", CONTEXTS);
    end

    // Chains are stitched in the layout flow
    assign scan_out = '0;

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    logic core_rst_early_n;
    logic core_in_reset;

    // The unit assertions take the core reset as their disable condition
    /* verilator lint_off SYNCASYNCNET */
    logic core_rst_n;
    /* verilator lint_on SYNCASYNCNET */

    logic ring_domain_rst_early_n;
    logic ring_domain_rst_n;

    rld_reset_sync u_core_reset (
        .clk         (clk),
        .rst_pin_n   (rst_n),
        .test_mode   (test_mode),
        .rst_early_n (core_rst_early_n),
        .rst_n       (core_rst_n)
    );

    rld_reset_sync u_ring_reset (
        .clk         (ring_clk),
        .rst_pin_n   (ring_rst_n),
        .test_mode   (test_mode),
        .rst_early_n (ring_domain_rst_early_n),
        .rst_n       (ring_domain_rst_n)
    );

    assign core_in_reset = ~core_rst_n;

    // ------------------------------------------------------------------------
    // Pass-through
    // ------------------------------------------------------------------------

    rld_passthru u_passthru (
        .clk             (clk),
        .test_mode       (test_mode),
        .txbus_in_data   (txbus_in_data),
        .txbus_in_valid  (txbus_in_valid),
        .txbus_out_data  (txbus_out_data),
        .txbus_out_valid (txbus_out_valid)
    );

    // ------------------------------------------------------------------------
    // Samples and window memories
    // ------------------------------------------------------------------------

    logic        sample_valid;
    logic [31:0] sample_index;
    logic [31:0] sample_count;
    logic        win_we;
    logic [7:0]  win_addr;
    logic [31:0] win_data;

    logic [1:0]       win_rd_en;
    logic [1:0][7:0]  win_rd_addr;
    logic [1:0][31:0] win_rd_data;

    rld_sample_in u_sample_in (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .ant_data     (ant_data),
        .ant_strobe   (ant_strobe),
        .sample_valid (sample_valid),
        .sample_index (sample_index),
        .sample_count (sample_count),
        .win_we       (win_we),
        .win_addr     (win_addr),
        .win_data     (win_data)
    );

    rld_window_ram u_window0 (
        .clk       (clk),
        .rd_en     (win_rd_en[0]),
        .rd_addr   (win_rd_addr[0]),
        .rd_data   (win_rd_data[0]),
        .wr_en     (win_we),
        .wr_addr   (win_addr),
        .wr_data   (win_data),
        .test_mode (test_mode)
    );

    rld_window_ram u_window1 (
        .clk       (clk),
        .rd_en     (win_rd_en[1]),
        .rd_addr   (win_rd_addr[1]),
        .rd_data   (win_rd_data[1]),
        .wr_en     (win_we),
        .wr_addr   (win_addr),
        .wr_data   (win_data),
        .test_mode (test_mode)
    );

    // ------------------------------------------------------------------------
    // Registers and ring
    // ------------------------------------------------------------------------

    logic [3:0]                user_load;
    logic [3:0]                user_stop;
    logic [3:0][14:0]          pn_i_init;
    logic [3:0][14:0]          pn_q_init;
    logic [3:0][41:0]          lc_init;
    logic [3:0][10:0]          chip_init;
    logic [3:0][1:0]           interlace_init;
    logic [CONTEXTS-1:0][7:0]  ctx_offset;
    logic [3:0][41:0]          lc_mask_i;
    logic [3:0][41:0]          lc_mask_q;
    logic [CONTEXTS-1:0]       ctx_enable;
    logic [3:0][3:0]           data_shift;
    logic [3:0][3:0]           sym_shift;
    logic [25:0]               ack_threshold;
    logic [3:0]                track_log2;
    logic [15:0]               track_threshold;

    logic [3:0]                user_active;
    logic [3:0]                spread_fault;
    logic [1:0]                tap_increment;
    logic [CONTEXTS-1:0][15:0] ctx_pos;
    logic                      ack_overflow;
    logic                      res_overflow;
    logic                      evt_overflow;
    logic                      cmd_rejected;

    logic        ring_req;
    logic        ring_write;
    logic [7:0]  ring_addr;
    logic [31:0] ring_wdata;
    logic        core_ack;
    logic        core_ack_error;
    logic [31:0] core_rdata;

    rld_ring_node u_ring_node (
        .ring_clk       (ring_clk),
        .rst_early_n    (ring_domain_rst_early_n),
        .rst_n          (ring_domain_rst_n),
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
        .core_in_reset  (core_in_reset)
    );

    rld_regs #(
        .CONTEXTS (CONTEXTS)
    ) u_regs (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .test_mode       (test_mode),
        .ring_req        (ring_req),
        .ring_write      (ring_write),
        .ring_addr       (ring_addr),
        .ring_wdata      (ring_wdata),
        .core_ack        (core_ack),
        .core_ack_error  (core_ack_error),
        .core_rdata      (core_rdata),
        .sample_valid    (sample_valid),
        .sample_index    (sample_index),
        .sample_count    (sample_count),
        .user_load       (user_load),
        .user_stop       (user_stop),
        .pn_i_init       (pn_i_init),
        .pn_q_init       (pn_q_init),
        .lc_init         (lc_init),
        .chip_init       (chip_init),
        .interlace_init  (interlace_init),
        .ctx_offset      (ctx_offset),
        .lc_mask_i       (lc_mask_i),
        .lc_mask_q       (lc_mask_q),
        .ctx_enable      (ctx_enable),
        .data_shift      (data_shift),
        .sym_shift       (sym_shift),
        .ack_threshold   (ack_threshold),
        .track_log2      (track_log2),
        .track_threshold (track_threshold),
        .user_active     (user_active),
        .spread_fault    (spread_fault),
        .tap_increment   (tap_increment),
        .ctx_pos         (ctx_pos),
        .ack_overflow    (ack_overflow),
        .res_overflow    (res_overflow),
        .evt_overflow    (evt_overflow),
        .cmd_rejected    (cmd_rejected)
    );

    // ------------------------------------------------------------------------
    // Codes and scheduler
    // ------------------------------------------------------------------------

    logic [3:0]       user_start;
    logic [3:0]       chip_step;
    logic [3:0][1:0]  code_now;
    logic [3:0][1:0]  code_prev;
    logic [3:0][10:0] chip_index;
    logic [3:0][1:0]  chip_interlace;

    logic                 slip_valid;
    logic [CTX_WIDTH-1:0] slip_ctx;
    logic [1:0]           slip_value;

    logic [1:0]                tap_valid;
    logic [1:0][CTX_WIDTH-1:0] tap_ctx;
    logic [1:0][1:0]           tap_type;
    logic [1:0][1:0]           tap_user;
    logic [1:0][10:0]          tap_chip;
    logic [1:0][1:0]           tap_interlace;
    logic [1:0]                tap_antenna;
    logic [1:0][1:0]           tap_code;
    logic [1:0]                tap_zero;
    logic [1:0]                tap_enable;
    logic [1:0]                tap_last;
    logic [1:0][7:0]           tap_addr;

    rld_code_gen u_code_gen (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .test_mode      (test_mode),
        .user_start     (user_start),
        .chip_step      (chip_step),
        .pn_i_init      (pn_i_init),
        .pn_q_init      (pn_q_init),
        .lc_init        (lc_init),
        .chip_init      (chip_init),
        .interlace_init (interlace_init),
        .lc_mask_i      (lc_mask_i),
        .lc_mask_q      (lc_mask_q),
        .code_now       (code_now),
        .code_prev      (code_prev),
        .chip_index     (chip_index),
        .chip_interlace (chip_interlace)
    );

    rld_scheduler #(
        .CONTEXTS (CONTEXTS)
    ) u_scheduler (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .test_mode      (test_mode),
        .sample_valid   (sample_valid),
        .sample_index   (sample_index),
        .user_load      (user_load),
        .user_stop      (user_stop),
        .ctx_offset     (ctx_offset),
        .ctx_enable     (ctx_enable),
        .user_start     (user_start),
        .user_active    (user_active),
        .spread_fault   (spread_fault),
        .tap_increment  (tap_increment),
        .ctx_pos        (ctx_pos),
        .chip_step      (chip_step),
        .code_now       (code_now),
        .code_prev      (code_prev),
        .chip_index     (chip_index),
        .chip_interlace (chip_interlace),
        .slip_valid     (slip_valid),
        .slip_ctx       (slip_ctx),
        .slip_value     (slip_value),
        .tap_valid      (tap_valid),
        .tap_ctx        (tap_ctx),
        .tap_type       (tap_type),
        .tap_user       (tap_user),
        .tap_chip       (tap_chip),
        .tap_interlace  (tap_interlace),
        .tap_antenna    (tap_antenna),
        .tap_code       (tap_code),
        .tap_zero       (tap_zero),
        .tap_enable     (tap_enable),
        .tap_last       (tap_last),
        .tap_addr       (tap_addr)
    );

    // ------------------------------------------------------------------------
    // Lanes and finger-state file
    // ------------------------------------------------------------------------

    logic [1:0][CTX_WIDTH-1:0] rf_rd_next_ctx;
    logic [1:0][CTX_WIDTH-1:0] rf_rd_ctx;
    logic [1:0][39:0]          rf_rd_data;
    logic [1:0][19:0]          rf_rd_est;
    logic [1:0]                rf_wr_next_en;
    logic [1:0][CTX_WIDTH-1:0] rf_wr_next_ctx;
    logic [1:0][39:0]          rf_wr_data;

    logic [1:0]                lane_valid;
    logic [1:0][CTX_WIDTH-1:0] lane_ctx;
    logic [1:0][1:0]           lane_type;
    logic [1:0][1:0]           lane_user;
    logic [1:0][10:0]          lane_chip;
    logic [1:0][1:0]           lane_interlace;
    logic [1:0]                lane_last;
    logic [1:0][9:0]           lane_y_i;
    logic [1:0][9:0]           lane_y_q;
    logic [1:0][9:0]           lane_est_i;
    logic [1:0][9:0]           lane_est_q;

    rld_lane #(
        .CONTEXTS (CONTEXTS)
    ) u_lane0 (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .tap_valid      (tap_valid[0]),
        .tap_ctx        (tap_ctx[0]),
        .tap_type       (tap_type[0]),
        .tap_user       (tap_user[0]),
        .tap_chip       (tap_chip[0]),
        .tap_interlace  (tap_interlace[0]),
        .tap_antenna    (tap_antenna[0]),
        .tap_code       (tap_code[0]),
        .tap_zero       (tap_zero[0]),
        .tap_enable     (tap_enable[0]),
        .tap_last       (tap_last[0]),
        .tap_addr       (tap_addr[0]),
        .win_rd_en      (win_rd_en[0]),
        .win_rd_addr    (win_rd_addr[0]),
        .win_rd_data    (win_rd_data[0]),
        .rf_rd_next_ctx (rf_rd_next_ctx[0]),
        .rf_rd_ctx      (rf_rd_ctx[0]),
        .rf_rd_data     (rf_rd_data[0]),
        .rf_rd_est      (rf_rd_est[0]),
        .rf_wr_next_en  (rf_wr_next_en[0]),
        .rf_wr_next_ctx (rf_wr_next_ctx[0]),
        .rf_wr_data     (rf_wr_data[0]),
        .out_valid      (lane_valid[0]),
        .out_ctx        (lane_ctx[0]),
        .out_type       (lane_type[0]),
        .out_user       (lane_user[0]),
        .out_chip       (lane_chip[0]),
        .out_interlace  (lane_interlace[0]),
        .out_last       (lane_last[0]),
        .out_y_i        (lane_y_i[0]),
        .out_y_q        (lane_y_q[0]),
        .out_est_i      (lane_est_i[0]),
        .out_est_q      (lane_est_q[0])
    );

    rld_lane #(
        .CONTEXTS (CONTEXTS)
    ) u_lane1 (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .tap_valid      (tap_valid[1]),
        .tap_ctx        (tap_ctx[1]),
        .tap_type       (tap_type[1]),
        .tap_user       (tap_user[1]),
        .tap_chip       (tap_chip[1]),
        .tap_interlace  (tap_interlace[1]),
        .tap_antenna    (tap_antenna[1]),
        .tap_code       (tap_code[1]),
        .tap_zero       (tap_zero[1]),
        .tap_enable     (tap_enable[1]),
        .tap_last       (tap_last[1]),
        .tap_addr       (tap_addr[1]),
        .win_rd_en      (win_rd_en[1]),
        .win_rd_addr    (win_rd_addr[1]),
        .win_rd_data    (win_rd_data[1]),
        .rf_rd_next_ctx (rf_rd_next_ctx[1]),
        .rf_rd_ctx      (rf_rd_ctx[1]),
        .rf_rd_data     (rf_rd_data[1]),
        .rf_rd_est      (rf_rd_est[1]),
        .rf_wr_next_en  (rf_wr_next_en[1]),
        .rf_wr_next_ctx (rf_wr_next_ctx[1]),
        .rf_wr_data     (rf_wr_data[1]),
        .out_valid      (lane_valid[1]),
        .out_ctx        (lane_ctx[1]),
        .out_type       (lane_type[1]),
        .out_user       (lane_user[1]),
        .out_chip       (lane_chip[1]),
        .out_interlace  (lane_interlace[1]),
        .out_last       (lane_last[1]),
        .out_y_i        (lane_y_i[1]),
        .out_y_q        (lane_y_q[1]),
        .out_est_i      (lane_est_i[1]),
        .out_est_q      (lane_est_q[1])
    );

    rld_finger_rf #(
        .CONTEXTS (CONTEXTS)
    ) u_finger_rf (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .test_mode  (test_mode),
        .user_start (user_start),
        .rd_next_ctx (rf_rd_next_ctx),
        .rd_ctx      (rf_rd_ctx),
        .rd_data     (rf_rd_data),
        .rd_est      (rf_rd_est),
        .wr_next_en  (rf_wr_next_en),
        .wr_next_ctx (rf_wr_next_ctx),
        .wr_data     (rf_wr_data)
    );

    // ------------------------------------------------------------------------
    // Weighting and tracking
    // ------------------------------------------------------------------------

    logic                 pair_valid;
    logic [CTX_WIDTH-1:0] pair_ctx;
    logic [10:0]          pair_chip;
    logic [11:0]          pair_diff;

    logic        res_valid;
    logic [1:0]  res_user;
    logic [10:0] res_chip;
    logic [1:0]  res_interlace;
    logic [17:0] res_data_i;
    logic [17:0] res_data_q;
    logic [19:0] res_rri;
    logic [19:0] res_drc;
    logic [25:0] res_ack;

    rld_weighting #(
        .CONTEXTS (CONTEXTS)
    ) u_weighting (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .test_mode     (test_mode),
        .user_start    (user_start),
        .in_valid      (lane_valid),
        .in_ctx        (lane_ctx),
        .in_type       (lane_type),
        .in_user       (lane_user),
        .in_chip       (lane_chip),
        .in_interlace  (lane_interlace),
        .in_last       (lane_last),
        .in_y_i        (lane_y_i),
        .in_y_q        (lane_y_q),
        .in_est_i      (lane_est_i),
        .in_est_q      (lane_est_q),
        .pair_valid    (pair_valid),
        .pair_ctx      (pair_ctx),
        .pair_chip     (pair_chip),
        .pair_diff     (pair_diff),
        .res_valid     (res_valid),
        .res_user      (res_user),
        .res_chip      (res_chip),
        .res_interlace (res_interlace),
        .res_data_i    (res_data_i),
        .res_data_q    (res_data_q),
        .res_rri       (res_rri),
        .res_drc       (res_drc),
        .res_ack       (res_ack)
    );

    rld_tracking #(
        .CONTEXTS (CONTEXTS)
    ) u_tracking (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .test_mode       (test_mode),
        .user_start      (user_start),
        .track_log2      (track_log2),
        .track_threshold (track_threshold),
        .pair_valid      (pair_valid),
        .pair_ctx        (pair_ctx),
        .pair_chip       (pair_chip),
        .pair_diff       (pair_diff),
        .slip_valid      (slip_valid),
        .slip_ctx        (slip_ctx),
        .slip_value      (slip_value)
    );

    // ------------------------------------------------------------------------
    // Decoder, MAC port and H-ARQ
    // ------------------------------------------------------------------------

    logic        ack_push;
    logic [31:0] ack_word;
    logic        res_push;
    logic [31:0] res_word;
    logic        evt_push;
    logic [31:0] evt_word;

    logic       arm_valid;
    logic [1:0] arm_user;
    logic [1:0] arm_interlace;
    logic [1:0] arm_length;
    logic       arm_first;
    logic       stream_valid;
    logic [1:0] stream_user;
    logic [1:0] stream_interlace;
    logic       stream_format;
    logic       stream_take;

    logic [RAMS-1:0]       ram_en;
    logic [RAMS-1:0]       ram_we;
    logic [RAMS-1:0][9:0]  ram_addr;
    logic [63:0]           ram_wdata;
    logic [RAMS-1:0][63:0] ram_rdata;

    rld_decoder u_decoder (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .test_mode     (test_mode),
        .res_valid     (res_valid),
        .res_user      (res_user),
        .res_chip      (res_chip),
        .res_interlace (res_interlace),
        .res_rri       (res_rri),
        .res_drc       (res_drc),
        .res_ack       (res_ack),
        .sym_shift     (sym_shift),
        .ack_threshold (ack_threshold),
        .user_start    (user_start),
        .ack_push      (ack_push),
        .ack_word      (ack_word),
        .res_push      (res_push),
        .res_word      (res_word)
    );

    rld_mac_port u_mac_port (
        .clk              (clk),
        .rst_early_n      (core_rst_early_n),
        .rst_n            (core_rst_n),
        .test_mode        (test_mode),
        .mac_res_data     (mac_res_data),
        .mac_res_valid    (mac_res_valid),
        .mac_res_ready    (mac_res_ready),
        .mac_cmd_data     (mac_cmd_data),
        .mac_cmd_valid    (mac_cmd_valid),
        .mac_cmd_ready    (mac_cmd_ready),
        .ack_push         (ack_push),
        .ack_word         (ack_word),
        .res_push         (res_push),
        .res_word         (res_word),
        .evt_push         (evt_push),
        .evt_word         (evt_word),
        .arm_valid        (arm_valid),
        .arm_user         (arm_user),
        .arm_interlace    (arm_interlace),
        .arm_length       (arm_length),
        .arm_first        (arm_first),
        .stream_valid     (stream_valid),
        .stream_user      (stream_user),
        .stream_interlace (stream_interlace),
        .stream_format    (stream_format),
        .stream_take      (stream_take),
        .ack_overflow     (ack_overflow),
        .res_overflow     (res_overflow),
        .evt_overflow     (evt_overflow),
        .cmd_rejected     (cmd_rejected)
    );

    rld_harq u_harq (
        .clk              (clk),
        .rst_early_n      (core_rst_early_n),
        .rst_n            (core_rst_n),
        .test_mode        (test_mode),
        .res_valid        (res_valid),
        .res_user         (res_user),
        .res_chip         (res_chip),
        .res_interlace    (res_interlace),
        .res_data_i       (res_data_i),
        .res_data_q       (res_data_q),
        .data_shift       (data_shift),
        .user_start       (user_start),
        .user_stop        (user_stop),
        .arm_valid        (arm_valid),
        .arm_user         (arm_user),
        .arm_interlace    (arm_interlace),
        .arm_length       (arm_length),
        .arm_first        (arm_first),
        .stream_valid     (stream_valid),
        .stream_user      (stream_user),
        .stream_interlace (stream_interlace),
        .stream_format    (stream_format),
        .stream_take      (stream_take),
        .evt_push         (evt_push),
        .evt_word         (evt_word),
        .soft_data        (soft_data),
        .soft_user        (soft_user),
        .soft_interlace   (soft_interlace),
        .soft_last        (soft_last),
        .soft_valid       (soft_valid),
        .soft_ready       (soft_ready),
        .ram_en           (ram_en),
        .ram_we           (ram_we),
        .ram_addr         (ram_addr),
        .ram_wdata        (ram_wdata),
        .ram_rdata        (ram_rdata)
    );

    // ------------------------------------------------------------------------
    // Soft-symbol memories
    // ------------------------------------------------------------------------

    rld_harq_ram u_harq0 (
        .clk       (clk),
        .en        (ram_en[0]),
        .we        (ram_we[0]),
        .addr      (ram_addr[0]),
        .wdata     (ram_wdata),
        .rdata     (ram_rdata[0]),
        .test_mode (test_mode)
    );

    rld_harq_ram u_harq1 (
        .clk       (clk),
        .en        (ram_en[1]),
        .we        (ram_we[1]),
        .addr      (ram_addr[1]),
        .wdata     (ram_wdata),
        .rdata     (ram_rdata[1]),
        .test_mode (test_mode)
    );

    rld_harq_ram u_harq2 (
        .clk       (clk),
        .en        (ram_en[2]),
        .we        (ram_we[2]),
        .addr      (ram_addr[2]),
        .wdata     (ram_wdata),
        .rdata     (ram_rdata[2]),
        .test_mode (test_mode)
    );

    rld_harq_ram u_harq3 (
        .clk       (clk),
        .en        (ram_en[3]),
        .we        (ram_we[3]),
        .addr      (ram_addr[3]),
        .wdata     (ram_wdata),
        .rdata     (ram_rdata[3]),
        .test_mode (test_mode)
    );

    rld_harq_ram u_harq4 (
        .clk       (clk),
        .en        (ram_en[4]),
        .we        (ram_we[4]),
        .addr      (ram_addr[4]),
        .wdata     (ram_wdata),
        .rdata     (ram_rdata[4]),
        .test_mode (test_mode)
    );

    rld_harq_ram u_harq5 (
        .clk       (clk),
        .en        (ram_en[5]),
        .we        (ram_we[5]),
        .addr      (ram_addr[5]),
        .wdata     (ram_wdata),
        .rdata     (ram_rdata[5]),
        .test_mode (test_mode)
    );

endmodule
