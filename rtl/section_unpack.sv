// Section walker of the eCPRI parser. Payload words from word 3 of each frame on are kept in a
// four-word ring, and every cycle we cut the next item out of it at a bit pointer: a 6-byte
// section header, the first subcarrier pair of a PRB behind its exponent byte, or a later pair.
// Each frame closes with a done item once its frame check verdict is in, carrying its outcome.
module section_unpack (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        ring_write,
    input  logic        ring_first,
    input  logic [63:0] ring_data,
    input  logic        ring_eop,
    input  logic [2:0]  ring_empty,
    input  logic        start,
    input  logic        start_parse,
    input  logic        start_unmatched,
    input  logic        start_vlan,
    input  logic [4:0]  start_width,
    input  logic [11:0] start_subcarrier,
    input  logic [1:0]  start_stride,
    input  logic [3:0]  start_stream,
    input  logic [7:0]  start_tag,
    input  logic        verdict,
    input  logic        verdict_fcs_good,
    input  logic        verdict_truncated,
    input  logic        verdict_cut,
    input  logic        verdict_tag_cut,
    output logic [4:0]  frame_width,
    output logic [1:0]  frame_stride,
    output logic [3:0]  frame_stream,
    output logic [7:0]  frame_tag,
    output logic [11:0] frame_subcarrier_start,
    output logic        item_pair,
    output logic        item_first,
    output logic [78:0] item_window,
    output logic [2:0]  item_bit,
    output logic [13:0] item_carrier,
    output logic        item_done,
    output logic        done_frame_end,
    output logic        done_frame_ok,
    output logic        done_fcs_error,
    output logic        done_unmatched,
    output logic        done_format_error
);

    typedef enum logic [2:0] {
        IDLE,
        HEADER,
        CHECK,
        PRB,
        WAIT
    } walk_state_t;

    walk_state_t state;
    walk_state_t state_next;

    logic [63:0]  ring [4];
    logic [3:0]   write_count;
    logic [3:0]   write_slot;
    logic [3:0]   write_count_next;
    logic [3:0]   frame_base;
    logic         write_frame;
    logic [9:0]   write_end;
    logic         write_final;

    logic         walk_frame;
    logic [9:0]   bit_pointer;
    logic [9:0]   end_pointer;
    logic         end_final;
    logic [9:0]   available;
    logic [9:0]   available_stay;
    logic [9:0]   available_cut;
    logic [9:0]   start_pointer;
    logic [9:0]   pointer_next;
    logic [9:0]   end_next;
    logic         follow;
    logic         cut_pair;
    logic [6:0]   amount;
    logic         enough;
    logic         cut;
    logic [2:0]   pair_next;
    logic [6:0]   pair_bits;
    logic [6:0]   first_bits;
    logic [2:0]   pair_index;
    logic [7:0]   prbs_left;
    logic [13:0]  carrier;
    logic         frame_parse;
    logic         frame_unmatched;
    logic         structure_ok;

    logic         verdict_seen;
    logic         fcs_good;
    logic         truncated;
    logic         cut_by_sop;
    logic         tag_cut;
    logic         abandon;
    logic         done_now;

    logic [511:0] rotated;
    logic [191:0] shifted;
    logic [78:0]  window;
    logic [78:0]  header_window;

    logic         header_bad;
    logic [9:0]   start_prb;
    logic [7:0]   num_prb;

    // Ring writer
    // A one-hot copy of the write slot drives the ring's load enables.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_slot <= 4'b0001;
        end else if (ring_write) begin
            write_slot <= {write_slot[2:0], write_slot[3]};
        end
    end

    for (genvar slot = 0; slot < 4; slot++) begin : g_ring
        always_ff @(posedge clk) begin
            if (ring_write && write_slot[slot]) begin
                ring[slot] <= ring_data;
            end
        end
    end

    assign write_count_next = write_count + 4'd1;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_count <= 4'd0;
            write_frame <= 1'b0;
            write_final <= 1'b0;
        end else if (ring_write) begin
            write_count <= write_count_next;
            write_final <= ring_eop;
            if (ring_first) begin
                write_frame <= ~write_frame;
            end
        end
    end

    // Bit positions are modulo 1024. The end position holds back the last four bytes received,
    // which are the FCS if the frame ends with the next word.
    always_ff @(posedge clk) begin
        if (ring_write) begin
            write_end <= {write_count_next, 6'd0} - 10'd32 - (ring_eop ? {4'd0, ring_empty, 3'd0} : 10'd0);
        end
    end

    always_ff @(posedge clk) begin
        if (ring_write && ring_first) begin
            frame_base <= write_count;
        end
    end

    // End of the walked frame
    // We follow the writer only while it is still on the frame we walk, so that the next
    // frame's first words cannot extend a frame whose tail is still being walked.
    assign follow = start || walk_frame == write_frame;
    assign end_next = follow ? write_end : end_pointer;

    always_ff @(posedge clk) begin
        end_pointer <= end_next;
        if (follow) begin
            end_final <= write_final;
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            walk_frame <= write_frame;
        end
    end

    // Window at the bit pointer
    // We cut on byte boundaries here and leave the last shift by 0 to 7 bits to the next stage.
    assign rotated = {ring[0], ring[1], ring[2], ring[3], ring[0], ring[1], ring[2], ring[3]}
                     << (64 * bit_pointer[7:6]);
    assign shifted = rotated[511:320] << (8 * bit_pointer[5:3]);
    assign window = shifted[191:113];

    // Room check
    // The room left in the ring and the size of the next item are registered, so the decision
    // to cut an item is one compare.
    assign enough = !available[9] && (available[8:0] >= {2'd0, amount});
    assign cut = (state == HEADER || state == PRB) && enough;
    assign cut_pair = (state == PRB) && enough;

    // Verdict of the frame check, or of the frame being cut short
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            verdict_seen <= 1'b0;
        end else if (verdict) begin
            verdict_seen <= 1'b1;
        end else if (state == WAIT) begin
            verdict_seen <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (verdict) begin
            fcs_good <= verdict_fcs_good;
            truncated <= verdict_truncated;
            cut_by_sop <= verdict_cut;
            tag_cut <= verdict_tag_cut;
        end
    end

    assign abandon = verdict_seen & truncated;

    // Section header fields, in the window register one cycle after the header was cut
    assign header_window = item_window << item_bit;
    assign start_prb = header_window[64:55];
    assign num_prb = header_window[54:47];
    assign header_bad = header_window[66]
                      | header_window[65]
                      | (num_prb == 8'd0)
                      | (header_window[42:39] != 4'd1)
                      | (header_window[46:43] != frame_width[3:0]);

    // Walk
    always_comb begin
        state_next = state;
        case (state)
            IDLE: begin
                if (start && start_parse) begin
                    state_next = HEADER;
                end else if (start) begin
                    state_next = WAIT;
                end
            end
            HEADER: begin
                if (abandon || (!enough && end_final)) begin
                    state_next = WAIT;
                end else if (enough) begin
                    state_next = CHECK;
                end
            end
            CHECK: begin
                if (abandon || header_bad) begin
                    state_next = WAIT;
                end else begin
                    state_next = PRB;
                end
            end
            PRB: begin
                if (abandon || (!enough && end_final)) begin
                    state_next = WAIT;
                end else if (enough && pair_index == 3'd5 && prbs_left == 8'd0) begin
                    state_next = HEADER;
                end
            end
            default: begin
                if (verdict_seen) begin
                    state_next = IDLE;
                end
            end
        endcase
    end

    always_comb begin
        pair_next = pair_index;
        if (state == CHECK || (cut_pair && pair_index == 3'd5)) begin
            pair_next = 3'd0;
        end else if (cut_pair) begin
            pair_next = pair_index + 3'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
        end else begin
            state <= state_next;
        end
    end

    always_ff @(posedge clk) begin
        pair_index <= pair_next;
        if (state_next == HEADER) begin
            amount <= 7'd48;
        end else if (pair_next == 3'd0) begin
            amount <= first_bits;
        end else begin
            amount <= pair_bits;
        end
    end

    // Frame constants
    always_ff @(posedge clk) begin
        if (start) begin
            frame_parse <= start_parse;
            frame_unmatched <= start_unmatched;
            frame_width <= start_width;
            frame_stride <= start_stride;
            frame_stream <= start_stream;
            frame_tag <= start_tag;
            frame_subcarrier_start <= start_subcarrier;
            pair_bits <= {start_width, 2'd0};
            first_bits <= {start_width, 2'd0} + 7'd8;
        end
    end

    // Bit pointer and room
    // The room is computed for both outcomes of the cut and selected at the end.
    assign start_pointer = {frame_base, 6'd0} + (start_vlan ? 10'd48 : 10'd16);
    assign available_stay = end_next - bit_pointer;
    assign available_cut = end_next - bit_pointer - {3'd0, amount};
    assign pointer_next = cut ? bit_pointer + {3'd0, amount} : bit_pointer;

    always_ff @(posedge clk) begin
        if (state == IDLE) begin
            bit_pointer <= start_pointer;
            available <= end_next - start_pointer;
        end else begin
            bit_pointer <= pointer_next;
            available <= cut ? available_cut : available_stay;
        end
    end

    always_ff @(posedge clk) begin
        item_bit <= bit_pointer[2:0];
    end

    // PRBs left in the section
    always_ff @(posedge clk) begin
        if (state == CHECK) begin
            prbs_left <= num_prb - 8'd1;
        end else if (cut_pair && pair_index == 3'd5) begin
            prbs_left <= prbs_left - 8'd1;
        end
    end

    // Carrier subcarrier number of the pair's first subcarrier, 12 * startPrbu at a new section
    always_ff @(posedge clk) begin
        if (state == CHECK) begin
            carrier <= {1'b0, start_prb, 3'd0} + {2'd0, start_prb, 2'd0};
        end else if (cut_pair) begin
            carrier <= carrier + 14'd2;
        end
    end

    // Structure of the sections
    always_ff @(posedge clk) begin
        if (state == IDLE) begin
            structure_ok <= start_parse;
        end else if (state == HEADER && !enough && end_final) begin
            structure_ok <= (available == 10'd0);
        end else if ((state == CHECK && header_bad) || (state == PRB && !enough && end_final)) begin
            structure_ok <= 1'b0;
        end
    end

    // Items
    // Outcome order: unmatched, then a frame cut short (counted only when cut by a new start of
    // frame), then a bad FCS, then a format error. A frame that ended inside its symbol tag has
    // a header that is not good up to the tag: no frame end, and a format error if its FCS is good.
    assign done_now = (state == WAIT) && verdict_seen;

    always_ff @(posedge clk) begin
        item_window <= window;
        item_carrier <= carrier;
        item_first <= (pair_index == 3'd0);
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            item_pair <= 1'b0;
            item_done <= 1'b0;
        end else begin
            item_pair <= cut_pair && !abandon;
            item_done <= done_now;
        end
    end

    always_ff @(posedge clk) begin
        done_frame_end <= frame_parse & !tag_cut;
        done_frame_ok <= frame_parse & !tag_cut & !truncated & fcs_good & structure_ok;
        done_unmatched <= frame_unmatched;
        done_fcs_error <= !frame_unmatched & !truncated & !fcs_good;
        done_format_error <= !frame_unmatched & (truncated ? cut_by_sop : fcs_good & (!structure_ok | tag_cut));
    end

endmodule
