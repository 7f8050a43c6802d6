// Disable inside a slot, and errored first records

  // Disable inside a slot
  localparam int DISABLE_SYMBOL = 0;
  localparam int DISABLE_LINEAR = LINEAR_BASE + 72;  // tag 69, half 1
  localparam int CLOCK_REPEAT_CYCLES = 64;
  localparam int SLOT_CYCLES = 264;
  localparam int TRANSFORM_CYCLES = 512;
  localparam int QUIET_MARGIN = 32;
  localparam int LATE_IN_SLOT = 200;
  localparam int EARLY_IN_SLOT = 3;
  localparam int INTO_FIRST_SLOT = 100;

  task automatic align_to_clock_repeat();
    longint now;
    @(negedge core_clk);
    now = core_cycle_now();
    core_cycles(int'((CLOCK_REPEAT_CYCLES - now % CLOCK_REPEAT_CYCLES) % CLOCK_REPEAT_CYCLES));
  endtask

  // The last word is taken on the rising edge after the falling edge of cycle `due`
  task automatic write_control_at(input longint due, input logic [63:0] value, output bit on_time);
    logic [63:0] reply [$];
    bit          header_taken;
    bit          data_taken;

    @(negedge core_clk);
    on_time = core_cycle_now() <= due - 1;
    while (core_cycle_now() < due - 1)
      @(negedge core_clk);
    command_sequence++;
    cmd_valid = 1'b1;
    cmd_last = 1'b0;
    cmd_data = command_header(8'h01, command_sequence, 8'd1, ADDR_CONTROL);
    #(core_period_ns / 4.0);
    header_taken = cmd_ready === 1'b1;
    @(negedge core_clk);
    cmd_last = 1'b1;
    cmd_data = value;
    #(core_period_ns / 4.0);
    data_taken = cmd_ready === 1'b1;
    @(negedge core_clk);
    cmd_valid = 1'b0;
    cmd_last = 1'b0;
    cmd_data = 64'd0;
    on_time = on_time && header_taken && data_taken;

    wait_reply(reply);
    check_quiet(reply.size() == 1 && reply[0] == {8'h81, command_sequence, 8'd1, 40'd0},
                $sformatf("reply %h to the CONTROL write", reply.size() > 0 ? reply[0] : 64'd0));
  endtask

  // One symbol from a core reset, with CONTROL.enable cleared `offset` cycles after the last frame
  // ended at the lane ports. Without a write (negative offset) the run ends with the last record, else
  // `quiet` cycles after the last frame. Records of any tag are returned in arrival order, with their
  // times from the last frame, and `own` counts those with the tag sent.
  // Reset and traffic start on a 64-cycle boundary, where core and lane edges repeat at nominal
  // clocks, so equal traffic gives equal slot times in every run.
  task automatic disable_run(input int mask, input int offset, input int quiet, output int streams [$],
                             output longint times [$], output int own, output longint reach);
    longint start;
    longint last_eop;
    int     tag;
    bit     on_time;
    logic [63:0] value;

    align_to_clock_repeat();
    core_rst_n = 1'b0;
    core_cycles(5);
    core_rst_n = 1'b1;
    core_cycles(10);
    clear_results();
    records_total = 0;
    records_errored = 0;
    configure(mask, 3, 2, TIMEOUT_RESET);
    tag = symbol_tag_of(DISABLE_SYMBOL);
    announce_symbol(DISABLE_SYMBOL);
    align_to_clock_repeat();

    start = core_cycle_now();
    send_symbol_all(DISABLE_SYMBOL);
    last_eop = start;
    for (int lane = 0; lane < 4; lane++)
      if (longint'(lane_last_eop[lane] / core_period_ns) > last_eop)
        last_eop = longint'(lane_last_eop[lane] / core_period_ns);
    reach = core_cycle_now() - last_eop + 2;

    if (offset >= 0) begin
      write_control_at(last_eop + offset, control_word(1'b0, timeout_units), on_time);
      check_quiet(on_time, $sformatf("disable_in_slot: CONTROL.enable cleared %0d cycles after the last frame", offset));
    end
    while (core_cycle_now() < last_eop + quiet && (offset >= 0 || records_total < $countones(mask)))
      @(negedge core_clk);

    // Records in arrival order
    streams.delete();
    times.delete();
    own = 0;
    for (int position = 1; position <= records_total; position++)
      for (int stream = 0; stream < 16; stream++)
        for (int other = 0; other < 256; other++)
          if (result_count[stream][other] > 0 && result_slot[stream][other] == position) begin
            streams.push_back(stream);
            times.push_back(result_cycle[stream][other] - last_eop);
            own += (other == tag);
          end
    check_quiet(own == records_total,
                $sformatf("disable_in_slot: %0d records, %0d of them with the tag sent, %0d", records_total, own, tag));
    if (offset >= 0) begin
      reg_read(ADDR_STATUS, value);
      check_quiet(value[9:8] == 2'b00, $sformatf("disable_in_slot: STATUS %h after the disable, idle with E undefined", value));
    end
  endtask

  function automatic string stream_list(int streams [$]);
    string text;
    text = "";
    foreach (streams[i])
      text = {text, (i > 0) ? " " : "", $sformatf("%0d", streams[i])};
    return (streams.size() > 0) ? text : "none";
  endfunction

  task automatic test_disable_in_slot();
    int     three_streams;
    int     low;
    int     high;
    int     start;
    int     usual [$];
    longint usual_times [$];
    int     seen [$];
    longint times [$];
    int     own;
    longint reach;
    bit     low_seen;
    bit     high_seen;

    watchdog_us = 60.0;
    power_on_reset();
    x_watch = 1'b1;
    record_check_quiet = 1'b1;
    symbol_linear_table[DISABLE_SYMBOL] = DISABLE_LINEAR;
    three_streams = (1 << 2) | (1 << 3) | (1 << reference_stream);

    // Undisturbed three-stream symbol
    // Slot 2 must not be the reference's own slot, which reads nothing from the stream buffers.
    disable_run(three_streams, -1, SYMBOL_BOUND_CYCLES, usual, usual_times, own, reach);
    check(usual.size() == 3 && own == 3 && usual[1] != reference_stream,
          $sformatf("disable_in_slot: without a disable, streams %s report in that order", stream_list(usual)));
    if (usual_times.size() < 3) begin
      check(1'b0, "disable_in_slot: three records give the slot times");
      return;
    end
    check(usual_times[1] - usual_times[0] == SLOT_CYCLES && usual_times[2] - usual_times[1] == SLOT_CYCLES,
          $sformatf("disable_in_slot: records %0d, %0d and %0d cycles after the last frame, one slot apart",
                    usual_times[0], usual_times[1], usual_times[2]));

    // Start of slot 1
    // The first disable that still lets slot 1 report marks its start. No slot starts before the
    // last frame, and none reports sooner than its 256 inputs and 256 transform outputs allow.
    low = int'(reach);
    high = int'(usual_times[0]) - TRANSFORM_CYCLES;
    low_seen = 1'b0;
    high_seen = 1'b0;
    while (low < high && (high - low > 1 || !low_seen || !high_seen)) begin
      int middle;
      if (high - low > 1)
        middle = (low + high) / 2;
      else
        middle = low_seen ? high : low;
      disable_run(three_streams, middle, int'(usual_times[0]) + QUIET_MARGIN, seen, times, own, reach);
      $display("[%0t] bench: disable %0d cycles after the last frame, records from streams %s", $time, middle,
               stream_list(seen));
      check_quiet(seen.size() == own && (own == 0 || (own == 1 && seen[0] == usual[0] && times[0] == usual_times[0])),
                  $sformatf("disable_in_slot: disable %0d cycles after the last frame, records from streams %s",
                            middle, stream_list(seen)));
      if (own == 0) begin
        low = middle;
        low_seen = 1'b1;
      end else begin
        high = middle;
        high_seen = 1'b1;
      end
    end
    start = high;
    check(low_seen && high_seen && high - low == 1,
          $sformatf("disable_in_slot: disable %0d cycles after the last frame, no slot runs, and one cycle later slot 1 runs and reports",
                    low));

    // Two cycles before the start
    disable_run(three_streams, start - 2, int'(usual_times[0]) + QUIET_MARGIN, seen, times, own, reach);
    check(seen.size() == 0, $sformatf("disable_in_slot: disable two cycles before the start, no slot runs (records from streams %s)",
                                      stream_list(seen)));

    // Early and late in slot 2
    disable_run(three_streams, start + SLOT_CYCLES + EARLY_IN_SLOT, int'(usual_times[1]) + SLOT_CYCLES + QUIET_MARGIN, seen,
                times, own, reach);
    check(seen.size() == 2 && own == 2 && seen[0] == usual[0] && seen[1] == usual[1],
          $sformatf("disable_in_slot: disable in cycle %0d of slot 2, slots 1 and 2 report (records from streams %s)",
                    EARLY_IN_SLOT + 1, stream_list(seen)));
    disable_run(three_streams, start + SLOT_CYCLES + LATE_IN_SLOT, int'(usual_times[1]) + SLOT_CYCLES + QUIET_MARGIN, seen,
                times, own, reach);
    check(seen.size() == 2 && own == 2 && seen[0] == usual[0] && seen[1] == usual[1],
          $sformatf("disable_in_slot: disable in cycle %0d of slot 2, slots 1 and 2 report (records from streams %s)",
                    LATE_IN_SLOT + 1, stream_list(seen)));

    // Twelve streams, inside slot 1 and just before the start
    // Slot 1 reports as many cycles after the last frame as with three streams, which the
    // second run's timing relies on.
    disable_run(all_streams, start + INTO_FIRST_SLOT, int'(usual_times[0]) + SLOT_CYCLES + QUIET_MARGIN, seen, times,
                own, reach);
    check(seen.size() == 1 && own == 1 && times[0] == usual_times[0],
          $sformatf("disable_in_slot: twelve streams, disable in cycle %0d of slot 1, slot 1 alone reports (records from streams %s, first after %0d cycles)",
                    INTO_FIRST_SLOT + 1, stream_list(seen), times.size() > 0 ? times[0] : -1));
    disable_run(all_streams, start - 1, int'(usual_times[0]) + QUIET_MARGIN, seen, times, own, reach);
    check(seen.size() == 0,
          $sformatf("disable_in_slot: twelve streams, disable one cycle before the start, no slot runs (records from streams %s)",
                    stream_list(seen)));
    report_trace();
  endtask

  // Disable and enable again inside slot 1
  localparam int REENABLE_TIMEOUT = 512;
  localparam int REENABLE_BOUND_CYCLES = 16000;
  localparam int START_POLL_CYCLES = 8000;

  typedef enum int {
    REENABLE_ANALYSIS,
    REENABLE_STREAM
  } reenable_kind_t;

  // Records in arrival order per stream, each with whether its own checks passed
  bit          record_drain = 1'b0;
  int          drained_tags [16][$];
  bit          drained_clean [16][$];
  logic [63:0] drained_words [16][256][4];

  task automatic drain_records();
    while (record_drain) begin
      @(negedge core_clk);
      while (kept_records.size() >= 4) begin
        logic [63:0] words [4];
        int          failures_before;
        int          stream;
        int          tag;
        for (int i = 0; i < 4; i++)
          words[i] = kept_records.pop_front();
        stream = int'(words[0][51:48]);
        tag = int'(words[0][47:40]);
        failures_before = failure_count;
        check_record(words);
        drained_tags[stream].push_back(tag);
        drained_clean[stream].push_back(failure_count == failures_before);
        drained_words[stream][tag] = words;
      end
    end
  endtask

  function automatic int drained_position(int stream, int tag);
    foreach (drained_tags[stream][i])
      if (drained_tags[stream][i] == tag)
        return i;
    return -1;
  endfunction

  // Every frame of the masked streams' symbol, last frame first
  task automatic lane_reversed(int lane, int mask, int symbol);
    int variant;
    variant = symbol_variant(symbol);
    for (int stream = 0; stream < 16; stream++)
      if (mask[stream] && stream_lane[stream] == lane)
        for (int part = stream_frame_count[stream][variant] - 1; part >= 0; part--)
          send_frame(lane, stream_frames[stream][variant][part], symbol_linear(symbol));
  endtask

  task automatic send_reversed(int mask, int symbol);
    announce_symbol(symbol);
    fork
      lane_reversed(0, mask, symbol);
      lane_reversed(1, mask, symbol);
      lane_reversed(2, mask, symbol);
      lane_reversed(3, mask, symbol);
    join
  endtask

  // The cycle of the first STATUS read that finds the analysis busy, and of the read before it
  task automatic watch_start(output longint start, output longint last_idle);
    logic [63:0] value;
    longint      asked;
    longint      limit;

    start = -1;
    last_idle = -1;
    limit = core_cycle_now() + START_POLL_CYCLES;
    while (start < 0 && core_cycle_now() < limit) begin
      @(negedge core_clk);
      asked = core_cycle_now() + 1;
      reg_read(ADDR_STATUS, value);
      if (value[9])
        start = asked;
      else
        last_idle = asked;
    end
  endtask

  // A one-word WRITE whose header is offered in cycle `due` - 1, each word held until it is taken,
  // and the cycle in which its last word was taken
  task automatic drive_write_at(input logic [15:0] address, input longint due, input logic [63:0] value,
                                output longint taken);
    while (core_cycle_now() < due - 1)
      @(negedge core_clk);
    command_sequence++;
    cmd_valid = 1'b1;
    cmd_last = 1'b0;
    cmd_data = command_header(8'h01, command_sequence, 8'd1, address);
    #(core_period_ns / 4.0);
    while (cmd_ready !== 1'b1) begin
      @(negedge core_clk);
      #(core_period_ns / 4.0);
    end
    @(negedge core_clk);
    cmd_last = 1'b1;
    cmd_data = value;
    #(core_period_ns / 4.0);
    while (cmd_ready !== 1'b1) begin
      @(negedge core_clk);
      #(core_period_ns / 4.0);
    end
    taken = core_cycle_now();
    @(negedge core_clk);
    cmd_valid = 1'b0;
    cmd_last = 1'b0;
    cmd_data = 64'd0;
  endtask

  // Two WRITEs to one register, the second sent before the first one's reply arrives. The
  // command port stays claimed until take_pair_replies.
  task automatic write_pair_at(input logic [15:0] address, input longint first_due, input logic [63:0] first_value,
                               input longint second_due, input logic [63:0] second_value,
                               output longint first_taken, output longint second_taken);
    while (command_busy)
      @(negedge core_clk);
    command_busy = 1'b1;
    @(negedge core_clk);
    drive_write_at(address, first_due, first_value, first_taken);
    drive_write_at(address, second_due, second_value, second_taken);
  endtask

  task automatic take_pair_replies(logic [15:0] address);
    logic [63:0] reply [$];
    for (int i = 0; i < 2; i++) begin
      logic [7:0] sequence_number;
      sequence_number = command_sequence - 8'(1 - i);
      wait_reply(reply);
      check_quiet(reply.size() == 1 && reply[0] == {8'h81, sequence_number, 8'd1, 40'd0},
                  $sformatf("reply %h to WRITE %0d of register %h", reply.size() > 0 ? reply[0] : 64'd0, i + 1,
                            address));
    end
    command_busy = 1'b0;
  endtask

  function automatic string record_text(logic [63:0] words [4]);
    return $sformatf("status %0d bin %0d frac %0d delay %0d phase %0d peak %h", words[0][39:32], words[0][23:16],
                     $signed(words[0][8:0]), $signed(words[2][63:48]), $signed(words[2][47:32]), words[1]);
  endfunction

  function automatic string model_text(int stream, int tag);
    int base;
    base = 4 * (16 * tag_variant[tag] + stream);
    return $sformatf("bin %0d frac %0d delay %0d phase %0d peak %h", case_expected[base][23:16],
                     $signed(case_expected[base][8:0]), $signed(case_expected[base + 2][63:48]),
                     $signed(case_expected[base + 2][47:32]), case_expected[base + 1]);
  endfunction

  // One symbol of the streams in `mask` from a core reset, with `stream` in slot 1. CONTROL.enable
  // (or the stream's STREAM_ENABLE bit) is cleared `disable_offset` cycles after slot 1 starts and
  // set again `enable_offset` cycles later, and the streams of `early_mask` then send the symbol two
  // ahead, whose half slot 1 still reads. Symbols 0 to 3 are the tags from `first_tag` on.
  task automatic reenable_run(input reenable_kind_t kind, input int mask, input int stream, input int early_mask,
                              input int first_tag, input int disable_offset, input int enable_offset);
    string       name;
    longint      start;
    longint      last_idle;
    longint      first_taken;
    longint      second_taken;
    int          tag;
    int          follow;
    int          position;
    logic [15:0] address;
    logic [63:0] cleared;
    logic [63:0] restored;
    logic [63:0] words [4];

    name = $sformatf("reenable_in_slot, %s, %0d streams, stream %0d in slot 1, cleared at %0d and set at %0d",
                     kind == REENABLE_ANALYSIS ? "CONTROL.enable" : "STREAM_ENABLE", $countones(mask), stream,
                     disable_offset, disable_offset + enable_offset);

    // Reset and traffic start on a clock repeat, so that each run times its slots alike
    align_to_clock_repeat();
    core_rst_n = 1'b0;
    core_cycles(5);
    core_rst_n = 1'b1;
    core_cycles(10);
    clear_results();
    records_total = 0;
    records_errored = 0;
    configure(mask, 3, 2, REENABLE_TIMEOUT);
    for (int symbol = 0; symbol < 4; symbol++) begin
      symbol_linear_table[symbol] = first_tag + symbol;
      announce_symbol(symbol);
    end
    tag = symbol_tag_of(0);

    // A disable drops the slots that have not started
    if (kind == REENABLE_ANALYSIS)
      for (int other = 0; other < 16; other++)
        if (other != stream)
          expected_error[other][tag] = ERROR_NO_RECORD;

    for (int other = 0; other < 16; other++) begin
      drained_tags[other].delete();
      drained_clean[other].delete();
    end
    kept_records.delete();
    records_kept = 1'b1;
    record_drain = 1'b1;
    fork
      drain_records();
    join_none

    // The stream holds the symbol first, so it takes slot 1
    send_planned(stream, 0);
    fork
      send_symbol_all(0, 1 << stream);
      watch_start(start, last_idle);
    join
    check(start >= 0, $sformatf("%s: STATUS shows the symbol started, slot 1 starting in cycles %0d to %0d",
                                name, last_idle + 1, start));

    // Offsets count from the first busy STATUS read. A READ and its reply take about 12 cycles, so
    // slot 1 may have started up to that much earlier.

    if (start >= 0) begin
      address = (kind == REENABLE_ANALYSIS) ? ADDR_CONTROL : ADDR_STREAM_ENABLE;
      cleared = (kind == REENABLE_ANALYSIS) ? control_word(1'b0, timeout_units) : 64'(mask & ~(1 << stream));
      restored = (kind == REENABLE_ANALYSIS) ? control_word(1'b1, timeout_units) : 64'(mask);
      write_pair_at(address, start + disable_offset, cleared, start + disable_offset + enable_offset, restored,
                    first_taken, second_taken);
      fork
        send_reversed(early_mask, 2);
        begin
          take_pair_replies(address);

          // Only the early streams go on after an analysis restart, which keeps the next two symbols short
          if (kind == REENABLE_ANALYSIS) begin
            reg_write(ADDR_STREAM_ENABLE, 64'(early_mask));
            stream_enable_mask = early_mask;
          end else begin
            // Clearing the bit cleared the stream's tracker
            tracker_valid[stream] = 1'b0;
            tracker_phase[stream] = 16'd0;
            tracker_unwrapped[stream] = 0;
            tracker_filtered[stream] = 0;
            tracker_delay[stream] = 0;
          end
        end
      join
      check(first_taken == start + disable_offset && second_taken <= last_idle + SLOT_CYCLES,
            $sformatf("%s: WRITEs taken in cycles %0d and %0d, %0d and %0d after the first busy STATUS", name,
                      first_taken, second_taken, first_taken - start, second_taken - start));

      // Traffic after slot 1
      // Sections of the symbol two ahead may be spilled or counted as overruns while slot 1 holds
      // their half, so its records are not awaited, and the records of a later symbol show that the
      // tracker took slot 1's result. Any record of it that does come is checked like every other,
      // because a half completes only from committed frames of its own tag.
      if (kind == REENABLE_ANALYSIS) begin
        send_symbol_all(3);
        follow = 3;
      end else begin
        send_symbol_all(1);
        follow = 1;
      end
      wait_symbol_results(follow, REENABLE_BOUND_CYCLES);
    end
    record_drain = 1'b0;
    core_cycles(2);
    records_kept = 1'b0;

    // Slot 1 gives the analysis of its own symbol
    position = drained_position(stream, tag);
    if (position >= 0)
      words = drained_words[stream][tag];
    check(position >= 0 && words[0][39:32] == 8'h00 && drained_clean[stream][position],
          $sformatf("%s: record of tag %0d good and as the model (%s, model %s)", name, tag,
                    position >= 0 ? record_text(words) : "no record", model_text(stream, tag)));

    // The tracker took it
    if (position >= 0 && position + 1 < drained_tags[stream].size()) begin
      int next_tag;
      next_tag = drained_tags[stream][position + 1];
      words = drained_words[stream][next_tag];
      check(words[0][39:32] == 8'h00 && drained_clean[stream][position + 1],
            $sformatf("%s: next record (tag %0d) good and its tracker continues from tag %0d (u %0d f %0d fd %0d)",
                      name, next_tag, tag, $signed(words[3][63:32]), $signed(words[3][31:0]),
                      $signed(words[2][15:0])));
    end else begin
      check(1'b0, $sformatf("%s: a record of the stream follows that of tag %0d", name, tag));
    end

    if (kind == REENABLE_STREAM)
      check_symbol_results(0, name);
    check_symbol_results(follow, name);
    check(records_errored == 0, $sformatf("%s: no errored record (%0d)", name, records_errored));
  endtask

  task automatic test_reenable_in_slot();
    int reference_bit;

    watchdog_us = 60.0;
    power_on_reset();
    x_watch = 1'b1;
    record_check_quiet = 1'b1;
    reference_bit = 1 << reference_stream;

    // Streams 5 and 11 and the reference start every frame on an even comb position, so their
    // frames still complete the symbol when sent last first. Stream 7 splits entries between
    // frames, and its reversed symbol never completes, so it serves only where that symbol is not
    // awaited.
    reenable_run(REENABLE_ANALYSIS, all_streams, 11, (1 << 11) | reference_bit, 149, 101, 28);
    reenable_run(REENABLE_ANALYSIS, (1 << 5) | (1 << 2) | reference_bit, 5, (1 << 5) | reference_bit, 149, 71, 10);
    reenable_run(REENABLE_STREAM, all_streams, 7, 1 << 7, 201, 84, 19);
    reenable_run(REENABLE_STREAM, (1 << 7) | (1 << 3) | reference_bit, 7, 1 << 7, 201, 110, 10);
    report_trace();
  endtask

  // Errored first record
  localparam int ERRORED_STREAM = 1;

  // The stream's records of symbols 0 to 3
  logic [63:0] watched_records [4][4];

  task automatic take_records(int count);
    int waited;
    waited = 0;
    while (kept_records.size() < 4 * count && waited < SYMBOL_BOUND_CYCLES) begin
      core_cycles(16);
      waited += 16;
    end
    check(kept_records.size() == 4 * count,
          $sformatf("errored_first_record: %0d records arrive (%0d words)", count, kept_records.size()));
    for (int record = 0; 4 * record + 3 < kept_records.size(); record++) begin
      logic [63:0] words [4];
      for (int i = 0; i < 4; i++)
        words[i] = kept_records[4 * record + i];
      check_record(words);
      for (int symbol = 0; symbol < 4; symbol++)
        if (words[0][51:48] == 4'(ERRORED_STREAM) && words[0][47:40] == 8'(symbol_tag_of(symbol)))
          for (int i = 0; i < 4; i++)
            watched_records[symbol][i] = words[i];
    end
    kept_records.delete();
  endtask

  task automatic check_errored_then_good(int symbol, string context_name);
    logic [63:0] errored [4];
    logic [63:0] good [4];
    longint      phase;
    longint      delay;
    errored = watched_records[symbol];
    good = watched_records[symbol + 1];

    check(errored[0][39:32] == 8'h01 && errored[2][15:0] == 16'd0 && errored[3] == 64'd0,
          $sformatf("errored_first_record: %s, stream %0d tag %0d errored (status %0d) with the cleared tracker, fd %0d u %0d f %0d",
                    context_name, ERRORED_STREAM, errored[0][47:40], errored[0][39:32], $signed(errored[2][15:0]),
                    $signed(errored[3][63:32]), $signed(errored[3][31:0])));

    phase = sign_extend(longint'(good[2][47:32]), 16);
    delay = sign_extend(longint'(good[2][63:48]), 16);
    check(good[0][39:32] == 8'h00 && sign_extend(longint'(good[3][63:32]), 32) == phase
          && sign_extend(longint'(good[3][31:0]), 32) == phase && sign_extend(longint'(good[2][15:0]), 16) == delay,
          $sformatf("errored_first_record: %s, the next good record (tag %0d) starts from its own phase %0d and delay %0d (u %0d f %0d fd %0d)",
                    context_name, good[0][47:40], phase, delay, $signed(good[3][63:32]), $signed(good[3][31:0]),
                    $signed(good[2][15:0])));
  endtask

  task automatic test_errored_first_record();
    int pair;
    int fcs_expected [16];

    watchdog_us = 40.0;
    power_on_reset();
    x_watch = 1'b1;
    configure(all_streams, 3, 2, TIMEOUT_RESET);
    record_check_quiet = 1'b1;
    records_kept = 1'b1;
    for (int symbol = 0; symbol < 4; symbol++)
      for (int i = 0; i < 4; i++)
        watched_records[symbol][i] = '1;

    // Last frame of the stream with a bad FCS in symbols 0 and 2
    for (int symbol = 0; symbol < 4; symbol += 2) begin
      fault_part[ERRORED_STREAM][symbol] = stream_frame_count[ERRORED_STREAM][symbol_variant(symbol)] - 1;
      fault_kind[ERRORED_STREAM][symbol] = FRAME_BAD_FCS;
      expected_error[ERRORED_STREAM][symbol_tag_of(symbol)] = ERROR_ALWAYS;
    end

    // After the core reset
    run_sustained(0, 2);
    take_records(2 * num_streams);
    check_errored_then_good(0, "after the core reset");
    check_symbol_results(0, "errored_first_record");
    check_symbol_results(1, "errored_first_record");

    // After the enable bit was cleared and set
    // Only the stream and the reference go on, which keeps the second pair of symbols short.
    pair = (1 << ERRORED_STREAM) | (1 << reference_stream);
    reg_write(ADDR_STREAM_ENABLE, 64'(1 << reference_stream));
    reg_write(ADDR_STREAM_ENABLE, 64'(pair));
    stream_enable_mask = pair;
    for (int stream = 0; stream < 16; stream++)
      if (stream != reference_stream) begin
        tracker_valid[stream] = 1'b0;
        tracker_phase[stream] = 16'd0;
        tracker_unwrapped[stream] = 0;
        tracker_filtered[stream] = 0;
        tracker_delay[stream] = 0;
      end
    run_sustained(2, 2);
    take_records(4);
    check_errored_then_good(2, "after STREAM_ENABLE was cleared and set");
    check_symbol_results(2, "errored_first_record");
    check_symbol_results(3, "errored_first_record");

    check(records_errored == 2, $sformatf("errored_first_record: two errored records (%0d)", records_errored));
    for (int lane = 0; lane < 16; lane++)
      fcs_expected[lane] = 0;
    fcs_expected[stream_lane[ERRORED_STREAM]] = 2;
    expect_counters(ADDR_LANE_FCS_ERRORS, 4, fcs_expected, "LANE_FCS_ERRORS");
    expect_counters_zero(ADDR_STREAM_MISSED, num_streams, "STREAM_MISSED");
    expect_counters_zero(ADDR_STREAM_LATE, num_streams, "STREAM_LATE");
    records_kept = 1'b0;
    report_trace();
  endtask
