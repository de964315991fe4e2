// ============================================================================
// scan_shift_tb.sv    Shift test of every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

    localparam int    CHAINS      = 8;
    localparam int    MAX_LENGTH  = 8192;
    localparam int    EXTRA_SHIFT = 64;
    localparam real   SHIFT_HALF  = 20.0;

    // ------------------------------------------------------------------------
    // Design ports
    // ------------------------------------------------------------------------
    logic         clk = 1'b0;
    logic         ring_clk = 1'b0;
    logic         rst_n = 1'b1;
    logic         ring_rst_n = 1'b1;
    logic         scan_en = 1'b1;
    logic         test_mode = 1'b1;
    logic [7:0]   scan_in = '0;
    logic [7:0]   scan_out;

    logic [31:0]  ant_data = '0;
    logic         ant_strobe = 1'b0;
    logic [127:0] txbus_in_data = '0;
    logic         txbus_in_valid = 1'b0;
    logic [127:0] txbus_out_data;
    logic         txbus_out_valid;
    logic [63:0]  soft_data;
    logic [1:0]   soft_user;
    logic [1:0]   soft_interlace;
    logic         soft_last;
    logic         soft_valid;
    logic         soft_ready = 1'b0;
    logic [31:0]  mac_res_data;
    logic         mac_res_valid;
    logic         mac_res_ready = 1'b0;
    logic [31:0]  mac_cmd_data = '0;
    logic         mac_cmd_valid = 1'b0;
    logic         mac_cmd_ready;
    logic [15:0]  ring_in_data = '0;
    logic         ring_in_valid = 1'b0;
    logic [15:0]  ring_out_data;
    logic         ring_out_valid;

    rld_top dut (.*);

    // Both clocks shift in phase at 40 ns, as the tester drives them
    always #(SHIFT_HALF) clk = ~clk;
    always #(SHIFT_HALF) ring_clk = ~ring_clk;

    // ------------------------------------------------------------------------
    // Chain lengths and inversions from the netlist trace
    // ------------------------------------------------------------------------
    int   length [CHAINS];
    bit   invert [CHAINS];
    bit   sent   [CHAINS][MAX_LENGTH * 2 + EXTRA_SHIFT + 1];
    int   errors [CHAINS];
    int   longest;
    int   cycles;
    int   value;

    initial begin
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
                $display("SCAN FAIL: no length given for chain %0d", chain);
                $finish;
            end
            if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
                $display("SCAN FAIL: chain %0d length %0d is out of range", chain, length[chain]);
                $finish;
            end
            value = 0;
            void'($value$plusargs($sformatf("invert%0d=%%d", chain), value));
            invert[chain] = value[0];
            errors[chain] = 0;
            longest = (length[chain] > longest) ? length[chain] : longest;
        end
        cycles = 2 * longest + EXTRA_SHIFT;
    end

    // ------------------------------------------------------------------------
    // Pattern
    // ------------------------------------------------------------------------
    // One 32-bit Galois LFSR a chain, each started from its own seed.
    logic [31:0] lfsr [CHAINS];

    function automatic logic [31:0] lfsr_step(logic [31:0] state);
        return state[0] ? ((state >> 1) ^ 32'hA300_0001) : (state >> 1);
    endfunction

    // ------------------------------------------------------------------------
    // Shift and compare
    // ------------------------------------------------------------------------
    // scan_in changes and scan_out is sampled at the falling edge, half a
    // period away from the shifting edge. The bit sent before rising edge n
    // reaches the last flop at rising edge n + length - 1 and is seen at the
    // falling edge after it.
    initial begin
        for (int chain = 0; chain < CHAINS; chain++) begin
            lfsr[chain] = 32'h1234_5678 ^ (32'h9E37_79B9 * (chain + 1));
        end

        @(negedge clk);
        for (int edge_count = 0; edge_count <= cycles; edge_count++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (edge_count >= length[chain]) begin
                    if (scan_out[chain] !== (sent[chain][edge_count - length[chain]] ^ invert[chain])) begin
                        if (errors[chain] < 4) begin
                            $display("chain %0d: bit %0d came out as %b after %0d edges",
                                     chain, edge_count - length[chain], scan_out[chain], edge_count);
                        end
                        errors[chain]++;
                    end
                end
                sent[chain][edge_count] = lfsr[chain][0];
                scan_in[chain] = lfsr[chain][0];
                lfsr[chain] = lfsr_step(lfsr[chain]);
            end
            @(negedge clk);
        end

        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("CHAIN %0d LENGTH %0d CHECKED %0d ERRORS %0d %s", chain, length[chain],
                     cycles + 1 - length[chain], errors[chain], errors[chain] ? "FAIL" : "PASS");
        end
        $display("SHIFT DONE after %0d edges", cycles);
        $finish;
    end

endmodule
