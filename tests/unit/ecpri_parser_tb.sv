// Unit testbench for ecpri_parser: random and faulty frames against a byte-level model
`timescale 1ns/1ps
module ecpri_parser_tb;

    localparam int NUM_STREAMS = 16;

    localparam int EVENT_NONE = 0;
    localparam int EVENT_FCS = 1;
    localparam int EVENT_FORMAT = 2;
    localparam int EVENT_UNMATCHED = 3;

    localparam int FAULT_NONE = 0;
    localparam int FAULT_FCS = 1;
    localparam int FAULT_ETHERTYPE = 2;
    localparam int FAULT_MESSAGE = 3;
    localparam int FAULT_UNMATCHED = 4;
    localparam int FAULT_REVISION = 5;
    localparam int FAULT_VERSION = 6;
    localparam int FAULT_TIMING = 7;
    localparam int FAULT_RB = 8;
    localparam int FAULT_NUM_PRB = 9;
    localparam int FAULT_METHOD = 10;
    localparam int FAULT_WIDTH = 11;
    localparam int FAULT_TRAILING = 12;
    localparam int FAULT_SHORT = 13;
    localparam int FAULT_EMPTY = 14;
    localparam int FAULT_OVERLAP = 15;
    localparam int FAULT_KINDS = 16;

    logic                      clk = 1'b0;
    logic                      rst_n = 1'b0;
    logic                      word_valid = 1'b0;
    logic [63:0]               word_data = '0;
    logic                      word_sop = 1'b0;
    logic                      word_eop = 1'b0;
    logic [2:0]                word_empty = '0;
    logic                      lane_up = 1'b0;
    logic [63:0]               cfg_eaxc_id = '0;
    logic [15:0]               cfg_eaxc_stream = '0;
    logic [3:0]                cfg_eaxc_valid = '0;
    logic [NUM_STREAMS*12-1:0] cfg_start = '0;
    logic [NUM_STREAMS*2-1:0]  cfg_stride = '0;
    logic [NUM_STREAMS*5-1:0]  cfg_width = '0;
    logic [1:0]                sc_valid;
    logic [3:0]                sc_stream;
    logic [7:0]                sc_tag;
    logic [7:0]                sc_pos0;
    logic [7:0]                sc_pos1;
    logic [31:0]               sc_data0;
    logic [31:0]               sc_data1;
    logic                      frame_end;
    logic                      frame_ok;
    logic [3:0]                frame_stream;
    logic [7:0]                frame_tag;
    logic                      fcs_error;
    logic                      format_error;
    logic                      unmatched;

    ecpri_parser #(.NUM_STREAMS(NUM_STREAMS)) dut (.*);

    always #0.5 clk = ~clk;

    // Configuration tables
    int start_of [NUM_STREAMS];
    int stride_code_of [NUM_STREAMS];
    int width_of [NUM_STREAMS];
    int map_id [4];
    int map_stream [4];
    bit map_valid [4];

    task automatic apply_config();
        for (int s = 0; s < NUM_STREAMS; s++) begin
            cfg_start[12*s +: 12] = 12'(start_of[s]);
            cfg_stride[2*s +: 2] = 2'(stride_code_of[s]);
            cfg_width[5*s +: 5] = 5'(width_of[s]);
        end
        for (int i = 0; i < 4; i++) begin
            cfg_eaxc_id[16*i +: 16] = 16'(map_id[i]);
            cfg_eaxc_stream[4*i +: 4] = 4'(map_stream[i]);
            cfg_eaxc_valid[i] = map_valid[i];
        end
    endtask

    // Expected results
    typedef struct {
        int  seq;
        bit  frame_end;
        bit  ok;
        int  stream;
        int  tag;
        int  event_kind;
        bit  truncated;
    } outcome_t;

    typedef struct {
        int          seq;
        int          position;
        logic [31:0] data;
    } subcarrier_t;

    outcome_t    outcomes [$];
    subcarrier_t expected [$];
    int          errors = 0;
    int          frame_seq = 0;
    int          frames_checked = 0;
    int          subcarriers_checked = 0;
    int          event_counts [4] = '{0, 0, 0, 0};
    int          fault_counts [FAULT_KINDS];

    // IEEE 802.3 CRC-32
    function automatic logic [31:0] crc32(const ref byte unsigned bytes [$], input int count);
        logic [31:0] crc;
        crc = 32'hFFFFFFFF;
        for (int i = 0; i < count; i++) begin
            crc = crc ^ 32'(bytes[i]);
            for (int b = 0; b < 8; b++) begin
                crc = crc[0] ? ((crc >> 1) ^ 32'hEDB88320) : (crc >> 1);
            end
        end
        return ~crc;
    endfunction

    function automatic int get_bits(const ref byte unsigned bytes [$], input int position, input int count);
        int value;
        value = 0;
        for (int i = 0; i < count; i++) begin
            int bit_position;
            bit_position = position + i;
            value = (value << 1) | ((bytes[bit_position / 8] >> (7 - bit_position % 8)) & 1);
        end
        return value;
    endfunction

    function automatic logic [13:0] keep14(int raw, int width);
        if (width >= 14) return 14'(raw >> (width - 14));
        return 14'(raw << (14 - width));
    endfunction

    // Reference model of one frame as received, pushing its outcome and comb subcarriers
    task automatic model_frame(const ref byte unsigned bytes [$], input bit truncated, input bit cut_by_sop,
                               input int words_received);
        int       length;
        int       offset;
        int       base;
        int       pcid;
        int       entry;
        int       stream;
        int       width;
        int       stride;
        int       start;
        bit       header_ok;
        bit       fcs_good;
        bit       structure_ok;
        int       frame_id;
        int       subframe;
        int       slot;
        int       symbol;
        int       tag;
        outcome_t outcome;
        int       position;
        int       end_bits;
        logic [31:0] fcs_sent;

        length = bytes.size();
        if (words_received < 4) return;
        offset = 12;
        if (bytes[12] == 8'h81 && bytes[13] == 8'h00) offset = 16;
        if (!(bytes[offset] == 8'hAE && bytes[offset + 1] == 8'hFE)) return;
        base = offset + 2;
        if (bytes[base + 1] != 0) return;

        outcome.seq = frame_seq;
        outcome.truncated = truncated;
        outcome.frame_end = 1'b0;
        outcome.ok = 1'b0;
        outcome.stream = 0;
        outcome.tag = 0;
        pcid = {bytes[base + 4], bytes[base + 5]};
        entry = -1;
        for (int i = 3; i >= 0; i--) begin
            if (map_valid[i] && map_id[i] == pcid) entry = i;
        end
        if (entry < 0) begin
            outcome.event_kind = EVENT_UNMATCHED;
            outcomes.push_back(outcome);
            return;
        end
        stream = map_stream[entry];
        width = width_of[stream];
        stride = 1 << stride_code_of[stream];
        start = start_of[stream];

        frame_id = bytes[base + 9];
        subframe = bytes[base + 10] >> 4;
        slot = ((bytes[base + 10] & 15) << 2) | (bytes[base + 11] >> 6);
        symbol = bytes[base + 11] & 63;
        tag = (frame_id * 96 + subframe * 112 + slot * 14 + symbol) % 256;
        header_ok = (bytes[base] >> 4) == 1 && (bytes[base] & 1) == 0 && ((bytes[base + 8] >> 4) & 7) == 1
                    && symbol < 14 && slot < 8;

        fcs_sent = {bytes[length - 1], bytes[length - 2], bytes[length - 3], bytes[length - 4]};
        fcs_good = crc32(bytes, length - 4) == fcs_sent;

        outcome.frame_end = header_ok;
        outcome.stream = stream;
        outcome.tag = tag;

        // Sections
        structure_ok = header_ok;
        position = (base + 12) * 8;
        end_bits = (length - 4) * 8;
        while (header_ok) begin
            int start_prb;
            int count;
            int carrier;
            if (end_bits - position == 0) break;
            if (end_bits - position < 48) begin
                structure_ok = 1'b0;
                break;
            end
            start_prb = get_bits(bytes, position + 14, 10);
            count = get_bits(bytes, position + 24, 8);
            if (get_bits(bytes, position + 12, 2) != 0 || count == 0 || get_bits(bytes, position + 36, 4) != 1
                || get_bits(bytes, position + 32, 4) != (width & 15)) begin
                structure_ok = 1'b0;
                break;
            end
            position += 48;
            carrier = 12 * start_prb;
            for (int prb = 0; prb < count && structure_ok; prb++) begin
                int exponent;
                for (int pair = 0; pair < 6; pair++) begin
                    int amount;
                    int part [4];
                    amount = 4 * width + (pair == 0 ? 8 : 0);
                    if (end_bits - position < amount) begin
                        structure_ok = 1'b0;
                        break;
                    end
                    if (pair == 0) begin
                        exponent = get_bits(bytes, position + 4, 4);
                        position += 8;
                    end
                    for (int p = 0; p < 4; p++) part[p] = get_bits(bytes, position + p * width, width);
                    position += 4 * width;
                    for (int half = 0; half < 2; half++) begin
                        int delta;
                        delta = carrier + half - start;
                        if (delta >= 0 && delta % stride == 0 && delta / stride < 256) begin
                            subcarrier_t sc;
                            sc.seq = frame_seq;
                            sc.position = delta / stride;
                            sc.data = {4'(exponent), keep14(part[2 * half], width), keep14(part[2 * half + 1], width)};
                            expected.push_back(sc);
                        end
                    end
                    carrier += 2;
                end
            end
        end

        if (truncated) begin
            outcome.event_kind = cut_by_sop ? EVENT_FORMAT : EVENT_NONE;
        end else if (!fcs_good) begin
            outcome.event_kind = EVENT_FCS;
        end else if (!header_ok || !structure_ok) begin
            outcome.event_kind = EVENT_FORMAT;
        end else begin
            outcome.event_kind = EVENT_NONE;
        end
        outcome.ok = header_ok && structure_ok && fcs_good && !truncated;
        outcomes.push_back(outcome);
    endtask

    // Frame generator
    int force_slot = -1;
    int force_symbol = -1;

    task automatic push_bits(ref bit bits [$], input int value, input int count);
        for (int i = count - 1; i >= 0; i--) bits.push_back(bit'((value >> i) & 1));
    endtask

    task automatic flush_bits(ref bit bits [$], ref byte unsigned bytes [$]);
        while (bits.size() >= 8) begin
            byte unsigned value;
            value = 0;
            for (int i = 0; i < 8; i++) value = (value << 1) | byte'(bits.pop_front());
            bytes.push_back(value);
        end
    endtask

    task automatic build_frame(ref byte unsigned bytes [$], input int entry, input int fault, input bit vlan,
                               input int max_sections, input int max_prbs);
        int  width;
        int  sections;
        int  fault_section;
        bit  bits [$];
        int  slot;
        int  symbol;
        logic [31:0] fcs;

        bytes.delete();
        width = width_of[map_stream[entry]];
        for (int i = 0; i < 12; i++) bytes.push_back(8'($urandom));
        if (vlan) begin
            bytes.push_back(8'h81);
            bytes.push_back(8'h00);
            bytes.push_back(8'($urandom));
            bytes.push_back(8'($urandom));
        end
        if (fault == FAULT_ETHERTYPE) begin
            bytes.push_back(8'h88);
            bytes.push_back(8'hF7);
        end else begin
            bytes.push_back(8'hAE);
            bytes.push_back(8'hFE);
        end
        if (fault == FAULT_REVISION) bytes.push_back($urandom_range(1) ? 8'h20 : 8'h11);
        else bytes.push_back(8'h10);
        bytes.push_back(fault == FAULT_MESSAGE ? 8'h02 : 8'h00);
        bytes.push_back(8'($urandom));
        bytes.push_back(8'($urandom));
        if (fault == FAULT_UNMATCHED) begin
            bytes.push_back(8'hEE);
            bytes.push_back(8'($urandom));
        end else begin
            bytes.push_back(8'(map_id[entry] >> 8));
            bytes.push_back(8'(map_id[entry]));
        end
        bytes.push_back(8'($urandom));
        bytes.push_back(8'($urandom));
        bytes.push_back({1'($urandom_range(1)), (fault == FAULT_VERSION) ? 3'd2 : 3'd1, 4'($urandom)});
        bytes.push_back(8'($urandom));
        slot = (force_slot >= 0) ? force_slot : $urandom_range(7);
        symbol = (force_symbol >= 0) ? force_symbol : $urandom_range(13);
        if (fault == FAULT_TIMING) begin
            if ($urandom_range(1)) symbol = $urandom_range(1) ? 14 : $urandom_range(63, 14);
            else slot = $urandom_range(1) ? 8 : $urandom_range(63, 8);
        end
        bytes.push_back(8'({4'($urandom), 6'(slot)} >> 2));
        bytes.push_back(8'({slot[1:0], 6'(symbol)}));

        sections = (fault == FAULT_EMPTY || fault == FAULT_OVERLAP) ? 0 : $urandom_range(max_sections, 1);
        fault_section = $urandom_range(sections - 1);
        for (int section = 0; section < sections; section++) begin
            int count;
            bit faulty;
            faulty = (section == fault_section);
            count = $urandom_range(max_prbs, 1);
            push_bits(bits, $urandom, 12);
            push_bits(bits, (fault == FAULT_RB && faulty) ? $urandom_range(3, 1) : 0, 2);
            push_bits(bits, $urandom_range(40), 10);
            if (fault == FAULT_NUM_PRB && faulty) push_bits(bits, 0, 8);
            else if (fault == FAULT_SHORT && section == sections - 1) push_bits(bits, count + 1, 8);
            else push_bits(bits, count, 8);
            push_bits(bits, (fault == FAULT_WIDTH && faulty) ? ((width + 1) & 15) : (width & 15), 4);
            push_bits(bits, (fault == FAULT_METHOD && faulty) ? 0 : 1, 4);
            push_bits(bits, $urandom, 8);
            for (int prb = 0; prb < count; prb++) begin
                push_bits(bits, $urandom, 8);
                for (int m = 0; m < 24; m++) push_bits(bits, $urandom, width);
            end
            flush_bits(bits, bytes);
        end
        if (fault == FAULT_TRAILING) begin
            int extra;
            extra = $urandom_range(9, 1);
            for (int i = 0; i < extra; i++) bytes.push_back(8'($urandom));
        end
        if (fault == FAULT_OVERLAP) begin
            int drop;
            drop = $urandom_range(4, 1);
            for (int i = 0; i < drop; i++) void'(bytes.pop_back());
        end

        fcs = crc32(bytes, bytes.size());
        for (int i = 0; i < 4; i++) bytes.push_back(fcs[8*i +: 8]);
        if (fault == FAULT_FCS || (fault != FAULT_NONE && $urandom_range(4) == 0)) begin
            int index;
            index = $urandom_range(bytes.size() - 1);
            bytes[index] = bytes[index] ^ (8'd1 << $urandom_range(7));
        end
    endtask

    // Word pacing: 0 every second cycle, 1 every third, 2 random 2 to 4, 3 a lane clock with
    // synchroniser jitter (gaps of 1 to 4 cycles averaging 2.56)
    int    pacing = 0;
    real   lane_phase = 0.0;
    longint cycle = 0;
    longint last_word_cycle = 0;

    always @(posedge clk) cycle++;

    task automatic wait_gap();
        longint next;
        case (pacing)
            0: next = last_word_cycle + 2;
            1: next = last_word_cycle + 3;
            2: next = last_word_cycle + $urandom_range(4, 2);
            default: begin
                if (lane_phase < real'(last_word_cycle)) lane_phase = real'(last_word_cycle);
                lane_phase += 2.56;
                next = longint'($floor(lane_phase)) + ($urandom_range(3) == 0 ? 1 : 0);
                if (next <= last_word_cycle) next = last_word_cycle + 1;
            end
        endcase
        if (pacing != 3 && next < cycle) next = cycle;
        if (pacing == 3 && next < cycle) begin
            lane_phase = real'(cycle);
            next = cycle;
        end
        if (next < last_word_cycle + 1) next = last_word_cycle + 1;
        while (cycle < next) @(negedge clk);
        last_word_cycle = cycle;
    endtask

    task automatic send_word(logic [63:0] data, bit sop, bit eop, int empty);
        wait_gap();
        word_valid = 1'b1;
        word_data = data;
        word_sop = sop;
        word_eop = eop;
        word_empty = 3'(empty);
        @(negedge clk);
        word_valid = 1'b0;
        word_data = {$urandom, $urandom};
        word_sop = $urandom_range(1);
        word_eop = $urandom_range(1);
    endtask

    // Sends a frame. cut_words > 0 stops after that many words, then either drops lane_up or
    // starts the next frame with a new sop (cut_by_sop).
    task automatic send_frame(const ref byte unsigned bytes [$], input int cut_words, input bit cut_by_sop);
        int words;
        int sent;
        words = (bytes.size() + 7) / 8;
        sent = (cut_words > 0 && cut_words < words) ? cut_words : words;
        model_frame(bytes, sent < words, cut_by_sop, sent);
        for (int w = 0; w < sent; w++) begin
            logic [63:0] data;
            for (int b = 0; b < 8; b++) begin
                data[63 - 8 * b -: 8] = (8 * w + b < bytes.size()) ? bytes[8 * w + b] : 8'($urandom);
            end
            send_word(data, w == 0, w == words - 1, (w == words - 1) ? 8 * words - bytes.size() : $urandom_range(7));
        end
        if (sent < words && !cut_by_sop) begin
            repeat ($urandom_range(3)) @(negedge clk);
            lane_up = 1'b0;
            repeat ($urandom_range(12, 2)) @(negedge clk);
            lane_up = 1'b1;
        end
        frame_seq++;
    endtask

    // Junk words outside frames must be ignored
    task automatic send_junk();
        send_word({$urandom, $urandom}, 1'b0, $urandom_range(1), $urandom_range(7));
    endtask

    // Output checker
    task automatic check_subcarrier(logic [7:0] position, logic [31:0] data);
        subcarrier_t sc;
        if (outcomes.size() == 0 || expected.size() == 0 || expected[0].seq != outcomes[0].seq) begin
            $display("ERROR: unexpected subcarrier pos %0d data %h", position, data);
            errors++;
            return;
        end
        sc = expected.pop_front();
        if (position != 8'(sc.position) || data != sc.data || sc_stream != 4'(outcomes[0].stream)
            || sc_tag != 8'(outcomes[0].tag)) begin
            $display("ERROR: frame %0d subcarrier pos %0d data %h stream %0d tag %0d", sc.seq, position, data,
                     sc_stream, sc_tag);
            $display("       expected pos %0d data %h stream %0d tag %0d", sc.position, sc.data, outcomes[0].stream,
                     outcomes[0].tag);
            errors++;
        end
        subcarriers_checked++;
    endtask

    task automatic check_outcome();
        outcome_t o;
        bit       good;
        if (outcomes.size() == 0) begin
            $display("ERROR: unexpected outcome end %b ok %b fcs %b format %b unmatched %b", frame_end, frame_ok,
                     fcs_error, format_error, unmatched);
            errors++;
            return;
        end
        o = outcomes.pop_front();
        good = frame_end == o.frame_end
            && (!frame_end || (frame_ok == o.ok && frame_stream == 4'(o.stream) && frame_tag == 8'(o.tag)))
            && fcs_error == (o.event_kind == EVENT_FCS)
            && format_error == (o.event_kind == EVENT_FORMAT)
            && unmatched == (o.event_kind == EVENT_UNMATCHED);
        if (!good) begin
            $display("ERROR: frame %0d outcome end %b ok %b stream %0d tag %0d fcs %b format %b unmatched %b", o.seq,
                     frame_end, frame_ok, frame_stream, frame_tag, fcs_error, format_error, unmatched);
            $display("       expected end %b ok %b stream %0d tag %0d event %0d", o.frame_end, o.ok, o.stream, o.tag,
                     o.event_kind);
            errors++;
        end
        while (expected.size() > 0 && expected[0].seq == o.seq) begin
            if (!o.truncated) begin
                $display("ERROR: frame %0d subcarrier pos %0d missing", o.seq, expected[0].position);
                errors++;
            end
            void'(expected.pop_front());
        end
        event_counts[o.event_kind]++;
        frames_checked++;
    endtask

    always @(negedge clk) begin
        if (rst_n) begin
            if (sc_valid == 2'b10) begin
                $display("ERROR: slot 1 used without slot 0");
                errors++;
            end
            if (sc_valid[0]) check_subcarrier(sc_pos0, sc_data0);
            if (sc_valid[1]) check_subcarrier(sc_pos1, sc_data1);
            if (frame_end || fcs_error || format_error || unmatched) check_outcome();
        end
    end

    // The walker relies on words arriving at most every second cycle on average: a frame's walk
    // and verdict must be over before the next frame starts, and the ring must never overrun.
    always @(posedge clk) begin
        if (rst_n) begin
            if (dut.u_walk.start && dut.u_walk.state != dut.u_walk.IDLE) begin
                $display("ERROR: walker started while busy");
                errors++;
            end
            if (dut.u_walk.verdict && dut.u_walk.verdict_seen) begin
                $display("ERROR: second verdict before the first was used");
                errors++;
            end
            if (dut.u_walk.ring_write && dut.u_walk.walk_frame == dut.u_walk.write_frame
                && dut.u_walk.state inside {dut.u_walk.HEADER, dut.u_walk.CHECK, dut.u_walk.PRB}
                && 10'({dut.u_walk.write_count_next, 6'd0} - dut.u_walk.bit_pointer) > 10'd256) begin
                $display("ERROR: ring overrun");
                errors++;
            end
        end
    end

    task automatic drain();
        repeat (60) @(negedge clk);
        if (outcomes.size() != 0 || expected.size() != 0) begin
            $display("ERROR: %0d outcomes and %0d subcarriers still expected (next frame %0d)", outcomes.size(),
                     expected.size(), outcomes.size() > 0 ? outcomes[0].seq : -1);
            errors++;
            outcomes.delete();
            expected.delete();
        end
    endtask

    // Four streams on the four map entries, with the given widths and stride codes
    task automatic configure(int width0, int width1, int width2, int width3, int stride_base);
        int widths [4];
        widths = '{width0, width1, width2, width3};
        for (int s = 0; s < NUM_STREAMS; s++) begin
            start_of[s] = $urandom_range(4095);
            stride_code_of[s] = $urandom_range(3);
            width_of[s] = $urandom_range(16, 9);
        end
        for (int i = 0; i < 4; i++) begin
            map_stream[i] = $urandom_range(NUM_STREAMS - 1);
            while (i > 0 && (map_stream[i] == map_stream[0] || (i > 1 && map_stream[i] == map_stream[1])
                   || (i > 2 && map_stream[i] == map_stream[2]))) map_stream[i] = $urandom_range(NUM_STREAMS - 1);
            map_id[i] = (i << 12) | $urandom_range(4095);
            map_valid[i] = 1'b1;
            width_of[map_stream[i]] = widths[i];
            stride_code_of[map_stream[i]] = (stride_base + i) % 4;
            start_of[map_stream[i]] = $urandom_range(stride_code_of[map_stream[i]] == 0 ? 150 : 40);
        end
        // The same ID in two entries: the lower entry must win
        if ($urandom_range(1)) begin
            int low;
            low = $urandom_range(2);
            map_id[3] = map_id[low];
        end
        apply_config();
    endtask

    task automatic random_frames(int count, int fault_percent, int max_sections, int max_prbs);
        byte unsigned bytes [$];
        for (int f = 0; f < count; f++) begin
            int fault;
            int entry;
            fault = ($urandom_range(99) < fault_percent) ? $urandom_range(FAULT_KINDS - 1, 1) : FAULT_NONE;
            if (fault != FAULT_NONE && $urandom_range(3) == 0) fault = FAULT_FCS;
            entry = $urandom_range(3);
            build_frame(bytes, entry, fault, $urandom_range(1), max_sections, max_prbs);
            fault_counts[fault]++;
            send_frame(bytes, 0, 1'b0);
            if ($urandom_range(7) == 0) send_junk();
        end
    endtask

    initial begin
        byte unsigned bytes [$];
        int widths [4][4];
        widths = '{'{9, 13, 14, 16}, '{10, 11, 12, 15}, '{16, 9, 13, 14}, '{14, 16, 9, 13}};
        for (int k = 0; k < FAULT_KINDS; k++) fault_counts[k] = 0;

        repeat (5) @(negedge clk);
        rst_n = 1'b1;
        lane_up = 1'b1;
        repeat (5) @(negedge clk);

        // Every width set with every stride rotation and every pacing
        for (int set = 0; set < 4; set++) begin
            for (int rotation = 0; rotation < 4; rotation++) begin
                configure(widths[set][0], widths[set][1], widths[set][2], widths[set][3], rotation);
                pacing = (set + rotation) % 4;
                random_frames(30, 35, 4, 4);
                drain();
            end
        end

        // Dense traffic: 9-bit single-PRB sections back to back, every second cycle
        configure(9, 9, 9, 9, 0);
        pacing = 0;
        random_frames(40, 0, 12, 1);
        random_frames(40, 0, 1, 1);
        drain();
        pacing = 3;
        random_frames(60, 10, 8, 2);
        drain();

        // Header-only frames between full ones
        configure(16, 9, 13, 14, 1);
        for (int f = 0; f < 40; f++) begin
            pacing = f % 4;
            build_frame(bytes, $urandom_range(3), (f % 2) ? FAULT_EMPTY : FAULT_NONE, $urandom_range(1), 3, 3);
            send_frame(bytes, 0, 1'b0);
        end
        drain();

        // Runt frames of one to three words are ignored
        for (int f = 0; f < 12; f++) begin
            int length;
            pacing = f % 4;
            build_frame(bytes, $urandom_range(3), FAULT_NONE, $urandom_range(1), 2, 2);
            length = $urandom_range(24, 1);
            while (bytes.size() > length) void'(bytes.pop_back());
            send_frame(bytes, 0, 1'b0);
            build_frame(bytes, $urandom_range(3), FAULT_NONE, $urandom_range(1), 2, 2);
            send_frame(bytes, 0, 1'b0);
        end
        drain();

        // Slot and symbol at the edges of their ranges
        for (int f = 0; f < 16; f++) begin
            force_slot = (f % 4 < 2) ? 7 + f % 2 : $urandom_range(7);
            force_symbol = (f % 4 >= 2) ? 13 + f % 2 : $urandom_range(13);
            build_frame(bytes, $urandom_range(3), FAULT_NONE, $urandom_range(1), 2, 2);
            send_frame(bytes, 0, 1'b0);
        end
        force_slot = -1;
        force_symbol = -1;
        drain();

        // Frames cut short by a new start of frame or by the lane going down
        configure(13, 14, 16, 9, 2);
        for (int f = 0; f < 60; f++) begin
            int words;
            pacing = f % 4;
            build_frame(bytes, $urandom_range(3), (f % 5 == 0) ? FAULT_UNMATCHED : FAULT_NONE, $urandom_range(1), 4, 4);
            words = (bytes.size() + 7) / 8;
            if (f % 3 == 0) begin
                send_frame(bytes, 0, 1'b0);
            end else begin
                send_frame(bytes, $urandom_range(words - 1, 1), f % 3 == 1);
            end
        end
        drain();

        $display("frames %0d, subcarriers %0d, good %0d, fcs %0d, format %0d, unmatched %0d", frames_checked,
                 subcarriers_checked, event_counts[EVENT_NONE], event_counts[EVENT_FCS], event_counts[EVENT_FORMAT],
                 event_counts[EVENT_UNMATCHED]);
        if (errors == 0) $display("UNIT PASS");
        else $display("UNIT FAIL (%0d errors)", errors);
        $finish;
    end

    initial begin
        #5ms;
        $display("UNIT FAIL (watchdog)");
        $finish;
    end

endmodule
