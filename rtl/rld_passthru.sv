// ============================================================================
// rld_passthru.sv    Two-stage transmit bus pass-through
// ============================================================================

module rld_passthru (
    input  logic         clk,
    input  logic         test_mode,
    input  logic [127:0] txbus_in_data,
    input  logic         txbus_in_valid,
    output logic [127:0] txbus_out_data,
    output logic         txbus_out_valid
);

    logic         east_valid;
    logic [127:0] east_data;
    logic         east_clk;
    logic         west_clk;

    // ------------------------------------------------------------------------
    // Valid stages
    // ------------------------------------------------------------------------

    // No reset, so the bus keeps passing while the core is in reset
    always_ff @(posedge clk) begin
        east_valid      <= txbus_in_valid;
        txbus_out_valid <= east_valid;
    end

    // ------------------------------------------------------------------------
    // Data stages
    // ------------------------------------------------------------------------

    rld_clock_gate u_east_gate (
        .clk         (clk),
        .enable      (txbus_in_valid),
        .test_enable (test_mode),
        .gated_clk   (east_clk)
    );

    rld_clock_gate u_west_gate (
        .clk         (clk),
        .enable      (east_valid),
        .test_enable (test_mode),
        .gated_clk   (west_clk)
    );

    always_ff @(posedge east_clk) begin
        east_data <= txbus_in_data;
    end

    always_ff @(posedge west_clk) begin
        txbus_out_data <= east_data;
    end

endmodule
