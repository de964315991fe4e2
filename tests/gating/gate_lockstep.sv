// ============================================================================
// gate_lockstep.sv    Gated core against release 1.2, cycle by cycle
// ============================================================================

// Stands in for rld_top under the top-level testbench. The gated design drives
// the ports, and the release 1.2 design (modules renamed old_rld_*) runs
// beside it on the same inputs. Both are compared at every falling clk edge.
module rld_top #(
    parameter  int CONTEXTS  = 32,
    localparam int CTX_WIDTH = $clog2(CONTEXTS)
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         ring_clk,
    input  logic         ring_rst_n,
    input  logic         scan_en,
    input  logic [7:0]   scan_in,
    input  logic         test_mode,
    output logic [7:0]   scan_out,
    input  logic [31:0]  ant_data,
    input  logic         ant_strobe,
    output logic [127:0] txbus_out_data,
    output logic         txbus_out_valid,
    input  logic [127:0] txbus_in_data,
    input  logic         txbus_in_valid,
    output logic [63:0]  soft_data,
    output logic [1:0]   soft_user,
    output logic [1:0]   soft_interlace,
    output logic         soft_last,
    output logic         soft_valid,
    input  logic         soft_ready,
    output logic [31:0]  mac_res_data,
    output logic         mac_res_valid,
    input  logic         mac_res_ready,
    input  logic [31:0]  mac_cmd_data,
    input  logic         mac_cmd_valid,
    output logic         mac_cmd_ready,
    input  logic [15:0]  ring_in_data,
    input  logic         ring_in_valid,
    output logic [15:0]  ring_out_data,
    output logic         ring_out_valid
);

    // ------------------------------------------------------------------------
    // Both designs
    // ------------------------------------------------------------------------
    new_rld_top #(.CONTEXTS(CONTEXTS)) gated (.*);

    logic [7:0]   old_scan_out;
    logic [127:0] old_txbus_out_data;
    logic         old_txbus_out_valid;
    logic [63:0]  old_soft_data;
    logic [1:0]   old_soft_user;
    logic [1:0]   old_soft_interlace;
    logic         old_soft_last;
    logic         old_soft_valid;
    logic [31:0]  old_mac_res_data;
    logic         old_mac_res_valid;
    logic         old_mac_cmd_ready;
    logic [15:0]  old_ring_out_data;
    logic         old_ring_out_valid;

    old_rld_top #(.CONTEXTS(CONTEXTS)) reference (
        .clk             (clk),
        .rst_n           (rst_n),
        .ring_clk        (ring_clk),
        .ring_rst_n      (ring_rst_n),
        .scan_en         (scan_en),
        .scan_in         (scan_in),
        .test_mode       (test_mode),
        .scan_out        (old_scan_out),
        .ant_data        (ant_data),
        .ant_strobe      (ant_strobe),
        .txbus_out_data  (old_txbus_out_data),
        .txbus_out_valid (old_txbus_out_valid),
        .txbus_in_data   (txbus_in_data),
        .txbus_in_valid  (txbus_in_valid),
        .soft_data       (old_soft_data),
        .soft_user       (old_soft_user),
        .soft_interlace  (old_soft_interlace),
        .soft_last       (old_soft_last),
        .soft_valid      (old_soft_valid),
        .soft_ready      (soft_ready),
        .mac_res_data    (old_mac_res_data),
        .mac_res_valid   (old_mac_res_valid),
        .mac_res_ready   (mac_res_ready),
        .mac_cmd_data    (mac_cmd_data),
        .mac_cmd_valid   (mac_cmd_valid),
        .mac_cmd_ready   (old_mac_cmd_ready),
        .ring_in_data    (ring_in_data),
        .ring_in_valid   (ring_in_valid),
        .ring_out_data   (old_ring_out_data),
        .ring_out_valid  (old_ring_out_valid)
    );

    // ------------------------------------------------------------------------
    // Comparison state
    // ------------------------------------------------------------------------
    // With test_mode high every gate is open, so the gated registers of the
    // two designs part until the core reset clears them. core_rdata has no
    // reset and stays apart until the next read loads it.
    int     mismatches = 0;
    longint compares   = 0;
    longint cycles     = 0;
    bit     parted     = 1'b0;
    bit     rdata_parted = 1'b0;
    int     parted_differences = 0;
    longint parted_cycles      = 0;

    always @(posedge clk) begin
        cycles <= cycles + 1;
        if (test_mode) begin
            parted       <= 1'b1;
            rdata_parted <= 1'b1;
        end else begin
            if (!gated.core_rst_n && !reference.core_rst_n)
                parted <= 1'b0;
            if (reference.u_regs.link_state == 2'd2)
                rdata_parted <= 1'b0;
        end
    end

    task automatic differ(input string name, input logic [1023:0] gated_value,
                          input logic [1023:0] reference_value);
        if (gated_value !== reference_value && parted) begin
            parted_differences++;
            if (parted_differences <= 20)
                $display("LOCKSTEP AFTER TEST_MODE at %0t cycle %0d: %s", $time, cycles, name);
        end else if (gated_value !== reference_value) begin
            mismatches++;
            if (mismatches <= 40)
                $display("LOCKSTEP MISMATCH at %0t cycle %0d: %s gated %h release %h",
                         $time, cycles, name, gated_value, reference_value);
        end
    endtask

    // ------------------------------------------------------------------------
    // Ports and registers, mid cycle
    // ------------------------------------------------------------------------
    always @(negedge clk) begin
        // Between the fall of test_mode and the next core reset the
        // differences are counted apart and do not fail the run
        if (!test_mode) begin
            if (parted)
                parted_cycles++;
            else
                compares++;

            // Ports
            differ("txbus_out", {txbus_out_valid, txbus_out_data}, {old_txbus_out_valid, old_txbus_out_data});
            differ("soft port", {soft_valid, soft_last, soft_user, soft_interlace, soft_data},
                   {old_soft_valid, old_soft_last, old_soft_user, old_soft_interlace, old_soft_data});
            differ("mac port", {mac_res_valid, mac_res_data, mac_cmd_ready},
                   {old_mac_res_valid, old_mac_res_data, old_mac_cmd_ready});
            differ("ring port", {ring_out_valid, ring_out_data}, {old_ring_out_valid, old_ring_out_data});

            // Configuration registers
            differ("regs access", {gated.u_regs.access_write, gated.u_regs.access_addr, gated.u_regs.access_wdata},
                   {reference.u_regs.access_write, reference.u_regs.access_addr, reference.u_regs.access_wdata});
            differ("regs globals", {gated.u_regs.ack_threshold, gated.u_regs.track_log2, gated.u_regs.track_threshold,
                                    gated.u_regs.tap_count, gated.u_regs.status},
                   {reference.u_regs.ack_threshold, reference.u_regs.track_log2, reference.u_regs.track_threshold,
                    reference.u_regs.tap_count, reference.u_regs.status});
            differ("regs start", gated.u_regs.start_sample, reference.u_regs.start_sample);
            differ("regs codes", {gated.u_regs.pn_i_init, gated.u_regs.pn_q_init, gated.u_regs.lc_init},
                   {reference.u_regs.pn_i_init, reference.u_regs.pn_q_init, reference.u_regs.lc_init});
            differ("regs masks", {gated.u_regs.lc_mask_i, gated.u_regs.lc_mask_q},
                   {reference.u_regs.lc_mask_i, reference.u_regs.lc_mask_q});
            differ("regs user", {gated.u_regs.chip_init, gated.u_regs.interlace_init, gated.u_regs.data_shift,
                                 gated.u_regs.sym_shift, gated.u_regs.user_enable, gated.u_regs.armed},
                   {reference.u_regs.chip_init, reference.u_regs.interlace_init, reference.u_regs.data_shift,
                    reference.u_regs.sym_shift, reference.u_regs.user_enable, reference.u_regs.armed});
            differ("regs offsets", gated.u_regs.ctx_offset, reference.u_regs.ctx_offset);
            differ("regs read", {gated.u_regs.global_read, gated.u_regs.user_read, gated.u_regs.position_read,
                                 gated.u_regs.read_class},
                   {reference.u_regs.global_read, reference.u_regs.user_read, reference.u_regs.position_read,
                    reference.u_regs.read_class});
            if (!rdata_parted)
                differ("regs core_rdata", gated.u_regs.core_rdata, reference.u_regs.core_rdata);

            // Code generators
            differ("code_gen outputs", {gated.u_code_gen.code_now, gated.u_code_gen.code_prev,
                                        gated.u_code_gen.chip_index, gated.u_code_gen.chip_interlace},
                   {reference.u_code_gen.code_now, reference.u_code_gen.code_prev,
                    reference.u_code_gen.chip_index, reference.u_code_gen.chip_interlace});
            differ("code_gen user 0", {gated.u_code_gen.g_user[0].pn_i, gated.u_code_gen.g_user[0].pn_q,
                                       gated.u_code_gen.g_user[0].long_code, gated.u_code_gen.g_user[0].prev_bits},
                   {reference.u_code_gen.g_user[0].pn_i, reference.u_code_gen.g_user[0].pn_q,
                    reference.u_code_gen.g_user[0].long_code, reference.u_code_gen.g_user[0].prev_bits});
            differ("code_gen user 1", {gated.u_code_gen.g_user[1].pn_i, gated.u_code_gen.g_user[1].pn_q,
                                       gated.u_code_gen.g_user[1].long_code, gated.u_code_gen.g_user[1].prev_bits},
                   {reference.u_code_gen.g_user[1].pn_i, reference.u_code_gen.g_user[1].pn_q,
                    reference.u_code_gen.g_user[1].long_code, reference.u_code_gen.g_user[1].prev_bits});
            differ("code_gen user 2", {gated.u_code_gen.g_user[2].pn_i, gated.u_code_gen.g_user[2].pn_q,
                                       gated.u_code_gen.g_user[2].long_code, gated.u_code_gen.g_user[2].prev_bits},
                   {reference.u_code_gen.g_user[2].pn_i, reference.u_code_gen.g_user[2].pn_q,
                    reference.u_code_gen.g_user[2].long_code, reference.u_code_gen.g_user[2].prev_bits});
            differ("code_gen user 3", {gated.u_code_gen.g_user[3].pn_i, gated.u_code_gen.g_user[3].pn_q,
                                       gated.u_code_gen.g_user[3].long_code, gated.u_code_gen.g_user[3].prev_bits},
                   {reference.u_code_gen.g_user[3].pn_i, reference.u_code_gen.g_user[3].pn_q,
                    reference.u_code_gen.g_user[3].long_code, reference.u_code_gen.g_user[3].prev_bits});

            // Scheduler
            differ("scheduler positions", gated.u_scheduler.position, reference.u_scheduler.position);
            differ("scheduler slips", {gated.u_scheduler.slip_pending, gated.u_scheduler.slip_last},
                   {reference.u_scheduler.slip_pending, reference.u_scheduler.slip_last});
            differ("scheduler pass 0", {gated.u_scheduler.g_user[0].pass_new, gated.u_scheduler.g_user[0].pass_ref,
                                        gated.u_scheduler.g_user[0].max_delta, gated.u_scheduler.g_user[0].min_delta,
                                        gated.u_scheduler.g_user[0].pos_max, gated.u_scheduler.g_user[0].spread_bad},
                   {reference.u_scheduler.g_user[0].pass_new, reference.u_scheduler.g_user[0].pass_ref,
                    reference.u_scheduler.g_user[0].max_delta, reference.u_scheduler.g_user[0].min_delta,
                    reference.u_scheduler.g_user[0].pos_max, reference.u_scheduler.g_user[0].spread_bad});
            differ("scheduler pass 1", {gated.u_scheduler.g_user[1].pass_new, gated.u_scheduler.g_user[1].pass_ref,
                                        gated.u_scheduler.g_user[1].max_delta, gated.u_scheduler.g_user[1].min_delta,
                                        gated.u_scheduler.g_user[1].pos_max, gated.u_scheduler.g_user[1].spread_bad},
                   {reference.u_scheduler.g_user[1].pass_new, reference.u_scheduler.g_user[1].pass_ref,
                    reference.u_scheduler.g_user[1].max_delta, reference.u_scheduler.g_user[1].min_delta,
                    reference.u_scheduler.g_user[1].pos_max, reference.u_scheduler.g_user[1].spread_bad});
            differ("scheduler pass 2", {gated.u_scheduler.g_user[2].pass_new, gated.u_scheduler.g_user[2].pass_ref,
                                        gated.u_scheduler.g_user[2].max_delta, gated.u_scheduler.g_user[2].min_delta,
                                        gated.u_scheduler.g_user[2].pos_max, gated.u_scheduler.g_user[2].spread_bad},
                   {reference.u_scheduler.g_user[2].pass_new, reference.u_scheduler.g_user[2].pass_ref,
                    reference.u_scheduler.g_user[2].max_delta, reference.u_scheduler.g_user[2].min_delta,
                    reference.u_scheduler.g_user[2].pos_max, reference.u_scheduler.g_user[2].spread_bad});
            differ("scheduler pass 3", {gated.u_scheduler.g_user[3].pass_new, gated.u_scheduler.g_user[3].pass_ref,
                                        gated.u_scheduler.g_user[3].max_delta, gated.u_scheduler.g_user[3].min_delta,
                                        gated.u_scheduler.g_user[3].pos_max, gated.u_scheduler.g_user[3].spread_bad},
                   {reference.u_scheduler.g_user[3].pass_new, reference.u_scheduler.g_user[3].pass_ref,
                    reference.u_scheduler.g_user[3].max_delta, reference.u_scheduler.g_user[3].min_delta,
                    reference.u_scheduler.g_user[3].pos_max, reference.u_scheduler.g_user[3].spread_bad});

            // MAC port queues
            differ("mac_port ack queue", gated.u_mac_port.g_queue[0].entry, reference.u_mac_port.g_queue[0].entry);
            differ("mac_port result queue", gated.u_mac_port.g_queue[1].entry, reference.u_mac_port.g_queue[1].entry);
            differ("mac_port event queue", gated.u_mac_port.g_queue[2].entry, reference.u_mac_port.g_queue[2].entry);

            // Tracking accumulators
            for (int c = 0; c < CONTEXTS; c++)
                differ($sformatf("tracking accumulator %0d", c), 1024'(gated.u_tracking.accumulator[c]),
                       1024'(reference.u_tracking.accumulator[c]));

            // Weighting
            differ("weighting S8", {gated.u_weighting.chip_real, gated.u_weighting.chip_imag, gated.u_weighting.s8_user,
                                    gated.u_weighting.s8_chip, gated.u_weighting.s8_interlace},
                   {reference.u_weighting.chip_real, reference.u_weighting.chip_imag, reference.u_weighting.s8_user,
                    reference.u_weighting.s8_chip, reference.u_weighting.s8_interlace});
            differ("weighting S9", {gated.u_weighting.s9_user, gated.u_weighting.s9_chip, gated.u_weighting.s9_interlace,
                                    gated.u_weighting.s9_term_data_i, gated.u_weighting.s9_term_data_q,
                                    gated.u_weighting.s9_term_rri, gated.u_weighting.s9_term_drc,
                                    gated.u_weighting.s9_term_ack, gated.u_weighting.s9_data_i,
                                    gated.u_weighting.s9_data_q, gated.u_weighting.s9_rri,
                                    gated.u_weighting.s9_drc, gated.u_weighting.s9_ack},
                   {reference.u_weighting.s9_user, reference.u_weighting.s9_chip, reference.u_weighting.s9_interlace,
                    reference.u_weighting.s9_term_data_i, reference.u_weighting.s9_term_data_q,
                    reference.u_weighting.s9_term_rri, reference.u_weighting.s9_term_drc,
                    reference.u_weighting.s9_term_ack, reference.u_weighting.s9_data_i,
                    reference.u_weighting.s9_data_q, reference.u_weighting.s9_rri,
                    reference.u_weighting.s9_drc, reference.u_weighting.s9_ack});
            for (int u = 0; u < 4; u++)
                differ($sformatf("weighting sums of user %0d", u),
                       {gated.u_weighting.data_i[u], gated.u_weighting.data_q[u], gated.u_weighting.rri[u],
                        gated.u_weighting.drc[u], gated.u_weighting.ack[u]},
                       {reference.u_weighting.data_i[u], reference.u_weighting.data_q[u], reference.u_weighting.rri[u],
                        reference.u_weighting.drc[u], reference.u_weighting.ack[u]});
            differ("weighting result", {gated.u_weighting.res_valid, gated.u_weighting.res_user, gated.u_weighting.res_chip,
                                        gated.u_weighting.res_interlace, gated.u_weighting.res_data_i,
                                        gated.u_weighting.res_data_q, gated.u_weighting.res_rri,
                                        gated.u_weighting.res_drc, gated.u_weighting.res_ack},
                   {reference.u_weighting.res_valid, reference.u_weighting.res_user, reference.u_weighting.res_chip,
                    reference.u_weighting.res_interlace, reference.u_weighting.res_data_i,
                    reference.u_weighting.res_data_q, reference.u_weighting.res_rri,
                    reference.u_weighting.res_drc, reference.u_weighting.res_ack});

            // H-ARQ combiner
            differ("harq arm", {gated.u_harq.arm_pending, gated.u_harq.arm_pending_length, gated.u_harq.arm_pending_first},
                   {reference.u_harq.arm_pending, reference.u_harq.arm_pending_length, reference.u_harq.arm_pending_first});
            differ("harq region", {gated.u_harq.region_active, gated.u_harq.region_position, gated.u_harq.region_length,
                                   gated.u_harq.region_filled},
                   {reference.u_harq.region_active, reference.u_harq.region_position, reference.u_harq.region_length,
                    reference.u_harq.region_filled});
            differ("harq slot", {gated.u_harq.user_combining, gated.u_harq.user_region, gated.u_harq.user_position,
                                 gated.u_harq.user_write_only, gated.u_harq.user_word_ready},
                   {reference.u_harq.user_combining, reference.u_harq.user_region, reference.u_harq.user_position,
                    reference.u_harq.user_write_only, reference.u_harq.user_word_ready});
            differ("harq word", {gated.u_harq.user_word, gated.u_harq.user_word_index},
                   {reference.u_harq.user_word, reference.u_harq.user_word_index});
            differ("harq fifo", gated.u_harq.fifo_entry, reference.u_harq.fifo_entry);

            // Decoder
            differ("decoder ack", {gated.u_decoder.ack_half, gated.u_decoder.ack_sum},
                   {reference.u_decoder.ack_half, reference.u_decoder.ack_sum});
            differ("decoder held", {gated.u_decoder.held_rri, gated.u_decoder.held_drc},
                   {reference.u_decoder.held_rri, reference.u_decoder.held_drc});

            // Finger-state file, which the gated units feed
            for (int c = 0; c < CONTEXTS; c++)
                differ($sformatf("finger_rf entry %0d", c), 1024'(gated.u_finger_rf.entry[c]),
                       1024'(reference.u_finger_rf.entry[c]));
            differ("finger_rf select", gated.u_finger_rf.rd_sel, reference.u_finger_rf.rd_sel);
        end
    end

    final begin
        if (parted_cycles > 0)
            $display("LOCKSTEP NOTE %0d differences in %0d cycles after test_mode fell and before the core reset",
                     parted_differences, parted_cycles);
        if (mismatches == 0 && compares > 0)
            $display("LOCKSTEP PASS %0d cycles compared", compares);
        else
            $display("LOCKSTEP FAIL %0d mismatches in %0d cycles compared", mismatches, compares);
    end

endmodule
