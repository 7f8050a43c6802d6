// Port handshakes across a core reset, and frames of two and three lane words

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
