// Unit testbench for result_tx, with a reply source and a result source of its own
`timescale 1ns / 1ps

module result_tx_tb;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic scan_en = 1'b0;

    always #0.5 clk = ~clk;

    logic [63:0] res_data;
    logic        res_valid;
    logic        res_last;
    logic        res_ready = 1'b0;

    logic        result_valid = 1'b0;
    logic [3:0]  result_stream = '0;
    logic [7:0]  result_tag = '0;
    logic [7:0]  result_status = '0;
    logic [7:0]  result_bin = '0;
    logic [8:0]  result_frac = '0;
    logic [22:0] result_peak_i = '0;
    logic [22:0] result_peak_q = '0;
    logic [15:0] result_delay = '0;
    logic [15:0] result_phase = '0;
    logic [3:0]  result_mag_exp = '0;
    logic [7:0]  result_mag_mant = '0;
    logic [15:0] result_fd = '0;
    logic [31:0] result_unwrapped = '0;
    logic [31:0] result_filtered = '0;

    logic        reply_valid = 1'b0;
    logic [63:0] reply_data = '0;
    logic        reply_last = 1'b0;
    logic        reply_ready;
    logic        ev_result_dropped;

    result_tx dut (.*);

    int errors = 0;

    task automatic fail(input string what);
        errors++;
        if (errors < 20) begin
            $display("ERROR at %0t: %s", $time, what);
        end
    endtask

    // Sources
    logic [64:0] reply_source [$];
    int          reply_gaps = 0;
    logic [63:0] record_queue [$];
    int          result_rate = 0;
    int          ready_mode = 0;
    int          results_sent = 0;
    int          drop_pulses = 0;

    task automatic queue_reply(input int words);
        logic [63:0] word;
        for (int i = 0; i < words; i++) begin
            word = {$urandom, $urandom};
            word[63] = 1'b1;
            reply_source.push_back({i == words - 1, word});
        end
    endtask

    // Expected order of everything that leaves the port
    logic [63:0] made [$];
    int          made_base = 0;
    logic [64:0] expected_words [$];
    logic [64:0] received_words [$];
    bit          exact = 0;

    task automatic compare_order(input string step);
        bit same;
        same = received_words.size() == expected_words.size();
        foreach (received_words[i]) begin
            if (same && received_words[i] !== expected_words[i]) same = 0;
        end
        if (!same) begin
            fail($sformatf("%s: %0d words received, %0d expected", step, received_words.size(), expected_words.size()));
            foreach (received_words[i]) $display("  received %h", received_words[i]);
            foreach (expected_words[i]) $display("  expected %h", expected_words[i]);
        end
        received_words.delete();
        expected_words.delete();
    endtask

    task automatic make_result();
        logic [63:0] w0;
        result_stream = 4'($urandom);
        result_tag = 8'($urandom);
        result_status = 8'($urandom);
        result_bin = 8'($urandom);
        result_frac = 9'($urandom);
        result_peak_i = 23'($urandom);
        result_peak_q = 23'($urandom);
        result_delay = 16'($urandom);
        result_phase = 16'($urandom);
        result_mag_exp = 4'($urandom);
        result_mag_mant = 8'($urandom);
        result_fd = 16'($urandom);
        result_unwrapped = $urandom;
        result_filtered = $urandom;
        w0 = '0;
        w0[63:56] = 8'h20;
        w0[51:48] = result_stream;
        w0[47:40] = result_tag;
        w0[39:32] = result_status;
        w0[23:16] = result_bin;
        w0[8:0] = result_frac;
        record_queue.push_back(w0);
        record_queue.push_back({32'(signed'(result_peak_i)), 32'(signed'(result_peak_q))});
        record_queue.push_back({result_delay, result_phase, 4'h0, result_mag_exp, result_mag_mant, result_fd});
        record_queue.push_back({result_unwrapped, result_filtered});
        for (int w = 0; w < 4; w++) made.push_back(record_queue[record_queue.size() - 4 + w]);
        results_sent++;
    endtask

    // Port monitor
    logic [64:0] reply_sink [$];
    int          word_in_packet = 0;
    bit          packet_is_record = 0;
    logic [63:0] record_words [4];
    int          results_seen = 0;
    int          results_dropped = 0;
    int          replies_seen = 0;
    logic [64:0] held_word;
    bit          held = 0;

    task automatic take_record();
        bit matched;
        matched = 0;
        while (!matched && record_queue.size() >= 4) begin
            matched = record_words[0] == record_queue[0] && record_words[1] == record_queue[1]
                   && record_words[2] == record_queue[2] && record_words[3] == record_queue[3];
            if (!matched) results_dropped++;
            repeat (4) void'(record_queue.pop_front());
        end
        if (!matched) fail($sformatf("record %h not among the injected results", record_words[0]));
        results_seen++;
    endtask

    task automatic take_word(input logic last, input logic [63:0] data);
        logic [64:0] expected;
        if (exact) received_words.push_back({last, data});
        if (word_in_packet == 0) packet_is_record = data[63:56] == 8'h20;
        if (packet_is_record) begin
            record_words[word_in_packet] = data;
            if (last !== (word_in_packet == 3)) fail("res_last misplaced in a record");
            if (word_in_packet == 3) take_record();
        end else if (reply_sink.size() == 0) begin
            fail($sformatf("unexpected reply word %h", data));
        end else begin
            expected = reply_sink.pop_front();
            if ({last, data} !== expected) fail($sformatf("reply word %h last %b, expected %h", data, last, expected));
        end
        word_in_packet = last ? 0 : word_in_packet + 1;
        if (last && !packet_is_record) replies_seen++;
    endtask

    bit reset_applied = 1;

    always @(posedge clk) begin
        reset_applied <= !rst_n;
    end

    always @(negedge clk) begin
        if (reset_applied && res_valid !== 1'b0) fail("res_valid high in reset");

        // a word offered and not taken must stay as it is
        if (held && !(res_valid && {res_last, res_data} === held_word)) fail("offered word changed before it was taken");

        case (ready_mode)
            0: res_ready = 1'b1;
            1: res_ready = 1'($urandom);
            2: res_ready = $urandom_range(0, 9) == 0;
            default: res_ready = 1'b0;
        endcase
        if (res_valid && res_ready) take_word(res_last, res_data);
        held = res_valid && !res_ready;
        held_word = {res_last, res_data};

        if (result_rate > 0 && $urandom_range(0, 99) < result_rate) begin
            make_result();
            result_valid = 1'b1;
        end else if (result_rate >= 0) begin
            result_valid = 1'b0;
        end

        if (ev_result_dropped) drop_pulses++;

        // reply source, with gaps inside packets
        if (reply_source.size() > 0 && $urandom_range(0, 99) >= reply_gaps) begin
            reply_valid = 1'b1;
            {reply_last, reply_data} = reply_source[0];
        end else begin
            reply_valid = 1'b0;
            reply_data = {$urandom, $urandom};
            reply_last = 1'($urandom);
        end
        #0.1;
        if (reply_valid && reply_ready) reply_sink.push_back(reply_source.pop_front());
        if (reply_ready && !reply_valid) fail("reply_ready without reply_valid");
    end

    task automatic wait_quiet();
        int quiet;
        quiet = 0;
        while (quiet < 12) begin
            @(negedge clk);
            if (reply_source.size() == 0 && reply_sink.size() == 0 && !res_valid && word_in_packet == 0) quiet++;
            else quiet = 0;
        end
    endtask

    task automatic settle_results();
        result_rate = 0;
        wait_quiet();
        results_dropped += record_queue.size() / 4;
        record_queue.delete();
        if (drop_pulses != results_dropped) fail($sformatf("%0d drop events for %0d dropped results", drop_pulses, results_dropped));
        $display("%0d results sent, %0d received, %0d dropped, %0d replies", results_sent, results_seen,
                 results_dropped, replies_seen);
    endtask

    // Fixed sequences use result_rate = -1, which leaves result_valid to the sequence itself
    task automatic inject_now();
        make_result();
        result_valid = 1'b1;
        @(negedge clk);
        result_valid = 1'b0;
    endtask

    task automatic expect_record(input int index);
        for (int w = 0; w < 4; w++) expected_words.push_back({w == 3, made[made_base + 4 * index + w]});
    endtask

    initial begin
        #1ms;
        $display("UNIT FAIL watchdog");
        $finish;
    end

    initial begin
        int seen;

        repeat (4) @(negedge clk);

        // A result in the first cycle after reset is taken
        result_rate = -1;
        #0.2;
        rst_n = 1'b1;
        made_base = made.size();
        make_result();
        result_valid = 1'b1;
        exact = 1;
        expect_record(0);
        @(negedge clk);
        result_valid = 1'b0;
        wait_quiet();
        compare_order("first record after reset");
        record_queue.delete();

        // A record already leaving finishes first, then a waiting reply goes ahead of a waiting record
        $display("step: boundary order");
        made_base = made.size();
        ready_mode = 3;
        inject_now();
        @(negedge clk);
        queue_reply(3);
        repeat (3) @(negedge clk);
        inject_now();
        repeat (4) @(negedge clk);
        expect_record(0);
        foreach (reply_source[i]) expected_words.push_back(reply_source[i]);
        expect_record(1);
        ready_mode = 0;
        wait_quiet();
        compare_order("boundary order");
        record_queue.delete();

        // A reply with a gap inside holds the stream until its last word
        $display("step: reply gap");
        made_base = made.size();
        queue_reply(4);
        foreach (reply_source[i]) expected_words.push_back(reply_source[i]);
        reply_gaps = 0;
        @(negedge clk);
        @(negedge clk);
        reply_gaps = 100;
        inject_now();
        expect_record(0);
        seen = results_seen;
        repeat (20) @(negedge clk);
        if (results_seen != seen) fail("record sent inside an unfinished reply");
        reply_gaps = 0;
        wait_quiet();
        compare_order("reply gap");
        record_queue.delete();

        // Both slots full: the next result is dropped, even in the cycle in which a slot empties
        $display("step: full slots");
        made_base = made.size();
        @(negedge clk);
        make_result();
        result_valid = 1'b1;
        @(negedge clk);
        make_result();
        @(negedge clk);
        result_valid = 1'b0;
        repeat (2) @(negedge clk);
        make_result();
        result_valid = 1'b1;
        @(negedge clk);
        make_result();
        @(negedge clk);
        result_valid = 1'b0;
        expect_record(0);
        expect_record(1);
        expect_record(3);
        repeat (3) @(negedge clk);
        if (drop_pulses != 1) fail($sformatf("%0d drops where one was expected", drop_pulses));
        wait_quiet();
        compare_order("full slots");
        record_queue.delete();
        drop_pulses = 0;
        results_dropped = 0;
        exact = 0;

        // res_ready held low: two records wait, the rest are dropped, the reply is kept
        $display("step: res_ready low");
        result_rate = 30;
        ready_mode = 3;
        queue_reply(6);
        repeat (200) @(negedge clk);
        if (reply_sink.size() > 2) fail("reply words left while res_ready was low");
        ready_mode = 0;
        settle_results();
        if (results_seen < 3) fail("records lost behind a held port");

        // A 3,000-cycle stall with a record every 264 cycles: two records wait, the rest are dropped
        // and counted, and every reply word still leaves in order once the port is free
        $display("step: long stall");
        drop_pulses = 0;
        results_dropped = 0;
        seen = results_seen;
        result_rate = -1;
        ready_mode = 3;
        queue_reply(3);
        queue_reply(1);
        for (int cycle = 0; cycle < 3000; cycle++) begin
            if (cycle % 264 == 100) begin
                make_result();
                result_valid = 1'b1;
            end else begin
                result_valid = 1'b0;
            end
            @(negedge clk);
        end
        result_valid = 1'b0;
        if (drop_pulses != 9) fail($sformatf("%0d records dropped in the stall, expected 9", drop_pulses));
        ready_mode = 0;
        result_rate = 0;
        wait_quiet();
        if (results_seen - seen != 2) fail($sformatf("%0d records after the stall, expected 2", results_seen - seen));
        if (reply_source.size() != 0 || reply_sink.size() != 0) fail("reply words lost in the stall");
        record_queue.delete();
        drop_pulses = 0;
        results_dropped = 0;

        // Random traffic in every ready pattern
        for (int mode = 0; mode < 3; mode++) begin
            $display("step: random, ready mode %0d", mode);
            ready_mode = mode;
            result_rate = 10 + 10 * mode;
            reply_gaps = 20;
            repeat (40) begin
                queue_reply($urandom_range(1, 20));
                repeat ($urandom_range(0, 60)) @(negedge clk);
            end
            settle_results();
        end

        // Reset while everything is busy
        $display("step: reset");
        ready_mode = 1;
        result_rate = 30;
        queue_reply(30);
        repeat (25) @(negedge clk);
        rst_n = 1'b0;
        result_rate = 0;
        repeat (3) @(negedge clk);
        reply_source.delete();
        reply_sink.delete();
        record_queue.delete();
        word_in_packet = 0;
        held = 0;
        drop_pulses = 0;
        results_dropped = 0;
        rst_n = 1'b1;
        result_rate = 20;
        queue_reply(5);
        repeat (100) @(negedge clk);
        settle_results();

        if (errors == 0) begin
            $display("UNIT PASS");
        end else begin
            $display("UNIT FAIL (%0d errors)", errors);
        end
        $finish;
    end

endmodule
