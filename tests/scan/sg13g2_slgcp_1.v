// ============================================================================
// sg13g2_slgcp_1.v    Clock gate model for own simulations
// ============================================================================

// The kit's Liberty describes this cell only as an integrated clock gate, so
// Yosys leaves it out, and its Verilog model routes every input through the
// timing check's delayed nets, which neither simulator here drives.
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
