// ============================================================================
// rld_sample_in.sv    Antenna sample register and window write
// ============================================================================

module rld_sample_in (
    input  logic        clk,
    input  logic        rst_n,

    // antenna port
    input  logic [31:0] ant_data,
    input  logic        ant_strobe,

    // sample count
    output logic        sample_valid,
    output logic [31:0] sample_index,
    output logic [31:0] sample_count,

    // window write, both copies
    output logic        win_we,
    output logic [7:0]  win_addr,
    output logic [31:0] win_data
);

    // ------------------------------------------------------------------------
    // Port register
    // ------------------------------------------------------------------------
    logic        strobe_q;
    logic [31:0] data_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            strobe_q <= 1'b0;
            data_q   <= '0;
        end else begin
            strobe_q <= ant_strobe;
            if (ant_strobe) begin
                data_q <= ant_data;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Sample counter
    // ------------------------------------------------------------------------
    logic [31:0] count;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= '0;
        end else if (strobe_q) begin
            count <= count + 32'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Window write
    // ------------------------------------------------------------------------
    assign sample_valid = strobe_q;
    assign sample_index = count;
    assign sample_count = count;
    assign win_we       = strobe_q;
    assign win_addr     = count[7:0];
    assign win_data     = data_q;

endmodule
