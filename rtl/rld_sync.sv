// ============================================================================
// rld_sync.sv    Two-flop synchronizer
// ============================================================================

module rld_sync #(
    parameter int WIDTH = 1
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);

    logic [WIDTH-1:0] stage_meta;
    logic [WIDTH-1:0] stage_sync;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_meta <= '0;
            stage_sync <= '0;
        end else begin
            stage_meta <= d;
            stage_sync <= stage_meta;
        end
    end

    assign q = stage_sync;

endmodule
