// ============================================================================
// rld_window_ram.sv    Sample window SRAM wrapper
// ============================================================================

module rld_window_ram (
    input  logic        clk,

    // port A, lane read
    input  logic        rd_en,
    input  logic [7:0]  rd_addr,
    output logic [31:0] rd_data,

    // port B, sample write
    input  logic        wr_en,
    input  logic [7:0]  wr_addr,
    input  logic [31:0] wr_data,

    // The capture flops run on the free clock, so the test enable of a
    // clock gate has nothing to drive here.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic        test_mode
    /* verilator lint_on UNUSEDSIGNAL */
);

    logic [31:0] sram_dout;

    // ------------------------------------------------------------------------
    // Macro
    // ------------------------------------------------------------------------
    RM_IHPSG13_2P_256x32_c2_bm_bist u_sram (
        .A_CLK       (clk),
        .A_MEN       (rd_en),
        .A_WEN       (1'b0),
        .A_REN       (rd_en),
        .A_ADDR      (rd_addr),
        .A_DIN       (32'd0),
        .A_DLY       (1'b1),
        .A_DOUT      (sram_dout),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0),
        .B_CLK       (clk),
        .B_MEN       (wr_en),
        .B_WEN       (wr_en),
        .B_REN       (1'b0),
        .B_ADDR      (wr_addr),
        .B_DIN       (wr_data),
        .B_DLY       (1'b1),
        .B_DOUT      (),
        .B_BM        ({32{1'b1}}),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (8'd0),
        .B_BIST_DIN  (32'd0),
        .B_BIST_BM   (32'd0)
    );

    // ------------------------------------------------------------------------
    // Capture flops
    // ------------------------------------------------------------------------
    // No reset, because these flops sit at the macro pins and hold read data
    // only. The lane ignores them until a read issued after reset returns.
    always_ff @(posedge clk) begin
        rd_data <= sram_dout;
    end

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------
    // The two ports have no conflict handling.
    no_port_conflict: assert property (@(posedge clk)
        !(rd_en && wr_en && (rd_addr == wr_addr)));

endmodule
