// ============================================================================
// xprop_tb.sv    Known control outputs after reset, four-state
// ============================================================================

`timescale 1ns/1ps

module xprop_tb;

    localparam real CORE_HALF   = 9.2477 / 2.0;
    localparam real RING_HALF   = 25.0;
    localparam int  RESET_EDGES = 16;
    localparam int  IDLE_EDGES  = 400;
    localparam int  ACT_EDGES   = 3;

    // ------------------------------------------------------------------------
    // Design ports
    // ------------------------------------------------------------------------
    logic         clk = 1'b0;
    logic         ring_clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         ring_rst_n = 1'b0;
    logic         scan_en = 1'b0;
    logic         test_mode = 1'b0;
    logic [7:0]   scan_in;
    logic [7:0]   scan_out;

    logic [31:0]  ant_data;
    logic         ant_strobe;
    logic [127:0] txbus_in_data;
    logic         txbus_in_valid;
    logic [127:0] txbus_out_data;
    logic         txbus_out_valid;
    logic [63:0]  soft_data;
    logic [1:0]   soft_user;
    logic [1:0]   soft_interlace;
    logic         soft_last;
    logic         soft_valid;
    logic         soft_ready;
    logic [31:0]  mac_res_data;
    logic         mac_res_valid;
    logic         mac_res_ready;
    logic [31:0]  mac_cmd_data;
    logic         mac_cmd_valid;
    logic         mac_cmd_ready;
    logic [15:0]  ring_in_data;
    logic         ring_in_valid;
    logic [15:0]  ring_out_data;
    logic         ring_out_valid;

    rld_top dut (.*);

    always #(CORE_HALF) clk = ~clk;
    always #(RING_HALF) ring_clk = ~ring_clk;

    // ------------------------------------------------------------------------
    // Inputs
    // ------------------------------------------------------------------------
    // With +inputs=x every input but the clocks, resets and test pins is X
    // during reset, and the data inputs stay X while their valid is low.
    bit unknown_inputs;
    string inputs_kind;

    task automatic drive_reset_inputs();
        scan_in        = unknown_inputs ? 'x : '0;
        ant_data       = unknown_inputs ? 'x : '0;
        ant_strobe     = unknown_inputs ? 'x : '0;
        txbus_in_data  = unknown_inputs ? 'x : '0;
        txbus_in_valid = unknown_inputs ? 'x : '0;
        soft_ready     = unknown_inputs ? 'x : '0;
        mac_res_ready  = unknown_inputs ? 'x : '0;
        mac_cmd_data   = unknown_inputs ? 'x : '0;
        mac_cmd_valid  = unknown_inputs ? 'x : '0;
        ring_in_data   = unknown_inputs ? 'x : '0;
        ring_in_valid  = unknown_inputs ? 'x : '0;
    endtask

    task automatic drive_idle_inputs();
        scan_in        = unknown_inputs ? 'x : '0;
        ant_data       = unknown_inputs ? 'x : '0;
        ant_strobe     = 1'b0;
        txbus_in_data  = unknown_inputs ? 'x : '0;
        txbus_in_valid = 1'b0;
        soft_ready     = 1'b1;
        mac_res_ready  = 1'b1;
        mac_cmd_data   = unknown_inputs ? 'x : '0;
        mac_cmd_valid  = 1'b0;
        ring_in_data   = unknown_inputs ? 'x : '0;
        ring_in_valid  = 1'b0;
    endtask

    // ------------------------------------------------------------------------
    // Control outputs
    // ------------------------------------------------------------------------
    int core_edges = 0;
    int ring_edges = 0;
    int core_checked = 0;
    int ring_checked = 0;
    int unknowns = 0;

    task automatic check_known(string name, logic [7:0] value, int width);
        for (int bit_index = 0; bit_index < width; bit_index++) begin
            if ($isunknown(value[bit_index])) begin
                if (unknowns < 10) begin
                    $display("%0.3f ns: %s bit %0d is %b", $realtime, name, bit_index, value[bit_index]);
                end
                unknowns++;
            end
        end
    endtask

    // Assertion messages before this line come from flops that reset has not
    // cleared yet, and the run script does not count them.
    always @(negedge clk) begin
        if (core_edges == ACT_EDGES) begin
            $display("XPROP CHECKS START");
        end
    end

    // Each domain's outputs are checked from the third edge after its pin
    // falls, which is when the port flops have been cleared through D.
    // txbus_out_valid has no reset and shows txbus_in_valid of two edges
    // before, so it is checked where that input was known.
    logic [1:0] pass_valid_known = 2'b00;

    always @(posedge clk) begin
        core_edges++;
        if (core_edges > ACT_EDGES) begin
            check_known("mac_res_valid",   8'(mac_res_valid),   1);
            check_known("mac_cmd_ready",   8'(mac_cmd_ready),   1);
            check_known("soft_valid",      8'(soft_valid),      1);
            check_known("soft_last",       8'(soft_last),       1);
            if (pass_valid_known[1]) begin
                check_known("txbus_out_valid", 8'(txbus_out_valid), 1);
            end
            check_known("scan_out",        scan_out,            7);
            core_checked++;
        end
        pass_valid_known = {pass_valid_known[0], !$isunknown(txbus_in_valid)};
    end

    always @(posedge ring_clk) begin
        ring_edges++;
        if (ring_edges > ACT_EDGES) begin
            check_known("ring_out_valid", 8'(ring_out_valid), 1);
            check_known("scan_out[7]",    8'(scan_out[7]),    1);
            ring_checked++;
        end
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    initial begin
        if (!$value$plusargs("inputs=%s", inputs_kind)) begin
            inputs_kind = "x";
        end
        unknown_inputs = (inputs_kind == "x");
        drive_reset_inputs();

        // Both resets are asserted from time zero with the clocks running
        wait (core_edges >= RESET_EDGES && ring_edges > ACT_EDGES);
        @(negedge clk);
        drive_idle_inputs();
        @(negedge clk);
        rst_n = 1'b1;
        @(negedge ring_clk);
        ring_rst_n = 1'b1;

        repeat (IDLE_EDGES) @(posedge clk);
        @(negedge clk);

        $display("FIGURE xprop_core_edges_checked %0d", core_checked);
        $display("FIGURE xprop_ring_edges_checked %0d", ring_checked);
        $display("FIGURE xprop_unknown_outputs %0d", unknowns);
        if (unknowns == 0 && core_checked > 0 && ring_checked > 0) begin
            $display("XPROP PASS inputs=%s", inputs_kind);
        end else begin
            $display("XPROP FAIL inputs=%s", inputs_kind);
        end
        $finish;
    end

    // Watchdog
    initial begin
        #1ms;
        $display("XPROP FAIL: watchdog");
        $finish;
    end

endmodule
