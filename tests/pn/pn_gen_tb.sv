// ============================================================================
// pn_gen_tb.sv    Short PN generators against the standard's chips
// ============================================================================

`timescale 1ns/1ps

module pn_gen_tb;

    localparam real HALF_PERIOD = 9.2477 / 2.0;
    localparam int  PERIOD      = 32768;
    localparam int  CHIPS       = 32;

    // ------------------------------------------------------------------------
    // Expected chips
    // ------------------------------------------------------------------------
    // The chips follow the standard's recursions
    // i(n) = i(n-15) ^ i(n-10) ^ i(n-8) ^ i(n-7) ^ i(n-6) ^ i(n-2) and
    // q(n) = q(n-15) ^ q(n-12) ^ q(n-11) ^ q(n-10) ^ q(n-9) ^ q(n-5) ^ q(n-4) ^ q(n-3)
    // with a 0 inserted after the run of 14 zeros. Each string starts with
    // bit 0 of the loaded state. State 0x4000 is the end of the run of 14
    // zeros, so its second chip is the inserted zero and its third a 1.
    localparam logic [3:0][14:0] START_I = {15'h1234, 15'h7FFF, 15'h0002, 15'h4000};
    localparam logic [3:0][14:0] START_Q = {15'h5A5A, 15'h7FFF, 15'h0002, 15'h4000};

    string chips_i [4] = '{"00101010010011101000110111100110",
                           "01010010011101000110111100110010",
                           "10011000111010011110110101110111",
                           "00010111000100001011010000000000"};
    string chips_q [4] = '{"00100111101011101011010011100010",
                           "00111101011101011010011100010100",
                           "10001010011010011011000101111001",
                           "01100001111001011010100001010111"};

    // ------------------------------------------------------------------------
    // Design under test
    // ------------------------------------------------------------------------
    logic             clk = 1'b0;
    logic             rst_n = 1'b0;
    logic [3:0]       user_start = '0;
    logic [3:0]       chip_step = '0;
    logic [3:0][1:0]  code_now;
    logic [3:0][1:0]  code_prev;
    logic [3:0][10:0] chip_index;
    logic [3:0][1:0]  chip_interlace;

    // A long-code state that is not zero, masked off
    rld_code_gen dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .test_mode      (1'b0),
        .user_start     (user_start),
        .chip_step      (chip_step),
        .pn_i_init      (START_I),
        .pn_q_init      (START_Q),
        .lc_init        ({4{42'h2AA_AAAA_AAAA}}),
        .chip_init      ('0),
        .interlace_init ('0),
        .lc_mask_i      ('0),
        .lc_mask_q      ('0),
        .code_now       (code_now),
        .code_prev      (code_prev),
        .chip_index     (chip_index),
        .chip_interlace (chip_interlace)
    );

    always #(HALF_PERIOD) clk = ~clk;

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------
    int failures = 0;
    int checks   = 0;

    task automatic check_chip(input int user, input int chip);
        logic expected_i;
        logic expected_q;
        expected_i = (chips_i[user][chip] == "1");
        expected_q = (chips_q[user][chip] == "1");
        checks++;
        if (code_now[user] !== {expected_q, expected_i}) begin
            failures++;
            $display("  user %0d chip %0d: code_now {Q,I} %b, expected %b%b", user, chip,
                     code_now[user], expected_q, expected_i);
        end
    endtask

    task automatic step_users();
        chip_step = 4'hF;
        @(negedge clk);
        chip_step = 4'h0;
    endtask

    // Each window holds the last 15 chips seen at code_now, newest in bit 0,
    // which is the generator's state. It starts as the loaded state.
    logic [3:0][14:0] window_i;
    logic [3:0][14:0] window_q;
    int               return_i [4];
    int               return_q [4];

    initial begin
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(negedge clk);

        // Load
        user_start = 4'hF;
        @(negedge clk);
        user_start = 4'h0;
        window_i = START_I;
        window_q = START_Q;
        for (int user = 0; user < 4; user++) begin
            return_i[user] = 0;
            return_q[user] = 0;
            check_chip(user, 0);
        end

        // Literal chips, with an idle cycle after each step
        for (int chip = 1; chip < CHIPS; chip++) begin
            step_users();
            for (int user = 0; user < 4; user++) begin
                check_chip(user, chip);
                window_i[user] = {window_i[user][13:0], code_now[user][0]};
                window_q[user] = {window_q[user][13:0], code_now[user][1]};
            end
            @(negedge clk);
            for (int user = 0; user < 4; user++) begin
                check_chip(user, chip);
            end
        end

        // Period, one step a cycle
        for (int chip = CHIPS; chip <= PERIOD; chip++) begin
            step_users();
            for (int user = 0; user < 4; user++) begin
                window_i[user] = {window_i[user][13:0], code_now[user][0]};
                window_q[user] = {window_q[user][13:0], code_now[user][1]};
                if (window_i[user] == START_I[user] && return_i[user] == 0) begin
                    return_i[user] = chip;
                end
                if (window_q[user] == START_Q[user] && return_q[user] == 0) begin
                    return_q[user] = chip;
                end
            end
        end

        for (int user = 0; user < 4; user++) begin
            checks += 2;
            $display("PN I from 0x%04h back after %0d chips, Q from 0x%04h back after %0d chips",
                     START_I[user], return_i[user], START_Q[user], return_q[user]);
            if (return_i[user] != PERIOD) begin
                failures++;
            end
            if (return_q[user] != PERIOD) begin
                failures++;
            end
        end

        $display("FIGURE pn_rtl_checks %0d", checks);
        $display("FIGURE pn_rtl_failures %0d", failures);
        if (failures == 0) begin
            $display("PN RTL PASS");
            $finish;
        end else begin
            $display("PN RTL FAIL: %0d of %0d checks", failures, checks);
            $fatal(1);
        end
    end

endmodule
