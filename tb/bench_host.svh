// Command and result streams

  typedef enum int {
    READY_ALWAYS,
    READY_HOLD,
    READY_RANDOM
  } ready_mode_t;

  ready_mode_t ready_mode = READY_ALWAYS;
  logic [7:0]  command_sequence = 8'd0;
  int          command_ready_low_seen = 0;

  // Replies in arrival order, each as its word count followed by its words
  logic [63:0] reply_words [$];
  int          reply_lengths [$];

  // Result bookkeeping
  int          tag_variant [256];
  int          expected_error [16][256];
  int          result_count [16][256];
  int          result_slot [16][256];
  longint      result_cycle [16][256];
  int          records_total = 0;
  int          records_errored = 0;
  int          packets_total = 0;
  bit          packet_is_reply [$];
  bit          record_check_quiet = 1'b0;

  // With records_kept set, records are kept here for the test to judge instead of being checked
  bit          records_kept = 1'b0;
  logic [63:0] kept_records [$];

  // Tracker state as the bench expects it
  bit          tracker_valid [16];
  bit          tracker_synced [16];
  logic [15:0] tracker_phase [16];
  longint      tracker_unwrapped [16];
  longint      tracker_filtered [16];
  longint      tracker_delay [16];
  int          alpha_phase = 0;
  int          alpha_delay = 0;

  localparam int ERROR_NEVER = 0;
  localparam int ERROR_ALWAYS = 1;
  localparam int ERROR_EITHER = 2;
  localparam int ERROR_NO_RECORD = 3;

  task automatic clear_results();
    for (int tag = 0; tag < 256; tag++)
      tag_variant[tag] = -1;
    for (int stream = 0; stream < 16; stream++) begin
      for (int tag = 0; tag < 256; tag++) begin
        expected_error[stream][tag] = ERROR_NEVER;
        result_count[stream][tag] = 0;
        result_slot[stream][tag] = 0;
        result_cycle[stream][tag] = 0;
      end
    end
  endtask

  task automatic clear_trackers();
    for (int stream = 0; stream < 16; stream++) begin
      tracker_valid[stream] = 1'b0;
      tracker_synced[stream] = 1'b1;
      tracker_phase[stream] = 16'd0;
      tracker_unwrapped[stream] = 0;
      tracker_filtered[stream] = 0;
      tracker_delay[stream] = 0;
    end
  endtask

  initial begin
    clear_results();
    clear_trackers();
  end

  function automatic longint sign_extend(longint value, int width);
    longint mask;
    mask = (longint'(1) << width) - 1;
    value = value & mask;
    if (value >> (width - 1))
      value = value - (longint'(1) << width);
    return value;
  endfunction

  // Tracker update with the phase and delay that the design reported, then its state taken from the record
  task automatic tracker_follow(int stream, string name, logic [15:0] phase, longint delay, longint unwrapped,
                                longint filtered, longint delay_filtered);
    if (!tracker_synced[stream]) begin
      tracker_valid[stream] = 1'b1;
      tracker_synced[stream] = 1'b1;
    end else begin
      if (!tracker_valid[stream]) begin
        tracker_unwrapped[stream] = sign_extend(longint'(phase), 16);
        tracker_filtered[stream] = tracker_unwrapped[stream];
        tracker_delay[stream] = delay;
        tracker_valid[stream] = 1'b1;
      end else begin
        tracker_unwrapped[stream] = sign_extend(tracker_unwrapped[stream]
                                                + sign_extend(longint'(phase - tracker_phase[stream]), 16), 32);
        tracker_filtered[stream] = sign_extend(tracker_filtered[stream]
                                               + ((tracker_unwrapped[stream] - tracker_filtered[stream]) >>> alpha_phase), 32);
        tracker_delay[stream] = sign_extend(tracker_delay[stream]
                                            + ((delay - tracker_delay[stream]) >>> alpha_delay), 16);
      end
      check_quiet(unwrapped == tracker_unwrapped[stream] && filtered == tracker_filtered[stream]
                  && delay_filtered == tracker_delay[stream],
                  $sformatf("%s: tracker u %0d f %0d fd %0d, expected %0d %0d %0d", name, unwrapped,
                            filtered, delay_filtered, tracker_unwrapped[stream], tracker_filtered[stream],
                            tracker_delay[stream]));
    end
    tracker_phase[stream] = phase;
    tracker_unwrapped[stream] = unwrapped;
    tracker_filtered[stream] = filtered;
    tracker_delay[stream] = delay_filtered;
  endtask

  // Result record against the model and the tracker rules
  task automatic check_record(logic [63:0] words [4]);
    int          stream;
    int          tag;
    int          status;
    int          variant;
    int          base;
    int          phase_error;
    longint      unwrapped;
    longint      filtered;
    longint      delay_filtered;
    longint      delay;
    logic [15:0] phase;
    string       name;

    stream = int'(words[0][51:48]);
    tag = int'(words[0][47:40]);
    status = int'(words[0][39:32]);
    name = $sformatf("record stream %0d tag %0d", stream, tag);
    records_total++;
    result_count[stream][tag]++;
    result_cycle[stream][tag] = core_cycle_now();
    result_slot[stream][tag] = records_total;

    check_quiet(words[0][55:52] == 4'd0 && words[0][31:24] == 8'd0 && words[0][15:9] == 7'd0
                && words[2][31:28] == 4'd0 && status[7:1] == 7'd0,
                $sformatf("%s: unused bits are 0 (%h %h)", name, words[0], words[2]));
    check_quiet(result_count[stream][tag] == 1, $sformatf("%s: reported once (seen %0d times)",
                                                          name, result_count[stream][tag]));
    variant = tag_variant[tag];
    check_quiet(variant >= 0, $sformatf("%s: tag was sent", name));
    check_quiet(expected_error[stream][tag] != ERROR_NO_RECORD,
                $sformatf("%s: no record expected (status %0d, bin %0d)", name, status, words[0][23:16]));
    if (variant < 0 || expected_error[stream][tag] == ERROR_NO_RECORD)
      return;

    unwrapped = sign_extend(longint'(words[3][63:32]), 32);
    filtered = sign_extend(longint'(words[3][31:0]), 32);
    delay_filtered = sign_extend(longint'(words[2][15:0]), 16);

    if (status[0]) begin
      records_errored++;
      check_quiet(expected_error[stream][tag] != ERROR_NEVER,
                  $sformatf("%s: status errored where a good half was sent", name));
      if (tracker_synced[stream])
        check_quiet(unwrapped == tracker_unwrapped[stream] && filtered == tracker_filtered[stream]
                    && delay_filtered == tracker_delay[stream],
                    $sformatf("%s: errored record repeats the tracker (u %0d f %0d fd %0d, expected %0d %0d %0d)",
                              name, unwrapped, filtered, delay_filtered, tracker_unwrapped[stream],
                              tracker_filtered[stream], tracker_delay[stream]));
      if (!record_check_quiet)
        $display("[%0t] ok    %s: errored as expected", $time, name);
      return;
    end

    check_quiet(expected_error[stream][tag] != ERROR_ALWAYS,
                $sformatf("%s: status good where an errored half was expected", name));
    base = 4 * (16 * variant + stream);
    if (reference_stream != int'(case_config[32][3:0]))
      base += 4 * 16 * VARIANTS;
    check_quiet(words[0][23:16] == case_expected[base][23:16] && words[0][8:0] == case_expected[base][8:0],
                $sformatf("%s: bin %0d frac %0d, model bin %0d frac %0d", name, words[0][23:16],
                          $signed(words[0][8:0]), case_expected[base][23:16], $signed(case_expected[base][8:0])));
    check_quiet(words[1] == case_expected[base + 1],
                $sformatf("%s: peak I/Q %h, model %h", name, words[1], case_expected[base + 1]));
    check_quiet(words[2][63:48] == case_expected[base + 2][63:48],
                $sformatf("%s: delay %0d, model %0d", name, $signed(words[2][63:48]),
                          $signed(case_expected[base + 2][63:48])));
    check_quiet(words[2][27:16] == case_expected[base + 2][27:16],
                $sformatf("%s: magnitude %h, model %h", name, words[2][27:16], case_expected[base + 2][27:16]));
    phase = words[2][47:32];
    phase_error = signed16(phase - case_expected[base + 2][47:32]);
    check_quiet(phase_error >= -4 && phase_error <= 4,
                $sformatf("%s: phase %0d, model %0d (within 4)", name, $signed(phase),
                          $signed(case_expected[base + 2][47:32])));

    delay = sign_extend(longint'(words[2][63:48]), 16);
    tracker_follow(stream, name, phase, delay, unwrapped, filtered, delay_filtered);
    if (!record_check_quiet)
      $display("[%0t] ok    %s: bin %0d frac %0d delay %0d phase %0d checked", $time, name,
               words[0][23:16], $signed(words[0][8:0]), $signed(words[2][63:48]), $signed(phase));
  endtask

  // Result stream monitor, sampled a quarter cycle before the rising edge
  initial begin
    logic [63:0] packet [$];
    logic [63:0] held_data;
    bit          held = 1'b0;
    bit          held_last;
    forever begin
      @(negedge core_clk);
      case (ready_mode)
        READY_ALWAYS: res_ready = 1'b1;
        READY_HOLD:   res_ready = 1'b0;
        default:      res_ready = 1'($urandom_range(0, 1));
      endcase
      #(core_period_ns / 4.0);
      if (!core_rst_n) begin
        packet.delete();
        held = 1'b0;
        continue;
      end
      if (held)
        check_quiet(res_valid === 1'b1 && res_data === held_data && res_last === held_last,
                    "result word and res_last hold while res_ready is low");
      held = res_valid === 1'b1 && res_ready === 1'b0;
      held_data = res_data;
      held_last = res_last;
      if (res_valid === 1'b1 && res_ready === 1'b1) begin
        packet.push_back(res_data);
        if (res_last === 1'b1) begin
          process_packet(packet);
          packet.delete();
        end
      end
    end
  end

  task automatic process_packet(logic [63:0] packet [$]);
    logic [7:0] kind;
    kind = packet[0][63:56];
    packets_total++;
    packet_is_reply.push_back(kind[7]);
    if (kind == 8'h20) begin
      logic [63:0] record [4];
      check_quiet(packet.size() == 4, $sformatf("result record has 4 words (%0d)", packet.size()));
      for (int i = 0; i < 4; i++)
        record[i] = (i < packet.size()) ? packet[i] : 64'd0;
      if (records_kept) begin
        for (int i = 0; i < 4; i++)
          kept_records.push_back(record[i]);
      end else begin
        check_record(record);
      end
    end else if (kind[7]) begin
      reply_lengths.push_back(packet.size());
      foreach (packet[i])
        reply_words.push_back(packet[i]);
    end else begin
      check(1'b0, $sformatf("result stream packet with unknown first word %h", packet[0]));
    end
  endtask

  // Command stream driver
  task automatic send_packet(logic [63:0] words [$]);
    int waited;
    for (int i = 0; i < words.size(); i++) begin
      @(negedge core_clk);
      cmd_valid = 1'b1;
      cmd_data = words[i];
      cmd_last = (i == words.size() - 1);
      #(core_period_ns / 4.0);
      waited = 0;
      while (cmd_ready !== 1'b1 && waited < 20000) begin
        command_ready_low_seen++;
        waited++;
        @(negedge core_clk);
        #(core_period_ns / 4.0);
      end
      if (cmd_ready !== 1'b1) begin
        check(1'b0, $sformatf("cmd_ready rises within 20000 cycles for command word %h (cmd_ready %b)", words[i],
                              cmd_ready));
        break;
      end
    end
    @(negedge core_clk);
    cmd_valid = 1'b0;
    cmd_last = 1'b0;
    cmd_data = 64'd0;
  endtask

  task automatic wait_reply(output logic [63:0] words [$], input int timeout_cycles = 20000);
    int waited;
    waited = 0;
    words.delete();
    while (reply_lengths.size() == 0 && waited < timeout_cycles) begin
      @(negedge core_clk);
      waited++;
    end
    if (reply_lengths.size() == 0) begin
      check(1'b0, "reply arrives");
      return;
    end
    repeat (reply_lengths.pop_front())
      words.push_back(reply_words.pop_front());
  endtask

  function automatic logic [63:0] command_header(logic [7:0] opcode, logic [7:0] sequence_number,
                                                 logic [7:0] count, logic [15:0] address);
    return {opcode, sequence_number, count, 24'd0, address};
  endfunction

  // One packet and its reply, checked against the expected status
  // Two processes of one test may issue commands, so a packet and its reply are taken together.
  bit command_busy = 1'b0;

  task automatic command(input logic [63:0] words [$], input logic [7:0] expected_status,
                         input int expected_data, output logic [63:0] reply [$]);
    logic [63:0] expected_header;
    expected_header = {words[0][63:56] | 8'h80, words[0][55:40], 32'd0, expected_status};
    while (command_busy)
      @(negedge core_clk);
    command_busy = 1'b1;
    send_packet(words);
    wait_reply(reply);
    command_busy = 1'b0;
    if (reply.size() == 0)
      return;
    check_quiet(reply[0] == expected_header && reply.size() == 1 + expected_data,
                $sformatf("reply %h (%0d words) to command %h, expected %h (%0d words)", reply[0],
                          reply.size(), words[0], expected_header, 1 + expected_data));
  endtask

  task automatic reg_write(logic [15:0] address, logic [63:0] value, logic [7:0] expected_status = 8'd0);
    logic [63:0] words [$];
    logic [63:0] reply [$];
    command_sequence++;
    words.push_back(command_header(8'h01, command_sequence, 8'd1, address));
    words.push_back(value);
    command(words, expected_status, 0, reply);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [63:0] value,
                          input logic [7:0] expected_status = 8'd0);
    logic [63:0] words [$];
    logic [63:0] reply [$];
    command_sequence++;
    words.push_back(command_header(8'h02, command_sequence, 8'd1, address));
    command(words, expected_status, 1, reply);
    value = (reply.size() > 1) ? reply[1] : 64'hDEAD_DEAD_DEAD_DEAD;
  endtask

  task automatic reg_read_block(input logic [15:0] address, input int count, output logic [63:0] values [$]);
    logic [63:0] words [$];
    logic [63:0] reply [$];
    command_sequence++;
    words.push_back(command_header(8'h02, command_sequence, 8'(count), address));
    command(words, 8'd0, count, reply);
    values.delete();
    for (int i = 1; i < reply.size(); i++)
      values.push_back(reply[i]);
  endtask

  task automatic expect_register(logic [15:0] address, logic [63:0] expected, string name);
    logic [63:0] value;
    reg_read(address, value);
    check(value == expected, $sformatf("%s reads %h (expected %h)", name, value, expected));
  endtask

  // Packets and replies from the register model, one packet at a time
  task automatic replay_commands();
    int line;
    int packets;
    int differing;
    line = 0;
    packets = 0;
    differing = 0;
    while (line < 2048 && case_commands[line][67:64] <= 4'd3) begin
      logic [63:0] words [$];
      logic [63:0] expected [$];
      logic [63:0] reply [$];
      bit          same;
      while (line < 2048 && case_commands[line][67:64] <= 4'd1) begin
        words.push_back(case_commands[line][63:0]);
        line++;
        if (case_commands[line - 1][67:64] == 4'd1)
          break;
      end
      while (line < 2048 && (case_commands[line][67:64] == 4'd2 || case_commands[line][67:64] == 4'd3)) begin
        expected.push_back(case_commands[line][63:0]);
        line++;
        if (case_commands[line - 1][67:64] == 4'd3)
          break;
      end
      send_packet(words);
      wait_reply(reply);
      same = reply.size() == expected.size();
      for (int i = 0; same && i < reply.size(); i++)
        same = reply[i] == expected[i];
      if (!same)
        differing++;
      check_quiet(same, $sformatf("model packet %0d (%h, %0d words): reply %h with %0d words, model %h with %0d words",
                                  packets, words[0], words.size(), reply.size() > 0 ? reply[0] : 64'd0, reply.size(),
                                  expected[0], expected.size()));
      packets++;
    end
    check(packets > 0 && differing == 0,
          $sformatf("%0d command packets from the register model replayed, %0d replies differ", packets, differing));
  endtask
