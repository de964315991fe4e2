// ============================================================================
// rld_ring_node.sv    Register ring node, ring clock domain
// ============================================================================

module rld_ring_node (
    input  logic        ring_clk,
    input  logic        rst_early_n,
    input  logic        rst_n,

    // South edge
    input  logic [15:0] ring_in_data,
    input  logic        ring_in_valid,
    output logic [15:0] ring_out_data,
    output logic        ring_out_valid,

    // Crossing to the core
    output logic        ring_req,
    output logic        ring_write,
    output logic [7:0]  ring_addr,
    output logic [31:0] ring_wdata,
    input  logic        core_ack,
    input  logic        core_ack_error,
    input  logic [31:0] core_rdata,
    input  logic        core_in_reset
);

    localparam logic [1:0] OP_WRITE = 2'd0;
    localparam logic [1:0] OP_READ  = 2'd1;
    localparam logic [1:0] OP_ENUM  = 2'd2;

    localparam logic [1:0] STATUS_ACCEPTED = 2'd1;
    localparam logic [1:0] STATUS_BUSY     = 2'd2;
    localparam logic [1:0] STATUS_ERROR    = 2'd3;

    localparam logic [1:0] PREV_NONE  = 2'd0;
    localparam logic [1:0] PREV_DONE  = 2'd1;
    localparam logic [1:0] PREV_ERROR = 2'd3;

    // ------------------------------------------------------------------------
    // Synchronizers
    // ------------------------------------------------------------------------

    logic ack_sync;
    logic core_reset_sync;

    rld_sync u_ack_sync (
        .clk   (ring_clk),
        .rst_n (rst_n),
        .d     (core_ack),
        .q     (ack_sync)
    );

    rld_sync u_core_reset_sync (
        .clk   (ring_clk),
        .rst_n (rst_n),
        .d     (core_in_reset),
        .q     (core_reset_sync)
    );

    // ------------------------------------------------------------------------
    // Input stage and frame position
    // ------------------------------------------------------------------------

    // After a reset the node takes part only from the first frame that
    // starts after a cycle with valid low.
    logic        link_ok;
    logic        word_valid;
    logic        word_live;
    logic [15:0] word_data;
    logic [1:0]  word_index;

    always_ff @(posedge ring_clk or negedge rst_n) begin
        if (!rst_n) begin
            link_ok    <= 1'b0;
            word_valid <= 1'b0;
            word_live  <= 1'b0;
            word_data  <= '0;
            word_index <= '0;
        end else begin
            link_ok    <= link_ok | ~ring_in_valid;
            word_valid <= ring_in_valid;
            word_live  <= link_ok;
            word_data  <= ring_in_data;
            if (!word_valid) begin
                word_index <= 2'd0;
            end else if (word_index != 2'd3) begin
                word_index <= word_index + 2'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Frame decode
    // ------------------------------------------------------------------------

    logic       first_word;
    logic [1:0] frame_op;
    logic [3:0] frame_node;
    logic       have_address;
    logic [3:0] node_address;
    logic       busy;
    logic       for_this_node;
    logic       enumerate;
    logic [1:0] answer_status;
    logic [1:0] previous;
    logic [31:0] read_data;

    assign first_word    = word_valid & word_live & (word_index == 2'd0);
    assign frame_op      = word_data[15:14];
    assign frame_node    = word_data[11:8];
    assign for_this_node = ((frame_op == OP_WRITE) | (frame_op == OP_READ)) & have_address & (frame_node == node_address);
    assign enumerate     = (frame_op == OP_ENUM);
    assign busy          = ring_req | ack_sync;

    always_comb begin
        if (core_reset_sync) begin
            answer_status = STATUS_ERROR;
        end else if (busy) begin
            answer_status = STATUS_BUSY;
        end else begin
            answer_status = STATUS_ACCEPTED;
        end
    end

    // Frame held from word 0 to word 2
    logic       frame_replace;
    logic       frame_accept;
    logic       frame_enumerate;
    logic       frame_write;
    logic [7:0] frame_addr;
    logic [3:0] frame_node_field;
    logic [15:0] frame_high;
    logic       frame_going;

    assign frame_going = word_valid & word_live & (word_index != 2'd0) & (word_index != 2'd3);

    always_ff @(posedge ring_clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_replace    <= 1'b0;
            frame_accept     <= 1'b0;
            frame_enumerate  <= 1'b0;
            frame_write      <= 1'b0;
            frame_addr       <= '0;
            frame_node_field <= '0;
            frame_high       <= '0;
        end else begin
            if (first_word) begin
                frame_replace    <= for_this_node;
                frame_accept     <= for_this_node & (answer_status == STATUS_ACCEPTED);
                frame_enumerate  <= enumerate;
                frame_write      <= (frame_op == OP_WRITE);
                frame_addr       <= word_data[7:0];
                frame_node_field <= frame_node;
            end else if (!frame_going) begin
                frame_replace   <= 1'b0;
                frame_accept    <= 1'b0;
                frame_enumerate <= 1'b0;
            end
            if (frame_going & (word_index == 2'd1)) begin
                frame_high <= word_data;
            end
        end
    end

    logic third_word;

    assign third_word = frame_going & (word_index == 2'd2);

    always_ff @(posedge ring_clk or negedge rst_n) begin
        if (!rst_n) begin
            have_address <= 1'b0;
            node_address <= '0;
        end else if (third_word & frame_enumerate) begin
            have_address <= 1'b1;
            node_address <= frame_node_field;
        end
    end

    // ------------------------------------------------------------------------
    // Access and its outcome
    // ------------------------------------------------------------------------

    // The holding registers have no reset, so a ring reset during an access
    // that the core has already seen cannot change its address or data.
    always_ff @(posedge ring_clk) begin
        if (third_word & frame_accept) begin
            ring_write <= frame_write;
            ring_addr  <= frame_addr;
            ring_wdata <= {frame_high, word_data};
        end
    end

    always_ff @(posedge ring_clk or negedge rst_n) begin
        if (!rst_n) begin
            ring_req  <= 1'b0;
            previous  <= PREV_NONE;
            read_data <= '0;
        end else begin
            if (third_word & frame_accept) begin
                ring_req <= 1'b1;
            end else if (ring_req & ack_sync) begin
                ring_req <= 1'b0;
                previous <= core_ack_error ? PREV_ERROR : PREV_DONE;
                if (!ring_write) begin
                    read_data <= core_ack_error ? 32'd0 : core_rdata;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Output stage, two cycles after the input
    // ------------------------------------------------------------------------

    // Words 1 and 2 of an answer carry the read data of word 0's cycle, since
    // an acknowledge seen during the answer reloads read_data
    logic [31:0] answer_data;

    always_ff @(posedge ring_clk) begin
        if (first_word & for_this_node) begin
            answer_data <= read_data;
        end
    end

    logic [15:0] out_word;

    always_comb begin
        out_word = word_data;
        if (first_word & for_this_node) begin
            out_word = {frame_op, answer_status, frame_node, previous, 6'd0};
        end else if (first_word & enumerate) begin
            out_word = {word_data[15:12], frame_node + 4'd1, word_data[7:0]};
        end else if (frame_going & frame_replace) begin
            out_word = (word_index == 2'd1) ? answer_data[31:16] : answer_data[15:0];
        end
    end

    always_ff @(posedge ring_clk or negedge rst_n) begin
        if (!rst_n) begin
            ring_out_data <= '0;
        end else begin
            ring_out_data <= out_word;
        end
    end

    // Port flop, cleared through D one cycle ahead of the ring reset
    always_ff @(posedge ring_clk) begin
        ring_out_valid <= word_valid & rst_early_n;
    end

endmodule
