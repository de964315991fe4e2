// ============================================================================
// sg13g2_slgcp_1.v    Clock gate model for simulation
// ============================================================================

// Yosys builds no model of this cell from the kit's Liberty, and the kit's
// Verilog model takes its inputs through the delayed nets of timing checks
// that Verilator ignores.
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);

    output GCLK;
    input  GATE;
    input  CLK;
    input  SCE;

    reg enable_latched;

    // Latch open while the clock is low
    always @(CLK or GATE or SCE) begin
        if (!CLK) begin
            enable_latched = GATE | SCE;
        end
    end

    assign GCLK = CLK & enable_latched;

endmodule
