// eCPRI parser of one lane. We decode the Ethernet, eCPRI and O-RAN headers from the first four
// words of a frame at their fixed offsets, look up the eAxC ID and pick up the stream's comb
// configuration, then hand the frame to the section walker, which cuts sections and subcarrier
// pairs from the payload. The frame check runs beside it, and each eCPRI IQ frame closes with
// one outcome once both the walk and the check are done. A frame whose last word is word 2 is
// handed to the walker at its end, without sections; one too short to hold its eAxC ID ahead of
// its FCS (ahead of its end, when a start of frame cuts it) is ignored. A frame that ends inside
// its symbol tag, so that FCS bytes stand in the tag's place, has a header that is not good up
// to the tag.
module ecpri_parser #(
    parameter int NUM_STREAMS = 16
) (
    input  logic                      clk,
    input  logic                      rst_n,
    input  logic                      word_valid,
    input  logic [63:0]               word_data,
    input  logic                      word_sop,
    input  logic                      word_eop,
    input  logic [2:0]                word_empty,
    input  logic                      lane_up,
    input  logic [63:0]               cfg_eaxc_id,
    input  logic [15:0]               cfg_eaxc_stream,
    input  logic [3:0]                cfg_eaxc_valid,
    input  logic [NUM_STREAMS*12-1:0] cfg_start,
    input  logic [NUM_STREAMS*2-1:0]  cfg_stride,
    input  logic [NUM_STREAMS*5-1:0]  cfg_width,
    output logic [1:0]                sc_valid,
    output logic [3:0]                sc_stream,
    output logic [7:0]                sc_tag,
    output logic [7:0]                sc_pos0,
    output logic [7:0]                sc_pos1,
    output logic [31:0]               sc_data0,
    output logic [31:0]               sc_data1,
    output logic                      frame_end,
    output logic                      frame_ok,
    output logic [3:0]                frame_stream,
    output logic [7:0]                frame_tag,
    output logic                      fcs_error,
    output logic                      format_error,
    output logic                      unmatched
);

    logic        in_valid;
    logic [63:0] in_data;
    logic        in_sop;
    logic        in_eop;
    logic [2:0]  in_empty;
    logic        lane_up_q;

    logic        in_frame;
    logic        in_frame_next;
    logic        in_payload;
    logic        frame_word;
    logic        abort;
    logic [2:0]  word_count;
    logic [2:0]  word_index;
    logic        is_word1;
    logic        is_word2;
    logic        is_word3;
    logic        is_word4;

    logic        vlan;
    logic        type_ok;
    logic        revision_ok;
    logic        message_ok;
    logic        version_ok;
    logic [7:0]  frame_id;
    logic [15:0] eaxc_id;
    logic [3:0]  hit;
    logic        matched;
    logic [3:0]  stream;
    logic [3:0]  hit_stream;

    logic        version3_ok;
    logic [7:0]  frame_id3;
    logic [15:0] timing;
    logic        timing_ok;
    logic [7:0]  tag;

    logic        type_now;
    logic        message_now;
    logic        eaxc_ahead;
    logic        open_word3;
    logic        short_end;
    logic        short_open;
    logic        short_cut;
    logic        tag_cut;

    logic        start;
    logic        start_parse;
    logic        start_unmatched;
    logic        start_vlan;
    logic [4:0]  start_width;
    logic [11:0] start_subcarrier;
    logic [1:0]  start_stride;
    logic [3:0]  start_stream;
    logic [7:0]  start_tag;

    logic        fcs_done;
    logic        fcs_good;
    logic        verdict_due;
    logic        frame_open;
    logic        abort_verdict;
    logic        fcs_verdict;
    logic        verdict;
    logic        verdict_fcs_good;
    logic        verdict_truncated;
    logic        verdict_cut;
    logic        verdict_tag_cut;

    logic [4:0]  frame_width;
    logic [1:0]  frame_stride;
    logic [3:0]  walk_stream;
    logic [7:0]  walk_tag;
    logic        item_pair;
    logic        item_first;
    logic [78:0] item_window;
    logic [2:0]  item_bit;
    logic [13:0] item_carrier;
    logic [11:0] walk_subcarrier_start;
    logic        item_done;
    logic        done_frame_end;
    logic        done_frame_ok;
    logic        done_fcs_error;
    logic        done_unmatched;
    logic        done_format_error;

    logic        pair_valid;
    logic [31:0] pair_word0;
    logic [31:0] pair_word1;
    logic [14:0] pair_offset0;
    logic [14:0] pair_offset1;
    logic [1:0]  pair_stride;
    logic [3:0]  pair_stream;
    logic [7:0]  pair_tag;
    logic        end_valid;
    logic        end_frame_end;
    logic        end_frame_ok;
    logic        end_fcs_error;
    logic        end_unmatched;
    logic        end_format_error;

    // Input register
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
            lane_up_q <= 1'b0;
        end else begin
            in_valid <= word_valid;
            lane_up_q <= lane_up;
        end
    end

    always_ff @(posedge clk) begin
        in_data <= word_data;
        in_sop <= word_sop;
        in_eop <= word_eop;
        in_empty <= word_empty;
    end

    // Word index within the frame, saturating at 5. Words outside frames are counted too, but
    // only frame words use it, and a start of frame always restarts it.
    always_ff @(posedge clk) begin
        if (word_valid) begin
            word_count <= word_sop ? 3'd1 : (word_count == 3'd5) ? 3'd5 : word_count + 3'd1;
            word_index <= word_sop ? 3'd0 : word_count;
        end
    end

    // Frame boundaries
    // A frame in progress is cut short by a new start of frame or by the lane going down.
    assign frame_word = in_valid & (in_sop | in_frame);
    assign abort = in_frame & (!lane_up_q | (in_valid & in_sop));
    assign is_word1 = frame_word && word_index == 3'd1;
    assign is_word2 = frame_word && word_index == 3'd2;
    assign is_word3 = frame_word && word_index == 3'd3;
    assign is_word4 = frame_word && word_index == 3'd4;

    assign in_frame_next = frame_word ? !in_eop : in_frame & lane_up_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            in_frame <= 1'b0;
        end else begin
            in_frame <= in_frame_next;
        end
    end

    // Payload words go to the ring from word 3 on. The flag is worked out a cycle ahead because
    // it enables the loading of the whole ring.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            in_payload <= 1'b0;
        end else begin
            in_payload <= word_valid & !word_sop & in_frame_next & (word_count >= 3'd3);
        end
    end

    // Ethernet and eCPRI common header
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            vlan <= 1'b0;
            type_ok <= 1'b0;
            revision_ok <= 1'b0;
            message_ok <= 1'b0;
        end else if (is_word1) begin
            vlan <= (in_data[31:16] == 16'h8100);
            type_ok <= (in_data[31:16] == 16'hAEFE);
            revision_ok <= (in_data[15:12] == 4'h1) && !in_data[8];
            message_ok <= (in_data[7:0] == 8'h00);
        end else if (is_word2 && vlan) begin
            type_ok <= (in_data[63:48] == 16'hAEFE);
            revision_ok <= (in_data[47:44] == 4'h1) && !in_data[40];
            message_ok <= (in_data[39:32] == 8'h00);
        end
    end

    // eAxC lookup, lowest matching map entry first
    assign eaxc_id = vlan ? in_data[15:0] : in_data[47:32];

    always_comb begin
        hit_stream = 4'd0;
        for (int entry = 3; entry >= 0; entry--) begin
            hit[entry] = cfg_eaxc_valid[entry]
                      && cfg_eaxc_id[16*entry +: 16] == eaxc_id
                      && 32'(cfg_eaxc_stream[4*entry +: 4]) < NUM_STREAMS;
            if (hit[entry]) begin
                hit_stream = cfg_eaxc_stream[4*entry +: 4];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            matched <= 1'b0;
        end else if (is_word2) begin
            matched <= |hit;
        end
    end

    always_ff @(posedge clk) begin
        if (is_word2) begin
            stream <= hit_stream;
            version_ok <= (in_data[14:12] == 3'd1);
            frame_id <= in_data[7:0];
        end
    end

    // O-RAN application header and symbol tag
    assign version3_ok = vlan ? (in_data[46:44] == 3'd1) : version_ok;
    assign frame_id3 = vlan ? in_data[39:32] : frame_id;
    assign timing = vlan ? in_data[31:16] : in_data[63:48];
    assign timing_ok = (timing[5:0] < 6'd14) && (timing[11:6] < 6'd8);
    assign tag = 8'(frame_id3 * 8'd96)
               + 8'(timing[15:12] * 8'd112)
               + 8'(timing[11:6] * 8'd14)
               + 8'(timing[5:0]);

    // Where a frame's outcome opens
    // Normally at word 3. A frame that ends with word 2 opens at that word, and one cut short after
    // word 2 opens at the cut; both are walked without sections, since their header ends before the
    // tag. The header check of word 2 is the one that its registers take at the end of the word. The
    // eAxC ID ends at byte 20 (24 with a VLAN tag), so it lies ahead of the FCS only in a frame of at
    // least 24 bytes (28), and always in a frame cut after word 2.
    assign type_now = vlan ? (in_data[63:48] == 16'hAEFE) : type_ok;
    assign message_now = vlan ? (in_data[39:32] == 8'h00) : message_ok;
    assign eaxc_ahead = !in_eop || !vlan || (in_empty <= 3'd4);
    assign open_word3 = is_word3 & type_ok & message_ok & eaxc_ahead;
    assign short_end = is_word2 & in_eop & type_now & message_now & !vlan & (in_empty == 3'd0);
    assign short_cut = short_open & abort;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            short_open <= 1'b0;
        end else if (is_word2) begin
            short_open <= !in_eop & type_now & message_now;
        end else if (frame_word || abort) begin
            short_open <= 1'b0;
        end
    end

    // Frame start for the walker, with the stream's configuration
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            start <= 1'b0;
        end else begin
            start <= open_word3 | short_end | short_cut;
        end
    end

    always_ff @(posedge clk) begin
        if (is_word3) begin
            start_parse <= matched & revision_ok & version3_ok & timing_ok;
            start_unmatched <= !matched;
            start_vlan <= vlan;
            start_tag <= tag;
            start_stream <= stream;
            start_width <= cfg_width[5*stream +: 5];
            start_subcarrier <= cfg_start[12*stream +: 12];
            start_stride <= cfg_stride[2*stream +: 2];
        end else if (short_end || short_cut) begin
            start_parse <= 1'b0;
            start_unmatched <= short_end ? !(|hit) : !matched;
            start_vlan <= vlan;
            start_tag <= '0;
            start_stream <= short_end ? hit_stream : stream;
            start_width <= '0;
            start_subcarrier <= '0;
            start_stride <= '0;
        end
    end

    // Symbol tag ahead of the FCS
    // The tag ends at byte 26 (30 with a VLAN tag), so it lies ahead of the FCS only in a frame of
    // at least 30 bytes (34): one that ends in word 3 with at most 2 empty bytes, or later (with a
    // VLAN tag, in word 4 with at most 6 empty bytes, or later). A shorter frame ends inside its
    // tag or ahead of it, and its outcome is that of a header not good up to the tag. A frame cut
    // short by the lane after word 3 has its tag. Word 3 opens the frame, but with a VLAN tag only
    // the last word tells, so the flag goes with the verdict: it is set by the frame's last word
    // and read three cycles later with the frame check's result, and the next frame cannot open
    // sooner.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tag_cut <= 1'b0;
        end else if (short_end || short_cut) begin
            tag_cut <= 1'b1;
        end else if (open_word3) begin
            tag_cut <= in_eop & (vlan | (in_empty > 3'd2));
        end else if (frame_open && is_word4 && in_eop) begin
            tag_cut <= vlan & (in_empty == 3'd7);
        end
    end

    // Frame check
    fcs_check u_fcs (
        .clk       (clk),
        .rst_n     (rst_n),
        .word_valid(frame_word),
        .word_sop  (in_sop),
        .word_eop  (in_eop),
        .word_empty(in_empty),
        .word_data (in_data),
        .fcs_done  (fcs_done),
        .fcs_good  (fcs_good)
    );

    // Verdict for the walker: the frame check result, or truncated if the frame was cut short
    assign abort_verdict = (frame_open | short_open) & abort;
    assign fcs_verdict = verdict_due & !frame_open & fcs_done;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            verdict_due <= 1'b0;
            frame_open <= 1'b0;
        end else if (open_word3 || short_end) begin
            verdict_due <= 1'b1;
            frame_open <= !in_eop;
        end else begin
            if (abort_verdict || fcs_verdict) begin
                verdict_due <= 1'b0;
            end
            if (abort || (frame_word && in_eop)) begin
                frame_open <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            verdict <= 1'b0;
        end else begin
            verdict <= abort_verdict | fcs_verdict;
        end
    end

    always_ff @(posedge clk) begin
        verdict_fcs_good <= fcs_good;
        verdict_truncated <= abort_verdict;
        verdict_cut <= in_valid & in_sop;
        verdict_tag_cut <= tag_cut;
    end

    // Sections and subcarriers
    section_unpack u_walk (
        .clk                   (clk),
        .rst_n                 (rst_n),
        .ring_write            (in_payload),
        .ring_first            (word_index == 3'd3),
        .ring_data             (in_data),
        .ring_eop              (in_eop),
        .ring_empty            (in_empty),
        .start                 (start),
        .start_parse           (start_parse),
        .start_unmatched       (start_unmatched),
        .start_vlan            (start_vlan),
        .start_width           (start_width),
        .start_subcarrier      (start_subcarrier),
        .start_stride          (start_stride),
        .start_stream          (start_stream),
        .start_tag             (start_tag),
        .verdict               (verdict),
        .verdict_fcs_good      (verdict_fcs_good),
        .verdict_truncated     (verdict_truncated),
        .verdict_cut           (verdict_cut),
        .verdict_tag_cut       (verdict_tag_cut),
        .frame_width           (frame_width),
        .frame_stride          (frame_stride),
        .frame_stream          (walk_stream),
        .frame_tag             (walk_tag),
        .frame_subcarrier_start(walk_subcarrier_start),
        .item_pair             (item_pair),
        .item_first            (item_first),
        .item_window           (item_window),
        .item_bit              (item_bit),
        .item_carrier          (item_carrier),
        .item_done             (item_done),
        .done_frame_end        (done_frame_end),
        .done_frame_ok         (done_frame_ok),
        .done_fcs_error        (done_fcs_error),
        .done_unmatched        (done_unmatched),
        .done_format_error     (done_format_error)
    );

    mantissa_unpack u_unpack (
        .clk                   (clk),
        .rst_n                 (rst_n),
        .item_pair             (item_pair),
        .item_first            (item_first),
        .item_window           (item_window),
        .item_bit              (item_bit),
        .item_carrier          (item_carrier),
        .item_done             (item_done),
        .done_frame_end        (done_frame_end),
        .done_frame_ok         (done_frame_ok),
        .done_fcs_error        (done_fcs_error),
        .done_unmatched        (done_unmatched),
        .done_format_error     (done_format_error),
        .frame_width           (frame_width),
        .frame_stride          (frame_stride),
        .frame_stream          (walk_stream),
        .frame_tag             (walk_tag),
        .frame_subcarrier_start(walk_subcarrier_start),
        .pair_valid            (pair_valid),
        .pair_word0            (pair_word0),
        .pair_word1            (pair_word1),
        .pair_offset0          (pair_offset0),
        .pair_offset1          (pair_offset1),
        .pair_stride           (pair_stride),
        .pair_stream           (pair_stream),
        .pair_tag              (pair_tag),
        .end_valid             (end_valid),
        .end_frame_end         (end_frame_end),
        .end_frame_ok          (end_frame_ok),
        .end_fcs_error         (end_fcs_error),
        .end_unmatched         (end_unmatched),
        .end_format_error      (end_format_error)
    );

    comb_select u_comb (
        .clk             (clk),
        .rst_n           (rst_n),
        .pair_valid      (pair_valid),
        .pair_word0      (pair_word0),
        .pair_word1      (pair_word1),
        .pair_offset0    (pair_offset0),
        .pair_offset1    (pair_offset1),
        .pair_stride     (pair_stride),
        .pair_stream     (pair_stream),
        .pair_tag        (pair_tag),
        .end_valid       (end_valid),
        .end_frame_end   (end_frame_end),
        .end_frame_ok    (end_frame_ok),
        .end_fcs_error   (end_fcs_error),
        .end_unmatched   (end_unmatched),
        .end_format_error(end_format_error),
        .sc_valid        (sc_valid),
        .sc_stream       (sc_stream),
        .sc_tag          (sc_tag),
        .sc_pos0         (sc_pos0),
        .sc_pos1         (sc_pos1),
        .sc_data0        (sc_data0),
        .sc_data1        (sc_data1),
        .frame_end       (frame_end),
        .frame_ok        (frame_ok),
        .frame_stream    (frame_stream),
        .frame_tag       (frame_tag),
        .fcs_error       (fcs_error),
        .format_error    (format_error),
        .unmatched       (unmatched)
    );

endmodule
