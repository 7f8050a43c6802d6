// Port handshakes across a core reset, and frames too short for their header

  // Port samples while the core domain is in reset
  int    held_samples = 0;
  int    held_ready = 0;
  int    held_valid = 0;
  int    held_moves = 0;
  string held_first = "";

  task automatic held_clear();
    held_samples = 0;
    held_ready = 0;
    held_valid = 0;
    held_moves = 0;
    held_first = "";
  endtask

  // A sample taken ahead of a rising edge stands for that edge, because the bench changes no input
  // and the block changes no output between the two.
  task automatic held_sample(string when, bit at_edge);
    bit ready_high;
    bit valid_high;
    bit moved;
    ready_high = cmd_ready !== 1'b0;
    valid_high = res_valid !== 1'b0;
    moved = at_edge && ((cmd_valid === 1'b1 && ready_high) || (res_ready === 1'b1 && valid_high));
    held_samples++;
    held_ready += ready_high;
    held_valid += valid_high;
    held_moves += moved;
    if ((ready_high || valid_high) && held_first == "") begin
      held_first = $sformatf("%s: cmd_valid %b cmd_ready %b res_valid %b res_ready %b", when, cmd_valid, cmd_ready,
                             res_valid, res_ready);
      $display("[%0t] bench: port not held in reset, %s", $time, held_first);
    end
  endtask

  // Call with core_clk low and the inputs for the coming edge in place
  task automatic held_edges(int count, string when);
    for (int edge_index = 0; edge_index < count; edge_index++) begin
      if (edge_index > 0) begin
        @(negedge core_clk);
        #(core_period_ns / 4.0);
      end
      held_sample($sformatf("%s, edge %0d", when, edge_index + 1), 1'b1);
      @(posedge core_clk);
    end
  endtask

  task automatic held_check(string name);
    string first;
    first = "";
    if (held_first != "")
      first = {", first at ", held_first};
    check(held_samples > 0 && held_ready == 0 && held_valid == 0 && held_moves == 0,
          $sformatf("%s: cmd_ready and res_valid low in all %0d samples while the core domain is in reset (%0d with cmd_ready high, %0d with res_valid high, %0d words moved%s)",
                    name, held_samples, held_ready, held_valid, held_moves, first));
  endtask

  task automatic offer_command(logic [63:0] word, bit last);
    cmd_data = word;
    cmd_valid = 1'b1;
    cmd_last = last;
  endtask

  function automatic logic [63:0] id_read(logic [7:0] sequence_number);
    return command_header(8'h02, sequence_number, 8'd1, ADDR_ID);
  endfunction

  // Release at a falling edge with a header on offer; the two edges after it are still in reset
  task automatic release_core(string name, logic [63:0] header);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    offer_command(header, 1'b1);
    #(core_period_ns / 4.0);
    held_edges(2, $sformatf("%s, after the release", name));
  endtask

  // The READ of ID on offer goes at the first edge with cmd_ready high, and is answered once
  task automatic expect_id_reply(string name, int edges_done);
    logic [63:0] reply [$];
    logic [7:0]  sequence_number;
    int          edges;
    sequence_number = cmd_data[55:48];
    edges = edges_done;
    do begin
      @(negedge core_clk);
      #(core_period_ns / 4.0);
      edges++;
    end while (cmd_ready !== 1'b1 && edges < 20);
    @(negedge core_clk);
    cmd_valid = 1'b0;
    cmd_last = 1'b0;
    cmd_data = 64'd0;
    check(edges <= 4, $sformatf("%s: cmd_ready rises within four core edges of the release (edge %0d)", name, edges));
    wait_reply(reply, 200);
    check(reply.size() == 2 && reply[0] == {8'h82, sequence_number, 8'd1, 40'd0} && reply[1] == id_value()
          && reply_lengths.size() == 0,
          $sformatf("%s: the READ of ID offered through the reset gets the only reply (%0d words, %h %h, %0d more)",
                    name, reply.size(), reply.size() > 0 ? reply[0] : 64'd0, reply.size() > 1 ? reply[1] : 64'd0,
                    reply_lengths.size()));
  endtask

  // Wait for a long reply in mid-flight, with at least eight of its words gone
  task automatic reply_in_flight(output bit found);
    int moved;
    found = 1'b0;
    moved = 0;
    for (int waited = 0; waited < 200 && !found; waited++) begin
      @(negedge core_clk);
      if (res_valid === 1'b1 && res_ready === 1'b1 && res_last === 1'b0) begin
        moved++;
        found = moved > 8;
      end
    end
  endtask

  task automatic test_reset_ports();
    string       name;
    bit          ready_ok;
    bit          found;
    logic [63:0] words [$];
    logic [63:0] values [$];

    watchdog_us = 30.0;
    power_on_reset();

    // Idle decoder, running clock
    // The reset falls 0.3 ns ahead of the edge at which the offered READ would move.
    name = "READ offered to the idle decoder";
    held_clear();
    @(negedge core_clk);
    offer_command(id_read(8'h09), 1'b1);
    #(core_period_ns / 2.0 - 0.3);
    check(cmd_ready === 1'b1, $sformatf("%s: cmd_ready high just before the reset", name));
    core_rst_n = 1'b0;
    #0.001;
    held_sample("idle decoder, 1 ps after the assertion", 1'b0);
    held_edges(4, "idle decoder, reset asserted");
    release_core(name, id_read(8'h09));
    held_check(name);
    expect_id_reply(name, 2);
    core_cycles(10);

    // WRITE of 16 words cut in collection, by a pulse shorter than a cycle
    name = "WRITE cut after nine of its 17 words";
    held_clear();
    command_sequence = 8'h20;
    words = '{command_header(8'h01, command_sequence, 8'd16, ADDR_EAXC_MAP)};
    for (int i = 0; i < 16; i++)
      words.push_back(64'h8000_0000 | 64'(i));
    ready_ok = 1'b1;
    for (int i = 0; i < 9; i++) begin
      @(negedge core_clk);
      offer_command(words[i], 1'b0);
      #(core_period_ns / 4.0);
      ready_ok &= (cmd_ready === 1'b1);
    end
    @(negedge core_clk);
    offer_command(words[9], 1'b0);
    #(core_period_ns / 2.0 - 0.3);
    check(ready_ok && cmd_ready === 1'b1, $sformatf("%s: cmd_ready high for each word up to the reset", name));
    core_rst_n = 1'b0;
    #0.001;
    held_sample("WRITE in collection, 1 ps after the assertion", 1'b0);
    #0.199;
    core_rst_n = 1'b1;
    #0.001;
    held_edges(1, "WRITE in collection, after the 0.2 ns pulse");
    @(negedge core_clk);
    command_sequence++;
    offer_command(id_read(command_sequence), 1'b1);
    #(core_period_ns / 4.0);
    held_edges(1, "WRITE in collection, after the 0.2 ns pulse, second");
    held_check(name);
    expect_id_reply(name, 2);
    reg_read_block(ADDR_EAXC_MAP, 16, values);
    check(values.size() == 16 && values.sum() == 0, $sformatf("%s: EAXC_MAP untouched by the cut WRITE", name));
    core_cycles(10);

    // Reply in flight, running clock
    name = "reply of 33 words cut by the reset";
    held_clear();
    command_sequence++;
    words = '{command_header(8'h02, command_sequence, 8'd32, ADDR_STREAM_OVERRUNS)};
    send_packet(words);
    reply_in_flight(found);
    #(core_period_ns / 2.0 - 0.3);
    check(found && res_valid === 1'b1 && res_ready === 1'b1,
          $sformatf("%s: a reply word about to move when the reset falls", name));
    core_rst_n = 1'b0;
    #0.001;
    held_sample("reply in flight, 1 ps after the assertion", 1'b0);
    held_edges(4, "reply in flight, reset asserted");
    command_sequence++;
    release_core(name, id_read(command_sequence));
    held_check(name);
    expect_id_reply(name, 2);
    core_cycles(10);

    // Idle decoder, stopped clock
    // The pulse starts and ends with core_clk stopped low, so the edge at which the clock returns is
    // the first of the two that the synchroniser still holds in reset.
    name = "READ offered while core_clk is stopped";
    held_clear();
    @(negedge core_clk);
    core_clock_run = 1'b0;
    command_sequence++;
    offer_command(id_read(command_sequence), 1'b1);
    #(core_period_ns / 4.0);
    check(cmd_ready === 1'b1, $sformatf("%s: cmd_ready high with the clock stopped, before the reset", name));
    #2.0;
    core_rst_n = 1'b0;
    #0.001;
    held_sample("stopped clock, 1 ps after the assertion", 1'b0);
    #1.0;
    held_sample("stopped clock, reset asserted", 1'b0);
    core_rst_n = 1'b1;
    #0.001;
    held_sample("stopped clock, 1 ps after the release", 1'b0);
    #2.0;
    check(core_clk === 1'b0, $sformatf("%s: core_clk stayed low through the reset", name));
    held_sample("stopped clock, edge 1 as the clock returns", 1'b1);
    core_clock_run = 1'b1;
    @(negedge core_clk);
    #(core_period_ns / 4.0);
    held_edges(1, "stopped clock, edge 2 after the clock returns");
    held_check(name);
    expect_id_reply(name, 2);
    core_cycles(10);

    // Reply in flight, clock stopped through the assertion
    // The clock comes back while the reset is still asserted, so the result monitor sees the reset
    // and drops the cut reply.
    name = "reply of 33 words cut while core_clk is stopped";
    held_clear();
    command_sequence++;
    words = '{command_header(8'h02, command_sequence, 8'd32, ADDR_STREAM_OVERRUNS)};
    send_packet(words);
    reply_in_flight(found);
    core_clock_run = 1'b0;
    #(core_period_ns / 4.0);
    check(found && res_valid === 1'b1 && res_ready === 1'b1,
          $sformatf("%s: a reply word on offer when the clock stops", name));
    #2.0;
    core_rst_n = 1'b0;
    #0.001;
    held_sample("reply, stopped clock, 1 ps after the assertion", 1'b0);
    #2.0;
    held_sample("reply, stopped clock, edge 1 as the clock returns", 1'b1);
    core_clock_run = 1'b1;
    @(negedge core_clk);
    #(core_period_ns / 4.0);
    held_edges(3, "reply, clock back, reset asserted");
    command_sequence++;
    release_core(name, id_read(command_sequence));
    held_check(name);
    expect_id_reply(name, 2);

    // Normal traffic after the resets
    expect_register(ADDR_CONTROL, 64'h00000000045b0000, "CONTROL at its reset value after the resets");
    reg_write(ADDR_STREAM_ENABLE, 64'h5);
    expect_register(ADDR_STREAM_ENABLE, 64'h5, "STREAM_ENABLE takes a write after the resets");
  endtask

  // Lane words of the worked frame's header, without and with a VLAN tag
  localparam logic [63:0] HEAD_MAC = 64'h0200000000010200;
  localparam logic [63:0] HEAD_ECPRI = 64'h00000002aefe1000;
  localparam logic [63:0] HEAD_EAXC = 64'h0046002100009003;
  localparam logic [63:0] HEAD_UNMAPPED = 64'h0046007700009003;
  localparam logic [63:0] HEAD_VLAN = 64'h0000000281000064;
  localparam logic [63:0] HEAD_VLAN_ECPRI = 64'haefe100000460021;
  localparam logic [63:0] HEAD_VLAN_ORAN = 64'h9003518900000000;

  // Lane 0 counters as offsets from LANE_DROPS
  localparam int LANE0_NONE = -1;
  localparam int LANE0_FCS = 4;
  localparam int LANE0_FORMAT = 8;
  localparam int LANE0_UNMATCHED = 12;

  typedef logic [7:0] octets_t [$];

  int lane_before [16];

  function automatic octets_t frame_bytes(logic [63:0] words [$], int length);
    octets_t bytes;
    for (int i = 0; i < length; i++)
      bytes.push_back(words[i / 8][63 - 8 * (i % 8) -: 8]);
    return bytes;
  endfunction

  function automatic logic [31:0] frame_crc(octets_t bytes);
    logic [31:0] crc;
    crc = 32'hFFFFFFFF;
    foreach (bytes[i])
      crc = crc32_byte(crc, bytes[i]);
    return ~crc;
  endfunction

  function automatic octets_t with_fcs(octets_t bytes, logic [31:0] flip = 32'd0);
    logic [31:0] crc;
    crc = frame_crc(bytes) ^ flip;
    bytes.push_back(crc[7:0]);
    bytes.push_back(crc[15:8]);
    bytes.push_back(crc[23:16]);
    bytes.push_back(crc[31:24]);
    return bytes;
  endfunction

  // With cut set the frame ends without eop, and the next frame's sop follows at once
  task automatic send_bytes(int lane, octets_t bytes, bit cut);
    int word_count;
    word_count = (bytes.size() + 7) / 8;
    for (int word = 0; word < word_count; word++) begin
      logic [63:0] data;
      bit          last;
      for (int i = 0; i < 8; i++)
        data[63 - 8 * i -: 8] = (8 * word + i < bytes.size()) ? bytes[8 * word + i] : 8'h00;
      last = !cut && word == word_count - 1;
      lane_negedge(lane);
      lane_data[lane] = data;
      lane_valid[lane] = 1'b1;
      lane_sop[lane] = (word == 0);
      lane_eop[lane] = last;
      lane_empty[lane] = last ? 3'((8 - bytes.size() % 8) % 8) : 3'd0;
    end
    if (cut)
      return;
    lane_negedge(lane);
    lane_valid[lane] = 1'b0;
    lane_sop[lane] = 1'b0;
    lane_eop[lane] = 1'b0;
    lane_empty[lane] = 3'd0;
    repeat (lane_gap_cycles[lane] - 1)
      lane_negedge(lane);
  endtask

  // Every lane counter in one READ, each against its count after the previous case
  task automatic expect_lane_counts(string name, int counter);
    logic [63:0] values [$];
    int          change [16];
    bit          same;
    reg_read_block(ADDR_LANE_DROPS, 16, values);
    same = values.size() == 16;
    for (int i = 0; i < 16; i++) begin
      change[i] = (values.size() == 16) ? int'(values[i]) - lane_before[i] : 0;
      same &= change[i] == ((i == counter) ? 1 : 0);
    end
    check(same, $sformatf("%s: lane 0 FCS errors +%0d, format errors +%0d, unmatched +%0d (expected +%0d +%0d +%0d), other lane counters unchanged",
                          name, change[LANE0_FCS], change[LANE0_FORMAT], change[LANE0_UNMATCHED],
                          counter == LANE0_FCS, counter == LANE0_FORMAT, counter == LANE0_UNMATCHED));
    if (values.size() == 16)
      foreach (lane_before[i])
        lane_before[i] = int'(values[i]);
  endtask

  // One frame on lane 0, cut where asked by a two-word frame, then the counters
  task automatic short_case(string name, octets_t bytes, bit cut, int counter);
    logic [63:0] words [$];
    send_bytes(0, bytes, cut);
    if (cut) begin
      words = '{HEAD_MAC, HEAD_ECPRI};
      send_bytes(0, frame_bytes(words, 16), 1'b0);
    end
    lane_idle(0, 4);
    core_cycles(60);
    expect_lane_counts(name, counter);
  endtask

  task automatic test_short_frames();
    logic [63:0] words [$];
    logic [63:0] worked [$];
    logic [63:0] values [$];
    octets_t     header;
    logic [31:0] crc;

    watchdog_us = 30.0;
    power_on_reset();
    for (int i = 0; i < 16; i++)
      lane_before[i] = 0;

    // Worked frame's setup on lane 0, only stream 5 enabled and taken as the reference
    reg_write(ADDR_STREAM_CONFIG + 16'd5, 64'h9_1018);
    reg_write(ADDR_EAXC_MAP, 64'h8005_0021);
    reg_write(ADDR_STREAM_ENABLE, 64'h20);
    reg_write(ADDR_CONTROL, 64'h045b_0051);

    // Bench CRC against both FCS values given for the worked frame
    words = '{HEAD_MAC, HEAD_ECPRI, HEAD_EAXC};
    header = frame_bytes(words, 20);
    crc = frame_crc(header);
    check(crc == 32'h03568d4f, $sformatf("CRC of the 20 header bytes %h (0x03568d4f)", crc));
    worked = '{HEAD_MAC, HEAD_ECPRI, HEAD_EAXC, 64'h5189001002029100, 64'h049c190000000000, 64'd0, 64'd0,
               64'h00000000067fc000, 64'd0, 64'd0, 64'd0};
    crc = frame_crc(frame_bytes(worked, 88));
    check(crc == 32'h5405a0f4, $sformatf("CRC of the worked frame %h (0x5405a0f4)", crc));

    // Too short to hold the eAxC ID ahead of the FCS, or of the cut
    words = '{HEAD_MAC, HEAD_ECPRI};
    short_case("two words ending with eop, ignored", frame_bytes(words, 16), 1'b0, LANE0_NONE);
    short_case("two words cut by a start of frame, ignored", frame_bytes(words, 16), 1'b1, LANE0_NONE);
    words = '{HEAD_MAC, HEAD_ECPRI, HEAD_EAXC};
    short_case("three words ending with eop and 1 empty byte, ignored", with_fcs(frame_bytes(words, 19)), 1'b0,
               LANE0_NONE);
    words = '{HEAD_MAC, HEAD_VLAN, HEAD_VLAN_ECPRI};
    short_case("VLAN, three words ending with eop, ignored", frame_bytes(words, 24), 1'b0, LANE0_NONE);
    words = '{HEAD_MAC, HEAD_VLAN, HEAD_VLAN_ECPRI, HEAD_VLAN_ORAN};
    short_case("VLAN, four words ending with eop and 5 empty bytes, ignored", frame_bytes(words, 27), 1'b0,
               LANE0_NONE);

    // Three words that hold the eAxC ID
    words = '{HEAD_MAC, HEAD_ECPRI, HEAD_EAXC};
    short_case("three words cut by a start of frame", frame_bytes(words, 24), 1'b1, LANE0_FORMAT);
    short_case("20 header bytes and a good FCS, header ends before the tag", with_fcs(header), 1'b0, LANE0_FORMAT);
    words = '{HEAD_MAC, HEAD_VLAN, HEAD_VLAN_ECPRI};
    short_case("VLAN, three words cut by a start of frame", frame_bytes(words, 24), 1'b1, LANE0_FORMAT);
    words = '{HEAD_MAC, HEAD_ECPRI, HEAD_UNMAPPED};
    short_case("three words ending with eop, eAxC 0x0077 unmapped", with_fcs(frame_bytes(words, 20)), 1'b0,
               LANE0_UNMATCHED);
    short_case("three words ending with eop, bad FCS", with_fcs(header, 32'h0000_0100), 1'b0, LANE0_FCS);

    // No half touched, so E is still undefined
    expect_register(ADDR_STATUS, 64'd0, "STATUS after the short frames: nothing committed, E undefined");
    for (int group = 0; group < 3; group++) begin
      reg_read_block(ADDR_STREAM_OVERRUNS + 16'(16 * group), num_streams, values);
      check(values.size() == num_streams && values.sum() == 0,
            $sformatf("stream counters at 0x%h read 0 after the short frames", ADDR_STREAM_OVERRUNS + 16'(16 * group)));
    end

    // The worked frame is still parsed and committed, and its tag 173 defines E
    short_case("worked frame after the short frames", with_fcs(frame_bytes(worked, 88)), 1'b0, LANE0_NONE);
    expect_register(ADDR_STATUS, 64'h1AD, "STATUS after the worked frame: E defined, E = 173");
  endtask

  // Frames that end inside their symbol tag
  localparam int TAG_STREAM = 3;
  localparam int TAG_LANE = 3;
  localparam int TAG_TIMEOUT = 200;
  localparam int TAG_PAUSE_CYCLES = 2 * 16 * TAG_TIMEOUT;

  int tag_lane_before [16];
  int tag_late_before [16];

  task automatic tag_counts_clear();
    for (int i = 0; i < 16; i++) begin
      tag_lane_before[i] = 0;
      tag_late_before[i] = 0;
    end
  endtask

  // Entry 3 of lane 3 names stream 15, which the 12-stream build never matches, so it is free to
  // map eAxC 0x551b to stream 3 beside the stream's own entry.
  task automatic tag_configure();
    configure(all_streams, 3, 2, TAG_TIMEOUT);
    reg_write(ADDR_EAXC_MAP + 16'(4 * TAG_LANE + 3), 64'h8000_551b | 64'(TAG_STREAM << 16));
    tag_counts_clear();
  endtask

  task automatic tag_symbol(int symbol);
    send_symbol_all(symbol);
    wait_symbol_results(symbol, SYMBOL_BOUND_CYCLES);
    core_cycles(100);
    check_symbol_results(symbol, "frame_ends_in_tag");
  endtask

  task automatic expect_tag_counts(string name, int format_errors, int fcs_errors);
    logic [63:0] values [$];
    int          change [16];
    int          late_change [16];
    bit          same;
    bit          late_same;
    int          late_total;

    reg_read_block(ADDR_LANE_DROPS, 16, values);
    same = values.size() == 16;
    for (int i = 0; i < 16; i++) begin
      int expected;
      expected = (i == 8 + TAG_LANE) ? format_errors : (i == 4 + TAG_LANE) ? fcs_errors : 0;
      change[i] = (values.size() == 16) ? int'(values[i]) - tag_lane_before[i] : 0;
      same &= change[i] == expected;
      if (values.size() == 16)
        tag_lane_before[i] = int'(values[i]);
    end
    check(same, $sformatf("%s: LANE_FORMAT_ERRORS[%0d] +%0d, LANE_FCS_ERRORS[%0d] +%0d (expected +%0d +%0d), other lane counters unchanged",
                          name, TAG_LANE, change[8 + TAG_LANE], TAG_LANE, change[4 + TAG_LANE], format_errors,
                          fcs_errors));

    reg_read_block(ADDR_STREAM_LATE, num_streams, values);
    late_same = values.size() == num_streams;
    late_total = 0;
    for (int i = 0; i < num_streams; i++) begin
      late_change[i] = (values.size() == num_streams) ? int'(values[i]) - tag_late_before[i] : 0;
      late_same &= late_change[i] == 0;
      late_total += late_change[i];
      if (values.size() == num_streams)
        tag_late_before[i] = int'(values[i]);
    end
    check(late_same, $sformatf("%s: STREAM_LATE[%0d] +%0d, all streams +%0d (expected +0)", name, TAG_STREAM,
                               late_change[TAG_STREAM], late_total));
  endtask

  // One frame on the lane, its FCS judged first, then the counters
  task automatic tag_frame(string name, octets_t bytes, bit fcs_good, int format_errors, int fcs_errors);
    octets_t     body;
    logic [31:0] fcs;
    for (int i = 0; i < bytes.size() - 4; i++)
      body.push_back(bytes[i]);
    fcs = {bytes[bytes.size() - 1], bytes[bytes.size() - 2], bytes[bytes.size() - 3], bytes[bytes.size() - 4]};
    check((frame_crc(body) == fcs) == fcs_good,
          $sformatf("%s: FCS %h, CRC of the first %0d bytes %h", name, fcs, body.size(), frame_crc(body)));
    send_bytes(TAG_LANE, bytes, 1'b0);
    lane_idle(TAG_LANE, 4);
    core_cycles(60);
    expect_tag_counts(name, format_errors, fcs_errors);
  endtask

  // Every lane idle for twice the time-out
  task automatic tag_pause(string name, logic [63:0] status);
    logic [63:0] values [$];
    int          missed;
    int          streams;
    core_cycles(TAG_PAUSE_CYCLES);
    reg_read_block(ADDR_STREAM_MISSED, num_streams, values);
    missed = 0;
    streams = 0;
    foreach (values[i]) begin
      missed += int'(values[i]);
      streams += (values[i] != 0);
    end
    check(values.size() == num_streams && missed == 0,
          $sformatf("%s: no STREAM_MISSED after %0d idle cycles (%0d counted on %0d streams)", name,
                    TAG_PAUSE_CYCLES, missed, streams));
    expect_register(ADDR_STATUS, status, $sformatf("%s: STATUS after the pause", name));
  endtask

  task automatic tag_record(input int tag, output bit found, output logic [63:0] words [4], output bit clean);
    int position;
    position = drained_position(TAG_STREAM, tag);
    found = position >= 0;
    clean = found && drained_clean[TAG_STREAM][position];
    if (found)
      words = drained_words[TAG_STREAM][tag];
  endtask

  task automatic test_frame_ends_in_tag();
    logic [63:0] words [$];
    logic [63:0] record [4];
    bit          found;
    bit          clean;
    int          position;

    watchdog_us = 90.0;
    power_on_reset();
    x_watch = 1'b1;
    record_check_quiet = 1'b1;
    check(num_streams < 16, $sformatf("frame_ends_in_tag: map entry 3 of lane 3 unused in the %0d-stream build",
                                      num_streams));
    symbol_linear_table[0] = 177;
    for (int symbol = 1; symbol < 6; symbol++)
      symbol_linear_table[symbol] = 179 + symbol;

    for (int stream = 0; stream < 16; stream++) begin
      drained_tags[stream].delete();
      drained_clean[stream].delete();
    end
    kept_records.delete();
    records_kept = 1'b1;
    record_drain = 1'b1;
    fork
      drain_records();
    join_none

    // Would-be tag outside the window
    tag_configure();
    tag_symbol(0);
    expect_register(ADDR_STATUS, 64'h1b2, "tag 177 analysed, E = 178");
    words = '{HEAD_MAC, HEAD_ECPRI, 64'h00d8551b00871000, 64'h00483e00c2000000};
    tag_frame("29 bytes, FCS byte 0x48 in the tag's place (would-be tag 22)", frame_bytes(words, 29), 1'b1, 1, 0);
    tag_pause("29 bytes, would-be tag 22", 64'h1b2);

    // Would-be tag E+1
    // A core reset in between keeps this case apart from the one before, and tag 180 then sets E.
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_cycles(5);
    core_rst_n = 1'b1;
    core_cycles(10);
    clear_results();
    records_total = 0;
    records_errored = 0;
    tag_configure();
    tag_symbol(1);
    expect_register(ADDR_STATUS, 64'h1b5, "after the core reset, tag 180 analysed, E = 181");
    words = '{HEAD_MAC, HEAD_ECPRI, 64'h0196551b001b1004, 64'h00cc61967a000000};
    tag_frame("29 bytes, FCS byte 0xcc in the tag's place (would-be tag 182)", frame_bytes(words, 29), 1'b1, 1, 0);
    tag_symbol(2);
    tag_symbol(3);
    tag_record(182, found, record, clean);
    check(found && record[0][39:32] == 8'h00 && clean,
          $sformatf("stream %0d, record of tag 182 good and as the model (%s, model %s)", TAG_STREAM,
                    found ? record_text(record) : "no record", model_text(TAG_STREAM, 182)));

    // VLAN frames, E = 183
    // The 32-byte frame ends exactly at the end of word 3, and the 28-byte one has only frameId
    // ahead of its FCS. Their ecpriSeqid values were chosen so that the FCS bytes read as a legal
    // slotId and symbolId, which gives a late would-be tag like the 33-byte frame's.
    expect_register(ADDR_STATUS, 64'h1b7, "tags 181 and 182 analysed, E = 183");
    words = '{HEAD_MAC, 64'h0000000281000005, 64'haefe10000260551b, 64'h00201000004deff8, 64'had00000000000000};
    tag_frame("VLAN, 33 bytes, FCS byte 0x4d in the tag's place (would-be tag 27)", frame_bytes(words, 33), 1'b1, 1,
              0);
    words = '{HEAD_MAC, 64'h0000000281000005, 64'haefe1000000c551b, 64'h00801000c0074647};
    tag_frame("VLAN, 32 bytes, FCS bytes 0xc0 0x07 in the tag's place (would-be tag 71)", frame_bytes(words, 32), 1'b1,
              1, 0);
    words = '{HEAD_MAC, HEAD_ECPRI, 64'h0008551b00851000, 64'hb148ec7000000000};
    tag_frame("28 bytes, FCS bytes 0xb1 0x48 in the tag's place (would-be tag 30)", frame_bytes(words, 28), 1'b1, 1,
              0);
    tag_pause("VLAN and 28-byte frames", 64'h1b7);

    // The tracker took tag 182
    tag_symbol(4);
    position = drained_position(TAG_STREAM, 182);
    if (position >= 0 && position + 1 < drained_tags[TAG_STREAM].size()) begin
      int next_tag;
      next_tag = drained_tags[TAG_STREAM][position + 1];
      record = drained_words[TAG_STREAM][next_tag];
      check(next_tag == 183 && record[0][39:32] == 8'h00 && drained_clean[TAG_STREAM][position + 1],
            $sformatf("stream %0d, next record (tag %0d) good and its tracker continues from tag 182 (u %0d f %0d fd %0d)",
                      TAG_STREAM, next_tag, $signed(record[3][63:32]), $signed(record[3][31:0]),
                      $signed(record[2][15:0])));
    end else begin
      check(1'b0, $sformatf("stream %0d, a record follows that of tag 182", TAG_STREAM));
    end

    // Whole tag and a bad FCS
    // With 30 bytes the tag lies ahead of the FCS, so the header is good up to the tag and the
    // half of tag 184 (E) becomes ERRORED.
    expected_error[TAG_STREAM][184] = ERROR_ALWAYS;
    words = '{HEAD_MAC, HEAD_ECPRI, 64'h000a551b00901000, 64'h1142000000000000};
    tag_frame("30 bytes, tag 184 whole, bad FCS", with_fcs(frame_bytes(words, 26), 32'h0000_0100), 1'b0, 0, 1);
    tag_symbol(5);
    tag_record(184, found, record, clean);
    check(found && record[0][39:32] == 8'h01 && clean,
          $sformatf("stream %0d, record of tag 184 errored (%s)", TAG_STREAM,
                    found ? record_text(record) : "no record"));

    record_drain = 1'b0;
    core_cycles(2);
    records_kept = 1'b0;
    check(records_errored == 1, $sformatf("frame_ends_in_tag: one errored record since the core reset (%0d)",
                                          records_errored));
    expect_counters_zero(ADDR_STREAM_MISSED, num_streams, "STREAM_MISSED");
    expect_counters_zero(ADDR_STREAM_OVERRUNS, num_streams, "STREAM_OVERRUNS");
    report_trace();
  endtask
