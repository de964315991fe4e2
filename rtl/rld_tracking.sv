// ============================================================================
// rld_tracking.sv    Early-minus-late time tracking and slips
// ============================================================================

module rld_tracking #(
    parameter  int CONTEXTS  = 32,
    localparam int CTX_WIDTH = $clog2(CONTEXTS)
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 test_mode,
    input  logic [3:0]           user_start,

    // configuration
    input  logic [3:0]           track_log2,
    input  logic [15:0]          track_threshold,

    // early minus late from weighting
    input  logic                 pair_valid,
    input  logic [CTX_WIDTH-1:0] pair_ctx,
    input  logic [10:0]          pair_chip,
    input  logic [11:0]          pair_diff,

    // slip decision to the scheduler
    output logic                 slip_valid,
    output logic [CTX_WIDTH-1:0] slip_ctx,
    output logic [1:0]           slip_value
);

    localparam int CONTEXTS_PER_USER = CONTEXTS / 4;

    // Up to 2048 chips of +/-2044 each, so 23 bits never overflow
    localparam int ACC_WIDTH = 23;

    // ------------------------------------------------------------------------
    // Period mask
    // ------------------------------------------------------------------------
    // The register block clamps the period to 2^4 .. 2^11 chips.
    logic [10:0] period_mask;

    assign period_mask = 11'((12'd1 << track_log2) - 12'd1);

    // ------------------------------------------------------------------------
    // Accumulators
    // ------------------------------------------------------------------------
    logic signed [ACC_WIDTH-1:0] accumulator [CONTEXTS];

    logic                        read_valid;
    logic [CTX_WIDTH-1:0]        read_ctx;
    logic                        read_boundary;
    logic signed [11:0]          read_diff;
    logic signed [ACC_WIDTH-1:0] read_value;
    logic signed [ACC_WIDTH-1:0] total;

    assign total = read_value + ACC_WIDTH'(read_diff);

    // Every gate is open in reset. A simulation that starts in reset sees no
    // falling edge of rst_n, and its clear then needs a clock.
    for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
        localparam int USER = c / CONTEXTS_PER_USER;

        logic update;
        logic accumulator_enable;
        logic gated_clk;

        assign update             = read_valid && (read_ctx == CTX_WIDTH'(c));
        assign accumulator_enable = user_start[USER] | update | ~rst_n;

        rld_clock_gate u_accumulator_gate (
            .clk         (clk),
            .enable      (accumulator_enable),
            .test_enable (test_mode),
            .gated_clk   (gated_clk)
        );

        always_ff @(posedge gated_clk or negedge rst_n) begin
            if (!rst_n) begin
                accumulator[c] <= '0;
            end else if (user_start[USER] || read_boundary) begin
                accumulator[c] <= '0;
            end else begin
                accumulator[c] <= total;
            end
        end

        accumulator_gate_open: assert property (@(posedge clk) disable iff (!rst_n)
            ((user_start[USER] ? '0 : update ? (read_boundary ? '0 : total) : accumulator[c])
             == accumulator[c]) || accumulator_enable);
    end

    // ------------------------------------------------------------------------
    // Read stage
    // ------------------------------------------------------------------------
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid    <= 1'b0;
            read_ctx      <= '0;
            read_boundary <= 1'b0;
            read_diff     <= '0;
            read_value    <= '0;
        end else begin
            read_valid    <= pair_valid;
            read_ctx      <= pair_ctx;
            read_boundary <= (pair_chip & period_mask) == period_mask;
            read_diff     <= pair_diff;
            read_value    <= accumulator[pair_ctx];
        end
    end

    // ------------------------------------------------------------------------
    // Slip decision
    // ------------------------------------------------------------------------
    // An early-heavy sum moves the context one half-chip earlier.
    logic signed [ACC_WIDTH:0] threshold;

    assign threshold = (ACC_WIDTH + 1)'(track_threshold);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slip_valid <= 1'b0;
            slip_ctx   <= '0;
            slip_value <= '0;
        end else begin
            slip_valid <= read_valid && read_boundary;
            slip_ctx   <= read_ctx;
            if ((ACC_WIDTH + 1)'(total) > threshold) begin
                slip_value <= 2'b11;
            end else if ((ACC_WIDTH + 1)'(total) < -threshold) begin
                slip_value <= 2'b01;
            end else begin
                slip_value <= 2'b00;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------
    // The scheduler never sends one context in consecutive cycles, so the
    // read stage needs no bypass from the write.
    period_in_range: assert property (@(posedge clk) disable iff (!rst_n)
        (track_log2 >= 4'd4) && (track_log2 <= 4'd11));

    no_back_to_back: assert property (@(posedge clk) disable iff (!rst_n)
        !(pair_valid && read_valid && (pair_ctx == read_ctx)));

endmodule
