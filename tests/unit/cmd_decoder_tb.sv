// Unit testbench for the command path: cmd_decoder with config_regs and result_tx behind it
`timescale 1ns / 1ps

module cmd_decoder_tb;

    localparam int NS = 16;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic scan_en = 1'b0;

    always #0.5 clk = ~clk;

    // Ports
    logic [63:0]      cmd_data = '0;
    logic             cmd_valid = 1'b0;
    logic             cmd_last = 1'b0;
    logic             cmd_ready;
    logic [63:0]      res_data;
    logic             res_valid;
    logic             res_last;
    logic             res_ready = 1'b0;

    logic             reg_write;
    logic             reg_read;
    logic [15:0]      reg_addr;
    logic [31:0]      reg_wdata;
    logic [63:0]      reg_rdata;
    logic             reg_addr_error;
    logic             reg_rejected;
    logic             reply_valid;
    logic [63:0]      reply_data;
    logic             reply_last;
    logic             reply_ready;
    logic             ev_result_dropped;

    logic             cfg_enable;
    logic [3:0]       cfg_reference;
    logic [2:0]       cfg_alpha_phase;
    logic [2:0]       cfg_alpha_delay;
    logic [15:0]      cfg_timeout;
    logic [NS-1:0]    cfg_stream_enable;
    logic [NS*12-1:0] cfg_start;
    logic [NS*2-1:0]  cfg_stride;
    logic [NS*5-1:0]  cfg_width;
    logic [255:0]     cfg_eaxc_id;
    logic [63:0]      cfg_eaxc_stream;
    logic [15:0]      cfg_eaxc_valid;

    logic [7:0]       stat_expected_tag = 8'h3C;
    logic             stat_expected_valid = 1'b1;
    logic             stat_busy = 1'b0;
    logic [3:0]       ev_fcs_error = '0;
    logic [3:0]       ev_format_error = '0;
    logic [3:0]       ev_unmatched = '0;
    logic [NS-1:0]    ev_overrun = '0;
    logic [NS-1:0]    ev_late = '0;
    logic [NS-1:0]    ev_missed = '0;
    logic [63:0]      lane_drop_count = 64'h0004_0003_0002_0001;

    logic             result_valid = 1'b0;
    logic [3:0]       result_stream;
    logic [7:0]       result_tag;
    logic [7:0]       result_status;
    logic [7:0]       result_bin;
    logic [8:0]       result_frac;
    logic [22:0]      result_peak_i;
    logic [22:0]      result_peak_q;
    logic [15:0]      result_delay;
    logic [15:0]      result_phase;
    logic [3:0]       result_mag_exp;
    logic [7:0]       result_mag_mant;
    logic [15:0]      result_fd;
    logic [31:0]      result_unwrapped;
    logic [31:0]      result_filtered;

    cmd_decoder u_decoder (.*);

    config_regs #(
        .NUM_STREAMS(NS)
    ) u_regs (
        .*
    );

    result_tx u_tx (.*);

    int errors = 0;

    task automatic fail(input string what);
        errors++;
        if (errors < 20) begin
            $display("ERROR at %0t: %s", $time, what);
        end
    endtask

    // Register model
    logic [63:0] model_control;
    logic [63:0] model_enable;
    logic [63:0] model_config [16];
    logic [63:0] model_map [16];
    int          model_count [256];

    function automatic bit listed(input logic [15:0] a);
        if (a[15:8] != 8'h00) return 0;
        case (a[7:4])
            4'h0: return a[3:0] < 4;
            4'h1, 4'h5, 4'h6, 4'h7: return int'(a[3:0]) < NS;
            4'h2, 4'h4: return 1;
            4'h8: return a[3:0] == 4'h0;
            default: return 0;
        endcase
    endfunction

    function automatic bit writable(input logic [15:0] a);
        return listed(a) && a != 16'h0000 && a != 16'h0003 && !(a >= 16'h0040 && a <= 16'h0043);
    endfunction

    function automatic logic [63:0] expected_word(input logic [15:0] a);
        if (!listed(a)) return '0;
        if (a == 16'h0000) return {32'h42445041, 16'h0, 8'(NS), 8'h01};
        if (a == 16'h0001) return model_control;
        if (a == 16'h0002) return model_enable;
        if (a == 16'h0003) return {54'h0, stat_busy, stat_expected_valid, stat_expected_tag};
        if (a[7:4] == 4'h1) return model_config[a[3:0]];
        if (a[7:4] == 4'h2) return model_map[a[3:0]];
        if (a >= 16'h0040 && a <= 16'h0043) return {48'h0, lane_drop_count[16*a[1:0] +: 16]};
        return 64'(model_count[a[7:0]]);
    endfunction

    function automatic bit config_valid(input logic [63:0] d);
        logic [3:0] code;
        code = d[19:16];
        if (code != 0 && code < 9) return 0;
        if (d[13:12] == 0 && code != 0 && code < 13) return 0;
        return 1;
    endfunction

    task automatic model_reset();
        model_control = 64'h0000_0000_045B_0000;
        model_enable = '0;
        foreach (model_config[i]) model_config[i] = '0;
        foreach (model_map[i]) model_map[i] = '0;
        foreach (model_count[i]) model_count[i] = 0;
    endtask

    function automatic logic [7:0] model_write(input logic [15:0] a, input logic [63:0] d);
        if (!writable(a)) return 8'h02;
        if (a == 16'h0001) model_control = d & 64'hFFFF_77F1;
        else if (a == 16'h0002) model_enable = 64'(d[NS-1:0]);
        else if (a[7:4] == 4'h1) begin
            if (!config_valid(d)) return 8'h04;
            model_config[a[3:0]] = d & 64'h000F_3FFF;
        end else if (a[7:4] == 4'h2) model_map[a[3:0]] = d & 64'h800F_FFFF;
        else model_count[a[7:0]] = 0;
        return 8'h00;
    endfunction

    // Command driver
    logic [64:0] command_queue [$];
    logic [64:0] reply_queue [$];
    int          command_gaps = 0;
    logic [7:0]  sequence_number = 8'h00;
    bit          presenting = 0;
    time         last_taken;
    time         first_reply;
    time         ready_again;

    task automatic send_packet(input logic [63:0] words [$], input logic [63:0] reply [$]);
        foreach (words[i]) command_queue.push_back({i == words.size() - 1, words[i]});
        foreach (reply[i]) reply_queue.push_back({i == reply.size() - 1, reply[i]});
        sequence_number++;
    endtask

    function automatic logic [63:0] header(input logic [7:0] opcode, input logic [7:0] count,
                                            input logic [15:0] addr);
        return {opcode, sequence_number, count, 24'h0, addr};
    endfunction

    function automatic logic [63:0] reply_header(input logic [7:0] opcode, input logic [7:0] count,
                                                  input logic [7:0] status);
        return {8'h80 | opcode, sequence_number, count, 32'h0, status};
    endfunction

    task automatic send_write(input logic [15:0] addr, input logic [63:0] data [$]);
        logic [63:0] words [$];
        logic [63:0] reply [$];
        logic [7:0]  status;
        status = 0;
        words.push_back(header(8'h01, 8'(data.size()), addr));
        foreach (data[i]) begin
            words.push_back(data[i]);
            status |= model_write(addr + 16'(i), data[i]);
        end
        reply.push_back(reply_header(8'h01, 8'(data.size()), status));
        send_packet(words, reply);
    endtask

    task automatic send_read(input logic [15:0] addr, input int count);
        logic [63:0] words [$];
        logic [63:0] reply [$];
        logic [7:0]  status;
        status = 0;
        words.push_back(header(8'h02, 8'(count), addr));
        for (int i = 0; i < count; i++) begin
            if (!listed(addr + 16'(i))) status = 8'h02;
        end
        reply.push_back(reply_header(8'h02, 8'(count), status));
        for (int i = 0; i < count; i++) reply.push_back(expected_word(addr + 16'(i)));
        send_packet(words, reply);
    endtask

    // A malformed packet, answered with status bit 0 and no register change
    task automatic send_bad(input logic [7:0] opcode, input logic [7:0] count, input int data_words);
        logic [63:0] words [$];
        logic [63:0] reply [$];
        words.push_back(header(opcode, count, 16'h0001));
        for (int i = 0; i < data_words; i++) words.push_back({$urandom, $urandom});
        reply.push_back(reply_header(opcode, count, 8'h01));
        send_packet(words, reply);
    endtask

    // Result injection
    logic [63:0] record_queue [$];
    int          results_sent = 0;
    int          results_seen = 0;
    int          results_dropped = 0;
    int          total_dropped = 0;
    int          drop_pulses = 0;
    int          result_rate = 0;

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
        results_sent++;
    endtask

    // Output monitor
    int          ready_mode = 0;
    int          word_in_packet = 0;
    bit          packet_is_record = 0;
    logic [63:0] record_words [4];
    int          packets_seen = 0;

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
        if (word_in_packet == 0) begin
            packet_is_record = data[63:56] == 8'h20;
            if (!packet_is_record) first_reply = $time;
        end
        if (packet_is_record) begin
            record_words[word_in_packet] = data;
            if (last !== (word_in_packet == 3)) fail("res_last misplaced in a record");
            if (word_in_packet == 3) take_record();
        end else if (reply_queue.size() == 0) begin
            fail($sformatf("unexpected reply word %h", data));
        end else begin
            expected = reply_queue.pop_front();
            if ({last, data} !== expected) fail($sformatf("reply word %h last %b, expected %h", data, last, expected));
        end
        word_in_packet = last ? 0 : word_in_packet + 1;
        if (last) packets_seen++;
    endtask

    // Cycle process: drive on the falling edge, the transfer happens on the next rising edge
    bit reset_applied = 1;

    always @(posedge clk) begin
        reset_applied <= !rst_n;
    end

    always @(negedge clk) begin
        if (reset_applied) begin
            if (cmd_ready !== 1'b0) fail("cmd_ready high in reset");
            if (res_valid !== 1'b0) fail("res_valid high in reset");
        end

        // command port
        if (presenting || (command_queue.size() > 0 && $urandom_range(0, 99) >= command_gaps)) begin
            presenting = 1;
            cmd_valid = 1'b1;
            {cmd_last, cmd_data} = command_queue[0];
            if (cmd_ready) begin
                if (cmd_last) last_taken = $time;
                void'(command_queue.pop_front());
                presenting = 0;
            end
        end else begin
            cmd_valid = 1'b0;
            cmd_last = 1'($urandom);
            cmd_data = {$urandom, $urandom};
        end

        // result port
        case (ready_mode)
            0: res_ready = 1'b1;
            1: res_ready = 1'($urandom);
            2: res_ready = $urandom_range(0, 9) == 0;
            default: res_ready = 1'b0;
        endcase
        if (res_valid && res_ready) take_word(res_last, res_data);

        // analysis results
        if (result_rate > 0 && $urandom_range(0, 99) < result_rate) begin
            make_result();
            result_valid = 1'b1;
        end else begin
            result_valid = 1'b0;
        end

        if (ev_result_dropped) drop_pulses++;
    end

    task automatic wait_quiet();
        int quiet;
        quiet = 0;
        while (quiet < 20) begin
            @(negedge clk);
            if (command_queue.size() == 0 && reply_queue.size() == 0 && !res_valid && cmd_ready
                && word_in_packet == 0) quiet++;
            else quiet = 0;
        end
    endtask

    // Results still waiting in the model after the stream went quiet were dropped
    task automatic settle_results();
        result_rate = 0;
        wait_quiet();
        results_dropped += record_queue.size() / 4;
        record_queue.delete();
        if (drop_pulses != results_dropped) fail($sformatf("%0d drop events for %0d dropped results", drop_pulses, results_dropped));
        total_dropped += results_dropped;
        model_count[8'h80] = model_count[8'h80] + results_dropped > 65535 ? 65535 : model_count[8'h80] + results_dropped;
        results_dropped = 0;
        drop_pulses = 0;
    endtask

    task automatic read_everything();
        for (int a = 0; a < 16'h90; a += 16) send_read(16'(a), 16);
        send_read(16'h0100, 2);
        send_read(16'hFFFF, 2);
        wait_quiet();
    endtask

    task automatic random_command();
        logic [63:0] data [$];
        logic [15:0] addr;
        int          count;
        int          kind;
        kind = $urandom_range(0, 9);
        addr = 16'($urandom_range(0, 16'h7F));
        if ($urandom_range(0, 30) == 0) addr = 16'($urandom_range(16'h0081, 16'hFFF0));
        if (kind < 4) begin
            count = $urandom_range(1, 16);
            if (addr <= 16'h0080 && addr + 16'(count) > 16'h0080) count = 16'h0080 - int'(addr);
            for (int i = 0; i < count; i++) begin
                logic [63:0] d;
                d = {$urandom, $urandom};
                if ($urandom_range(0, 1) == 0) d[19:16] = 4'(13 + $urandom_range(0, 2));
                data.push_back(d);
            end
            send_write(addr, data);
        end else if (kind < 8) begin
            count = $urandom_range(1, 40);
            if (addr <= 16'h0080 && addr + 16'(count) > 16'h0080) count = 16'h0080 - int'(addr);
            if (count == 0) count = 1;
            send_read(addr, count);
        end else if (kind == 8) begin
            send_bad(8'($urandom_range(3, 255)), 8'($urandom_range(0, 3)), $urandom_range(0, 3));
        end else begin
            send_bad(8'h01, 8'($urandom_range(1, 16)), 0);
        end
    endtask

    initial begin
        #3ms;
        $display("UNIT FAIL watchdog: %0d commands, %0d replies, %0d errors", command_queue.size(), reply_queue.size(), errors);
        $finish;
    end

    int latency_count [6] = '{1, 1, 16, 16, 2, 100};

    initial begin
        logic [63:0] data [$];

        model_reset();
        repeat (5) @(negedge clk);
        rst_n = 1'b1;

        // Reset values of every register, one word at a time and in blocks
        $display("step: Reset values of every register, one word at a time and in blocks at %0t", $time);
        for (int a = 0; a < 16'h90; a++) send_read(16'(a), 1);
        send_read(16'h0200, 1);
        wait_quiet();
        read_everything();
        send_read(16'h0000, 255);
        send_read(16'hFFF0, 32);
        wait_quiet();

        // Latency of single packets on an idle path, in cycles from the last command word
        foreach (latency_count[k]) begin
            data = {};
            for (int i = 0; i < latency_count[k]; i++) data.push_back(64'h0000_0000_045B_0000);
            if (k % 2 == 0) send_write(16'h0020, data);
            else send_read(16'h0020, latency_count[k]);
            while (command_queue.size() > 0) @(negedge clk);
            @(negedge clk);
            while (!cmd_ready) @(negedge clk);
            ready_again = $time;
            wait_quiet();
            $display("%s N=%0d: reply header %0d cycles after the last command word, cmd_ready low for %0d cycles",
                     k % 2 == 0 ? "WRITE" : "READ", latency_count[k], int'(first_reply - last_taken),
                     int'(ready_again - last_taken) - 2);
        end

        // Worked examples of the interface description
        command_queue.push_back({1'b0, 64'h0107_0100_0000_0001});
        command_queue.push_back({1'b1, 64'h0000_0000_045b_3201});
        reply_queue.push_back({1'b1, 64'h8107_0100_0000_0000});
        void'(model_write(16'h0001, 64'h0000_0000_045b_3201));
        command_queue.push_back({1'b1, 64'h0208_0100_0000_0000});
        reply_queue.push_back({1'b0, 64'h8208_0100_0000_0000});
        reply_queue.push_back({1'b1, 64'h4244_5041_0000_1001});
        wait_quiet();
        read_everything();

        // Every writable register, read back
        $display("step: Every writable register, read back at %0t", $time);
        data = {};
        data.push_back(64'hFFFF_FFFF_FFFF_FFFF);
        data.push_back(64'hFFFF_FFFF_FFFF_FFFF);
        send_write(16'h0001, data);
        read_everything();
        for (int base = 16'h10; base < 16'h30; base += 16) begin
            data = {};
            for (int i = 0; i < 16; i++) begin
                logic [63:0] d;
                d = {$urandom, $urandom};
                d[19:16] = 4'(9 + $urandom_range(0, 6));
                d[13:12] = 2'($urandom_range(1, 3));
                data.push_back(d);
            end
            send_write(16'(base), data);
        end
        data = {};
        data.push_back({$urandom, $urandom});
        data.push_back({$urandom, $urandom});
        send_write(16'h0001, data);
        read_everything();

        // Read-only and unlisted addresses report an address error
        $display("step: Read-only and unlisted addresses report an address error at %0t", $time);
        data = {};
        for (int i = 0; i < 8; i++) data.push_back({$urandom, $urandom});
        send_write(16'h0000, data);
        send_write(16'h003C, data);
        send_write(16'h0081, data);
        send_write(16'h1001, data);
        send_write(16'hFFFC, data);
        read_everything();

        // Rejected stream configurations
        $display("step: Rejected stream configurations at %0t", $time);
        data = {};
        for (int i = 0; i < 16; i++) data.push_back(64'(i << 16));
        send_write(16'h0010, data);
        data = {};
        for (int i = 0; i < 16; i++) data.push_back(64'(i << 16) | 64'h1000);
        send_write(16'h0010, data);
        data = {};
        data.push_back(64'h000C_0000);
        send_write(16'h0013, data);
        data = {};
        data.push_back(64'h000D_0ABC);
        send_write(16'h0013, data);
        read_everything();

        // Malformed packets
        $display("step: Malformed packets at %0t", $time);
        send_bad(8'h00, 8'd1, 0);
        send_bad(8'h03, 8'd1, 0);
        send_bad(8'hFF, 8'd2, 2);
        send_bad(8'h81, 8'd1, 0);
        send_bad(8'h01, 8'd0, 0);
        send_bad(8'h01, 8'd0, 1);
        send_bad(8'h02, 8'd0, 0);
        send_bad(8'h02, 8'd1, 1);
        send_bad(8'h02, 8'd4, 3);
        send_bad(8'h01, 8'd3, 2);
        send_bad(8'h01, 8'd3, 4);
        send_bad(8'h01, 8'd17, 17);
        send_bad(8'h01, 8'd20, 20);
        send_bad(8'h01, 8'd255, 255);
        send_bad(8'h01, 8'd16, 17);
        send_bad(8'h01, 8'd16, 15);
        send_bad(8'h01, 8'd1, 40);
        read_everything();

        // Longest legal write
        $display("step: Longest legal write at %0t", $time);
        data = {};
        for (int i = 0; i < 16; i++) data.push_back({$urandom, $urandom});
        send_write(16'h0020, data);
        read_everything();

        // Event counters, with the command path idle
        $display("step: Event counters, with the command path idle at %0t", $time);
        for (int n = 0; n < 7; n++) begin
            @(negedge clk);
            ev_fcs_error = 4'($urandom);
            ev_format_error = 4'($urandom);
            ev_unmatched = 4'($urandom);
            ev_overrun = NS'($urandom);
            ev_late = NS'($urandom);
            ev_missed = NS'($urandom);
            for (int l = 0; l < 4; l++) begin
                model_count[8'h44 + l] += ev_fcs_error[l];
                model_count[8'h48 + l] += ev_format_error[l];
                model_count[8'h4C + l] += ev_unmatched[l];
            end
            for (int s = 0; s < NS; s++) begin
                model_count[8'h50 + s] += ev_overrun[s];
                model_count[8'h60 + s] += ev_late[s];
                model_count[8'h70 + s] += ev_missed[s];
            end
        end
        @(negedge clk);
        ev_fcs_error = '0;
        ev_format_error = '0;
        ev_unmatched = '0;
        ev_overrun = '0;
        ev_late = '0;
        ev_missed = '0;
        stat_expected_tag = 8'hC3;
        stat_busy = 1'b1;
        lane_drop_count = {$urandom, $urandom};
        read_everything();
        data = {};
        for (int i = 0; i < 12; i++) data.push_back(64'h0);
        send_write(16'h0044, data);
        data = {};
        for (int i = 0; i < 16; i++) data.push_back({$urandom, $urandom});
        send_write(16'h0060, data);
        read_everything();

        // Replies and results together, with random gaps on both sides
        $display("step: Replies and results together, with random gaps on both sides at %0t", $time);
        command_gaps = 30;
        for (int mode = 0; mode < 3; mode++) begin
            ready_mode = mode;
            result_rate = 5 + 10 * mode;
            repeat (150) begin
                random_command();
                if ($urandom_range(0, 3) != 0) begin
                    while (command_queue.size() > 0) @(negedge clk);
                    repeat ($urandom_range(0, 40)) @(negedge clk);
                end
            end
            while (command_queue.size() > 0) @(negedge clk);
            settle_results();
            $display("mode %0d: %0d results received, %0d dropped so far", mode, results_seen, total_dropped);
            read_everything();
        end
        command_gaps = 0;

        // res_ready held low: replies wait, results beyond the queue are dropped
        $display("step: res_ready held low: replies wait, results beyond the queue are dropped at %0t", $time);
        ready_mode = 3;
        result_rate = 20;
        send_read(16'h0001, 10);
        repeat (300) @(negedge clk);
        if (reply_queue.size() != 11) fail("reply left while res_ready was low");
        send_read(16'h0002, 1);
        repeat (100) @(negedge clk);
        if (command_queue.size() != 1) fail("command taken while its reply could not be queued");
        result_rate = 0;
        ready_mode = 0;
        settle_results();
        if (results_seen == 0) fail("no result got through");
        send_read(16'h0080, 1);
        wait_quiet();

        // Reset in the middle of a packet: the next packet is decoded from its first word
        $display("step: Reset in the middle of a packet: the next packet is decoded from its first word at %0t", $time);
        data = {};
        for (int i = 0; i < 10; i++) data.push_back({$urandom, $urandom});
        command_queue.push_back({1'b0, header(8'h01, 8'd10, 16'h0020)});
        foreach (data[i]) command_queue.push_back({1'b0, data[i]});
        while (command_queue.size() > 5) @(negedge clk);
        rst_n = 1'b0;
        command_queue.delete();
        presenting = 0;
        model_reset();
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        data = {};
        data.push_back(64'h0000_0000_0001_0081);
        send_write(16'h0001, data);
        @(negedge clk);
        if (cmd_ready !== 1'b1) fail("cmd_ready not high in the second cycle after reset");
        read_everything();

        // Reset while a long reply and results are leaving
        $display("step: Reset while a long reply and results are leaving at %0t", $time);
        ready_mode = 1;
        result_rate = 20;
        send_read(16'h0000, 200);
        repeat (60) @(negedge clk);
        rst_n = 1'b0;
        result_rate = 0;
        @(negedge clk);
        command_queue.delete();
        reply_queue.delete();
        record_queue.delete();
        presenting = 0;
        word_in_packet = 0;
        model_reset();
        drop_pulses = 0;
        results_dropped = 0;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        ready_mode = 0;
        read_everything();

        $display("%0d packets, %0d results sent, %0d received, %0d dropped in total", packets_seen, results_sent,
                 results_seen, total_dropped);
        if (errors == 0 && packets_seen > 1000) begin
            $display("UNIT PASS");
        end else begin
            $display("UNIT FAIL (%0d errors, %0d packets)", errors, packets_seen);
        end
        $finish;
    end

endmodule
