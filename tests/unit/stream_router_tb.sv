// Unit testbench for stream_router with its spill banks and twelve stream buffers
`timescale 1ns / 1ps

module stream_router_tb;

    localparam int N = 12;
    localparam int LANES = 4;
    localparam int FRAME_POSITIONS = 32;
    localparam logic [1:0] FREE = 2'd0;
    localparam logic [1:0] FILLING = 2'd1;
    localparam logic [1:0] COMPLETE = 2'd2;
    localparam logic [1:0] ERRORED = 2'd3;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #0.5 clk = ~clk;

    // Parser side
    logic [7:0]   sc_valid = '0;
    logic [15:0]  sc_stream = '0;
    logic [31:0]  sc_tag = '0;
    logic [31:0]  sc_pos0 = '0;
    logic [31:0]  sc_pos1 = '0;
    logic [127:0] sc_data0 = '0;
    logic [127:0] sc_data1 = '0;
    logic [3:0]   frame_end = '0;
    logic [3:0]   frame_ok = '0;
    logic [15:0]  frame_stream = '0;
    logic [31:0]  frame_tag = '0;

    // Scheduler side, played by the testbench
    logic [N-1:0] stream_active = '1;
    logic [7:0]   expected_tag = 8'd10;
    logic [7:0]   expected_next = 8'd11;
    logic         expected_valid = 1'b1;
    logic [7:0]   run_tag = '0;
    logic [N-1:0] keep = '0;

    logic         rd_x_valid = 1'b0;
    logic [3:0]   rd_x_stream = '0;
    logic [7:0]   rd_addr = '0;

    // Between router and buffers
    logic [3:0]      wr_valid;
    logic [15:0]     wr_stream;
    logic [31:0]     wr_addr;
    logic [255:0]    wr_data;
    logic            commit_valid;
    logic [3:0]      commit_stream;
    logic [7:0]      commit_tag;
    logic            commit_ok;
    logic [8:0]      commit_count;
    logic [3:0]      commit_max_exp;
    logic [N*4-1:0]  half_state;
    logic [N*16-1:0] half_tag;
    logic [N*8-1:0]  half_max_exp;
    logic [N-1:0]    commit_good;
    logic [N-1:0]    commit_late;
    logic [N-1:0]    commit_overrun;
    logic [N-1:0]    hold_event;
    logic [N*64-1:0] read_data;
    logic [N-1:0]    read_x;
    logic [N-1:0]    read_r;
    logic [N-1:0]    ev_overrun;
    logic [N-1:0]    ev_late;
    logic            late_seen;
    logic [7:0]      late_tag;

    stream_router #(
        .NUM_STREAMS(N)
    ) u_stream_router (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (1'b0),
        .sc_valid      (sc_valid),
        .sc_stream     (sc_stream),
        .sc_tag        (sc_tag),
        .sc_pos0       (sc_pos0),
        .sc_pos1       (sc_pos1),
        .sc_data0      (sc_data0),
        .sc_data1      (sc_data1),
        .frame_end     (frame_end),
        .frame_ok      (frame_ok),
        .frame_stream  (frame_stream),
        .frame_tag     (frame_tag),
        .stream_active (stream_active),
        .expected_tag  (expected_tag),
        .expected_next (expected_next),
        .expected_valid(expected_valid),
        .half_state    (half_state),
        .half_tag      (half_tag),
        .commit_late   (commit_late),
        .commit_overrun(commit_overrun),
        .wr_valid      (wr_valid),
        .wr_stream     (wr_stream),
        .wr_addr       (wr_addr),
        .wr_data       (wr_data),
        .commit_valid  (commit_valid),
        .commit_stream (commit_stream),
        .commit_tag    (commit_tag),
        .commit_ok     (commit_ok),
        .commit_count  (commit_count),
        .commit_max_exp(commit_max_exp),
        .ev_overrun    (ev_overrun),
        .ev_late       (ev_late),
        .late_seen     (late_seen),
        .late_tag      (late_tag)
    );

    for (genvar s = 0; s < N; s++) begin : g_buffer
        stream_buffer #(
            .INDEX(s)
        ) u_stream_buffer (
            .clk           (clk),
            .rst_n         (rst_n),
            .scan_en       (1'b0),
            .active        (stream_active[s]),
            .expected_tag  (expected_tag),
            .expected_next (expected_next),
            .expected_valid(expected_valid),
            .run_tag       (run_tag),
            .keep          (keep[s]),
            .release_read  (1'b0),
            .wr_valid      (wr_valid),
            .wr_stream     (wr_stream),
            .wr_addr       (wr_addr),
            .wr_data       (wr_data),
            .rd_x_valid    (rd_x_valid),
            .rd_x_stream   (rd_x_stream),
            .rd_r_valid    (1'b0),
            .rd_r_stream   (4'd0),
            .rd_addr       (rd_addr),
            .commit_valid  (commit_valid),
            .commit_stream (commit_stream),
            .commit_tag    (commit_tag),
            .commit_ok     (commit_ok),
            .commit_count  (commit_count),
            .commit_max_exp(commit_max_exp),
            .half_state    (half_state[4*s +: 4]),
            .half_tag      (half_tag[16*s +: 16]),
            .half_max_exp  (half_max_exp[8*s +: 8]),
            .commit_good   (commit_good[s]),
            .commit_late   (commit_late[s]),
            .commit_overrun(commit_overrun[s]),
            .hold_event    (hold_event[s]),
            .read_data     (read_data[64*s +: 64]),
            .read_x        (read_x[s]),
            .read_r        (read_r[s])
        );
    end

    // Checking
    int errors = 0;
    int overruns [N];
    int lates [N];

    task automatic check(input bit condition, input string what);
        if (!condition) begin
            errors++;
            $display("FAIL %s", what);
        end
    endtask

    // The two lanes of a bank never land in one cycle
    always @(posedge clk) begin
        if (rst_n) begin
            check(!(u_stream_router.g_spill[0].u_spill_bank.write_valid[0] && u_stream_router.g_spill[0].u_spill_bank.late_b),
                  "bank 0 lanes land together");
            check(!(u_stream_router.g_spill[1].u_spill_bank.write_valid[0] && u_stream_router.g_spill[1].u_spill_bank.late_b),
                  "bank 1 lanes land together");
            for (int s = 0; s < N; s++) begin
                overruns[s] += int'(ev_overrun[s]);
                lates[s]    += int'(ev_late[s]);
            end
        end
    end

    // Subcarrier words: exponent in [31:28], mantissas from stream, tag, position and variant
    function automatic logic [31:0] word_of(input int stream, input int tag, input int position, input int variant);
        logic [31:0] mix;
        mix = 32'(stream * 32'h9E3779B1) ^ 32'(tag * 32'h85EBCA77) ^ 32'(position * 32'hC2B2AE3D) ^ 32'(variant * 32'h27D4EB2F);
        return {4'((position + stream + variant) % 11), mix[27:0]};
    endfunction

    function automatic logic [63:0] entry_of(input int stream, input int tag, input int entry, input int variant);
        return {word_of(stream, tag, 2 * entry + 1, variant), word_of(stream, tag, 2 * entry, variant)};
    endfunction

    // One frame on one lane: a run of comb positions, two per word, a word every word_gap cycles
    int word_gap = 4;

    task automatic send_frame(input int lane, input int stream, input int tag, input int first,
                              input int count, input int variant, input bit good);
        for (int position = first; position < first + count; position += 2) begin
            @(negedge clk);
            sc_valid[2*lane +: 2]   = 2'b11;
            sc_stream[4*lane +: 4]  = 4'(stream);
            sc_tag[8*lane +: 8]     = 8'(tag);
            sc_pos0[8*lane +: 8]    = 8'(position);
            sc_pos1[8*lane +: 8]    = 8'(position + 1);
            sc_data0[32*lane +: 32] = word_of(stream, tag, position, variant);
            sc_data1[32*lane +: 32] = word_of(stream, tag, position + 1, variant);
            @(negedge clk);
            sc_valid[2*lane +: 2]   = 2'b00;
            repeat (word_gap - 2) @(negedge clk);
        end
        @(negedge clk);
        frame_end[lane]            = 1'b1;
        frame_ok[lane]             = good;
        frame_stream[4*lane +: 4]  = 4'(stream);
        frame_tag[8*lane +: 8]     = 8'(tag);
        @(negedge clk);
        frame_end[lane]            = 1'b0;
        repeat (3) @(negedge clk);
    endtask

    // Frames [first_frame, last_frame) of a symbol, 32 positions each
    task automatic send_symbol(input int lane, input int stream, input int tag, input int first_frame,
                               input int last_frame, input int variant);
        for (int frame = first_frame; frame < last_frame; frame++) begin
            send_frame(lane, stream, tag, frame * FRAME_POSITIONS, FRAME_POSITIONS, variant, 1'b1);
        end
    endtask

    function automatic logic [1:0] state_of(input int stream, input int half);
        return half_state[4*stream + 2*half +: 2];
    endfunction

    function automatic logic [7:0] tag_of(input int stream, input int half);
        return half_tag[16*stream + 8*half +: 8];
    endfunction

    // Reads use the cycles in which the router never writes
    logic [63:0] read_back [128];

    task automatic read_half(input int stream, input int half);
        int received;
        int requested;
        received  = 0;
        requested = 0;
        @(negedge clk);
        while (u_stream_router.phase != 1'b0) begin
            @(negedge clk);
        end
        for (int cycle = 0; cycle < 300 && received < 128; cycle++) begin
            if (read_x[stream]) begin
                read_back[received] = read_data[64*stream +: 64];
                received++;
            end
            rd_x_valid  = (cycle % 2 == 0) && (requested < 128);
            rd_x_stream = 4'(stream);
            rd_addr     = {1'(half), 7'(requested)};
            if (rd_x_valid) begin
                requested++;
            end
            @(negedge clk);
        end
        rd_x_valid = 1'b0;
        check(received == 128, $sformatf("read of stream %0d half %0d returned %0d entries", stream, half, received));
    endtask

    task automatic check_half(input int stream, input int half, input int tag, input int variant,
                              input int first_entry, input int last_entry, input string what);
        int wrong;
        wrong = 0;
        read_half(stream, half);
        for (int entry = first_entry; entry < last_entry; entry++) begin
            if (read_back[entry] !== entry_of(stream, tag, entry, variant)) begin
                if (wrong < 3) begin
                    $display("  stream %0d half %0d entry %0d: %h, expected %h", stream, half, entry,
                             read_back[entry], entry_of(stream, tag, entry, variant));
                end
                wrong++;
            end
        end
        check(wrong == 0, $sformatf("%s: stream %0d half %0d holds tag %0d variant %0d in entries %0d to %0d (%0d wrong)",
                                    what, stream, half, tag, variant, first_entry, last_entry - 1, wrong));
    endtask

    function automatic int bank_blocks(input int bank);
        int used;
        used = 0;
        if (bank == 0) begin
            used = $countones(u_stream_router.g_spill[0].u_spill_bank.block_valid);
        end else begin
            used = $countones(u_stream_router.g_spill[1].u_spill_bank.block_valid);
        end
        return used;
    endfunction

    task automatic check_counts(input string what, input int overrun_expected [N]);
        for (int s = 0; s < N; s++) begin
            if (overrun_expected[s] >= 0) begin
                check(overruns[s] == overrun_expected[s],
                      $sformatf("%s: stream %0d counted %0d overruns, expected %0d", what, s, overruns[s], overrun_expected[s]));
            end
            check(lates[s] == 0, $sformatf("%s: stream %0d counted %0d late", what, s, lates[s]));
        end
    endtask

    task automatic wait_idle(input string what);
        int cycles;
        cycles = 0;
        while ((bank_blocks(0) != 0 || bank_blocks(1) != 0 || u_stream_router.spill_state[0] != 2'd0
                || u_stream_router.spill_state[1] != 2'd0 || u_stream_router.spill_state[2] != 2'd0
                || u_stream_router.spill_state[3] != 2'd0 || u_stream_router.spill_state[4] != 2'd0
                || u_stream_router.spill_state[5] != 2'd0 || u_stream_router.spill_state[6] != 2'd0
                || u_stream_router.spill_state[7] != 2'd0) && cycles < 4000) begin
            @(posedge clk);
            cycles++;
        end
        check(cycles < 4000, $sformatf("%s: both banks empty and every spill closed (%0d and %0d blocks)",
                                       what, bank_blocks(0), bank_blocks(1)));
    endtask

    // Streams 2k and 2k+1 arrive on lane k, so each bank serves four streams
    function automatic int lane_of(input int stream);
        return stream / 2;
    endfunction

    // Traffic of one lane in each step
    task automatic lane_work(input int lane, input int step);
        case (step)
            0: begin
                for (int tag = 10; tag < 12; tag++) begin
                    send_symbol(lane, 2 * lane, tag, 0, 8, 0);
                    send_symbol(lane, 2 * lane + 1, tag, 0, 8, 0);
                end
            end
            1: begin
                send_symbol(lane, 2 * lane, 12, 0, 2, 0);
                if (lane == 0) begin
                    // Stream 1 repeats its first frame with new values
                    send_symbol(lane, 1, 12, 0, 1, 0);
                    send_frame(lane, 1, 12, 0, FRAME_POSITIONS, 1, 1'b1);
                end else if (lane == 2) begin
                    // Stream 5 gets a frame with a bad FCS
                    send_symbol(lane, 5, 12, 0, 1, 0);
                    send_frame(lane, 5, 12, FRAME_POSITIONS, FRAME_POSITIONS, 0, 1'b0);
                end else begin
                    send_symbol(lane, 2 * lane + 1, 12, 0, 2, 0);
                end
            end
            2: begin
                send_symbol(lane, 2 * lane, 12, 2, 8, 0);
                if (lane == 0) begin
                    send_symbol(lane, 1, 12, 1, 7, 0);
                end else begin
                    send_symbol(lane, 2 * lane + 1, 12, 2, 8, 0);
                end
            end
            3: begin
                if (lane < 2) begin
                    for (int tag = 20; tag < 22; tag++) begin
                        send_symbol(lane, 2 * lane, tag, 0, 8, 0);
                        send_symbol(lane, 2 * lane + 1, tag, 0, 8, 0);
                    end
                end
            end
            default: begin
                if (lane < 2) begin
                    send_symbol(lane, 2 * lane, 23, 0, 5, 0);
                    send_symbol(lane, 2 * lane + 1, 23, 0, 5, 0);
                end
            end
        endcase
    endtask

    // One process per lane, and one that ends the slots of symbol 10 one by one
    int lane_step = 0;
    bit [LANES-1:0] lane_go = '0;
    bit release_go = 1'b0;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_driver
        initial begin
            forever begin
                wait (lane_go[lane]);
                lane_work(lane, lane_step);
                lane_go[lane] = 1'b0;
            end
        end
    end

    initial begin
        forever begin
            wait (release_go);
            for (int s = 0; s < 8; s++) begin
                repeat (30) @(posedge clk);
                keep[s] <= 1'b0;
            end
            release_go = 1'b0;
        end
    end

    task automatic all_lanes(input int step);
        lane_step = step;
        lane_go   = '1;
        wait (lane_go == '0 && !release_go);
    endtask

    int no_overrun [N];

    initial begin
        int expected_overruns [N];

        for (int s = 0; s < N; s++) begin
            no_overrun[s] = 0;
            overruns[s]   = 0;
            lates[s]      = 0;
        end
        repeat (10) @(posedge clk);
        rst_n <= 1'b1;
        repeat (10) @(posedge clk);

        // Fill: symbols 10 and 11 on streams 0 to 7
        all_lanes(0);
        repeat (40) @(posedge clk);
        for (int s = 0; s < 8; s++) begin
            check(state_of(s, 0) == COMPLETE && tag_of(s, 0) == 8'd10, $sformatf("fill: stream %0d holds 10", s));
            check(state_of(s, 1) == COMPLETE && tag_of(s, 1) == 8'd11, $sformatf("fill: stream %0d holds 11", s));
        end
        check_half(0, 0, 10, 0, 0, 128, "fill");
        check_half(7, 1, 11, 0, 0, 128, "fill");
        check_counts("fill", no_overrun);

        // Symbol 10 under analysis: E = 11, and the early sections of 12 go to the banks
        run_tag       <= 8'd10;
        keep          <= 12'h0ff;
        expected_tag  <= 8'd11;
        expected_next <= 8'd12;
        repeat (4) @(posedge clk);
        all_lanes(1);
        repeat (40) @(posedge clk);
        check(bank_blocks(0) == 14, $sformatf("spill: bank 0 holds 14 blocks (%0d)", bank_blocks(0)));
        check(bank_blocks(1) == 16, $sformatf("spill: bank 1 holds 16 blocks (%0d)", bank_blocks(1)));
        for (int s = 0; s < 8; s++) begin
            check(state_of(s, 0) == COMPLETE && tag_of(s, 0) == 8'd10, $sformatf("spill: stream %0d still holds 10", s));
        end
        check_half(3, 0, 10, 0, 0, 128, "spill, half under analysis");
        check_counts("spill", no_overrun);

        // Slots end one by one while the rest of 12 arrives
        word_gap   = 12;
        release_go = 1'b1;
        all_lanes(2);
        word_gap   = 4;
        wait_idle("copy");
        repeat (20) @(posedge clk);
        for (int s = 0; s < 8; s++) begin
            if (s == 5) begin
                check(state_of(s, 0) == ERRORED && tag_of(s, 0) == 8'd12,
                      $sformatf("copy: stream 5 holds 12 as ERRORED (state %0d tag %0d)", state_of(s, 0), tag_of(s, 0)));
            end else begin
                check(state_of(s, 0) == COMPLETE && tag_of(s, 0) == 8'd12,
                      $sformatf("copy: stream %0d holds 12 as COMPLETE (state %0d tag %0d)", s, state_of(s, 0), tag_of(s, 0)));
            end
        end
        for (int s = 0; s < 8; s++) begin
            if (s == 1) begin
                check_half(1, 0, 12, 1, 0, 16, "copy, repeated frame");
                check_half(1, 0, 12, 0, 16, 112, "copy");
            end else begin
                check_half(s, 0, 12, 0, 0, 128, "copy");
            end
        end
        begin
            logic [3:0] largest;
            largest = '0;
            for (int position = 0; position < 256; position++) begin
                if (word_of(4, 12, position, 0)[31:28] > largest) begin
                    largest = word_of(4, 12, position, 0)[31:28];
                end
            end
            check(half_max_exp[8*4 +: 4] == largest, $sformatf("copy: stream 4 largest exponent %0d, expected %0d",
                                                               half_max_exp[8*4 +: 4], largest));
        end
        check_counts("copy", no_overrun);

        // A frame for a COMPLETE half is an overrun and leaves the half alone
        send_frame(0, 0, 12, 0, FRAME_POSITIONS, 2, 1'b1);
        repeat (40) @(posedge clk);
        check_half(0, 0, 12, 0, 0, 128, "complete half");
        expected_overruns = no_overrun;
        expected_overruns[0] = 1;
        check_counts("complete half", expected_overruns);

        // Symbol 11 under analysis, spill of 13 on streams 0 and 2, then a time-out moves E past it
        run_tag       <= 8'd11;
        keep          <= 12'h0ff;
        expected_tag  <= 8'd12;
        expected_next <= 8'd13;
        repeat (4) @(posedge clk);
        fork
            send_symbol(0, 0, 13, 0, 3, 0);
            send_symbol(1, 2, 13, 0, 3, 0);
        join
        repeat (20) @(posedge clk);
        check(bank_blocks(0) == 12, $sformatf("discard: bank 0 holds 12 blocks (%0d)", bank_blocks(0)));
        expected_tag  <= 8'd20;
        expected_next <= 8'd21;
        keep          <= '0;
        wait_idle("discard");
        repeat (10) @(posedge clk);
        for (int s = 0; s < 8; s++) begin
            check(state_of(s, 0) == FREE && state_of(s, 1) == FREE, $sformatf("discard: stream %0d released", s));
        end
        check_counts("discard", expected_overruns);

        // Overflow: symbol 21 under analysis, streams 0 to 3 need 40 blocks of bank 0
        all_lanes(3);
        repeat (40) @(posedge clk);
        run_tag       <= 8'd21;
        keep          <= 12'h00f;
        expected_tag  <= 8'd22;
        expected_next <= 8'd23;
        repeat (4) @(posedge clk);
        all_lanes(4);
        repeat (40) @(posedge clk);
        check(bank_blocks(0) == 32, $sformatf("overflow: bank 0 is full (%0d blocks)", bank_blocks(0)));
        begin
            int total;
            total = overruns[0] + overruns[1] + overruns[2] + overruns[3] - 1;
            check(total >= 1, $sformatf("overflow: frames that found no block counted as overruns (%0d)", total));
        end
        keep <= '0;
        wait_idle("overflow");
        repeat (10) @(posedge clk);
        for (int s = 0; s < 4; s++) begin
            check(state_of(s, 1) != FREE && tag_of(s, 1) == 8'd23, $sformatf("overflow: stream %0d took 23 after the copy (state %0d tag %0d, spill %0d)", s, state_of(s, 1), tag_of(s, 1), u_stream_router.spill_state[s]));
        end
        check_half(0, 1, 23, 0, 0, 80, "overflow, first stream");

        if (errors == 0) begin
            $display("UNIT PASS");
        end else begin
            $display("UNIT FAIL (%0d errors)", errors);
        end
        $finish;
    end

    initial begin
        #2000000;
        $display("UNIT FAIL watchdog");
        $finish;
    end

endmodule
