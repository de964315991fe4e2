// ============================================================================
// rld_reset_sync.sv    Reset synchronizer, assertion and release
// ============================================================================

module rld_reset_sync (
    input  logic clk,
    input  logic rst_pin_n,
    input  logic test_mode,
    output logic rst_early_n,
    output logic rst_n
);

    // These three flops have no clear of their own. Both edges of the pin
    // are taken on a clock edge, so no flop of the domain changes between
    // edges when the pin falls.
    logic reset_meta;
    logic reset_sync;
    logic reset_late;

    always_ff @(posedge clk) begin
        reset_meta <= rst_pin_n;
        reset_sync <= reset_meta;
        reset_late <= reset_sync;
    end

    // Test bypass
    assign rst_early_n = test_mode ? rst_pin_n : reset_sync;
    assign rst_n       = test_mode ? rst_pin_n : reset_late;

endmodule
