// ============================================================================
// rld_harq_ram.sv    Soft-symbol SRAM wrapper, 1024 x 64
// ============================================================================

module rld_harq_ram (
    input  logic        clk,
    input  logic        en,
    input  logic        we,
    input  logic [9:0]  addr,
    input  logic [63:0] wdata,
    output logic [63:0] rdata,
    input  logic        test_mode
);

    logic        read_pending;
    logic        capture_clk;
    logic [63:0] sram_dout;

    // ------------------------------------------------------------------------
    // Macro
    // ------------------------------------------------------------------------

    RM_IHPSG13_1P_1024x64_c2_bm_bist u_sram (
        .A_CLK       (clk),
        .A_MEN       (en),
        .A_WEN       (en & we),
        .A_REN       (en & ~we),
        .A_ADDR      (addr),
        .A_DIN       (wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (sram_dout),
        .A_BM        ({64{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (10'd0),
        .A_BIST_DIN  (64'd0),
        .A_BIST_BM   (64'd0)
    );

    // ------------------------------------------------------------------------
    // Capture flops
    // ------------------------------------------------------------------------

    // No reset on the read flag: it is part of the capture stage and holds a
    // defined value after the first clock edge, since en is low in reset.
    always_ff @(posedge clk) begin
        read_pending <= en & ~we;
    end

    rld_clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (read_pending),
        .test_enable (test_mode),
        .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        rdata <= sram_dout;
    end

endmodule
