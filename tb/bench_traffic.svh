// Configuration and symbol traffic

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL = 16'h0001;
  localparam logic [15:0] ADDR_STREAM_ENABLE = 16'h0002;
  localparam logic [15:0] ADDR_STATUS = 16'h0003;
  localparam logic [15:0] ADDR_STREAM_CONFIG = 16'h0010;
  localparam logic [15:0] ADDR_EAXC_MAP = 16'h0020;
  localparam logic [15:0] ADDR_LANE_DROPS = 16'h0040;
  localparam logic [15:0] ADDR_LANE_FCS_ERRORS = 16'h0044;
  localparam logic [15:0] ADDR_LANE_FORMAT_ERRORS = 16'h0048;
  localparam logic [15:0] ADDR_LANE_UNMATCHED = 16'h004C;
  localparam logic [15:0] ADDR_STREAM_OVERRUNS = 16'h0050;
  localparam logic [15:0] ADDR_STREAM_LATE = 16'h0060;
  localparam logic [15:0] ADDR_STREAM_MISSED = 16'h0070;
  localparam logic [15:0] ADDR_RESULTS_DROPPED = 16'h0080;

  localparam int TIMEOUT_RESET = 1115;

  // Linear symbol numbers start just before the frameId wrap, so the tag wraps too
  localparam int LINEAR_BASE = 256 * SYMBOLS_PER_FRAME - 3;

  localparam int MAX_SYMBOLS = 16;

  int stream_enable_mask = 16'hFFFF;
  int num_streams = 16;
  int all_streams = 16'hFFFF;
  int timeout_units = TIMEOUT_RESET;

  // All six resets together, then every clock running for a while
  task automatic power_on_reset();
    lane_rst_n = 4'h0;
    core_rst_n = 1'b0;
    trace_rst_n = 1'b0;
    core_cycles(30);
    @(negedge core_clk);
    lane_rst_n = 4'hF;
    core_rst_n = 1'b1;
    #0.7;
    trace_rst_n = 1'b1;
    core_cycles(40);
    read_identity();
  endtask

  function automatic logic [63:0] id_value();
    return {32'h42445041, 16'd0, 8'(num_streams), 8'h01};
  endfunction

  // The stream count is the design's default parameter, so it is read from ID
  task automatic read_identity();
    logic [63:0] value;
    reg_read(ADDR_ID, value);
    num_streams = int'(value[15:8]);
    check(value[63:16] == 48'h424450410000 && value[7:0] == 8'h01 && num_streams >= 12 && num_streams <= 16,
          $sformatf("ID reads %h, NUM_STREAMS %0d", value, num_streams));
    if (num_streams < 12 || num_streams > 16)
      num_streams = 16;
    all_streams = (1 << num_streams) - 1;
  endtask

  function automatic logic [63:0] control_word(bit enable, int timeout);
    return {32'd0, 16'(timeout), 1'b0, 3'(alpha_delay), 1'b0, 3'(alpha_phase), 4'(reference_stream),
            3'd0, enable};
  endfunction

  task automatic write_block(logic [15:0] address, logic [63:0] values [$], logic [7:0] expected_status = 8'd0);
    logic [63:0] words [$];
    logic [63:0] reply [$];
    command_sequence++;
    words.push_back(command_header(8'h01, command_sequence, 8'(values.size()), address));
    foreach (values[i])
      words.push_back(values[i]);
    command(words, expected_status, 0, reply);
  endtask

  // Stream configuration and maps from the case data, then enable
  task automatic configure(int enable_mask, int phase_shift, int delay_shift, int timeout);
    logic [63:0] values [$];
    alpha_phase = phase_shift;
    alpha_delay = delay_shift;
    stream_enable_mask = enable_mask;
    timeout_units = timeout;
    for (int stream = 0; stream < num_streams; stream++)
      values.push_back(case_config[stream]);
    write_block(ADDR_STREAM_CONFIG, values);
    values.delete();
    for (int entry = 0; entry < 16; entry++)
      values.push_back(case_config[16 + entry]);
    write_block(ADDR_EAXC_MAP, values);
    reg_write(ADDR_STREAM_ENABLE, 64'(enable_mask));
    reg_write(ADDR_CONTROL, control_word(1'b1, timeout));
    clear_trackers();
  endtask

  // Symbol numbers of a run map to linear symbol numbers, which a test may renumber
  int symbol_linear_table [MAX_SYMBOLS];

  initial begin
    for (int symbol = 0; symbol < MAX_SYMBOLS; symbol++)
      symbol_linear_table[symbol] = LINEAR_BASE + symbol;
  end

  function automatic int symbol_variant(int symbol);
    return symbol % VARIANTS;
  endfunction

  function automatic int symbol_linear(int symbol);
    return symbol_linear_table[symbol];
  endfunction

  function automatic int symbol_tag_of(int symbol);
    return int'(symbol_tag(symbol_linear(symbol)));
  endfunction

  task automatic announce_symbol(int symbol);
    tag_variant[symbol_tag_of(symbol)] = symbol_variant(symbol);
  endtask

  // Streams of one lane, in the order in which their results for an earlier symbol came out
  task automatic lane_order(input int lane, input int earlier_tag, output int order [4], output int count);
    count = 0;
    for (int stream = 0; stream < 16; stream++) begin
      if (stream_lane[stream] == lane && stream_enable_mask[stream]) begin
        order[count] = stream;
        count++;
      end
    end
    if (earlier_tag < 0)
      return;
    for (int i = 0; i < count; i++)
      for (int j = i + 1; j < count; j++)
        if (result_slot[order[j]][earlier_tag] < result_slot[order[i]][earlier_tag]) begin
          int swap;
          swap = order[i];
          order[i] = order[j];
          order[j] = swap;
        end
  endtask

  // Planned faults per stream and symbol
  int          fault_part [16][MAX_SYMBOLS];
  frame_kind_t fault_kind [16][MAX_SYMBOLS];
  bit          fault_lane_reset [16][MAX_SYMBOLS];
  bit          traffic_stop = 1'b0;
  int          lanes_active = 0;

  task automatic clear_faults();
    for (int stream = 0; stream < 16; stream++)
      for (int symbol = 0; symbol < MAX_SYMBOLS; symbol++) begin
        fault_part[stream][symbol] = -1;
        fault_kind[stream][symbol] = FRAME_GOOD;
        fault_lane_reset[stream][symbol] = 1'b0;
      end
  endtask

  initial clear_faults();

  // With lane_reset_before_core_edge the reset falls 10 ps ahead of a rising core edge
  bit lane_reset_before_core_edge = 1'b0;

  // The lane is reset after the frame's header has passed, while the frame goes on
  task automatic send_with_lane_reset(int lane, int frame, int linear);
    fork
      send_frame(lane, frame, linear);
      begin
        repeat (12)
          lane_negedge(lane);
        #0.3;
        if (lane_reset_before_core_edge) begin
          @(negedge core_clk);
          #(core_period_ns / 2.0 - 0.01);
        end
        lane_rst_n[lane] = 1'b0;
        $display("[%0t] bench: lane %0d reset asserted inside a frame", $time, lane);
      end
    join
    lane_idle(lane, 6);
    expect_register(ADDR_LANE_DROPS + 16'(lane), 64'd0, $sformatf("LANE_DROPS[%0d] during the lane reset", lane));
  endtask

  task automatic send_planned(int stream, int symbol);
    int variant;
    int linear;
    variant = symbol_variant(symbol);
    linear = symbol_linear(symbol);
    for (int part = 0; part < stream_frame_count[stream][variant]; part++) begin
      int frame;
      frame = stream_frames[stream][variant][part];
      if (fault_lane_reset[stream][symbol] && part == 0) begin
        send_with_lane_reset(stream_lane[stream], frame, linear);
        // The frame that starts in the first cycle after release is lost, so it is sent again whole
        send_frame(stream_lane[stream], frame, linear, FRAME_GOOD, 1'b1);
        send_frame(stream_lane[stream], frame, linear);
      end else if (part == fault_part[stream][symbol]) begin
        send_frame(stream_lane[stream], frame, linear, fault_kind[stream][symbol]);
      end else begin
        send_frame(stream_lane[stream], frame, linear);
      end
    end
  endtask

  // A stream sends symbol m+2 only after its result for m, which proves that the half is free
  task automatic lane_sustained(int lane, int first_symbol, int symbols);
    lanes_active++;
    for (int symbol = first_symbol; symbol < first_symbol + symbols && !traffic_stop; symbol++) begin
      int order [4];
      int count;
      int earlier_tag;
      earlier_tag = (symbol - first_symbol >= 2) ? symbol_tag_of(symbol - 2) : -1;
      lane_order(lane, earlier_tag, order, count);
      for (int i = 0; i < count && !traffic_stop; i++) begin
        if (earlier_tag >= 0)
          wait (result_count[order[i]][earlier_tag] > 0 || traffic_stop
                || expected_error[order[i]][earlier_tag] == ERROR_NO_RECORD);
        if (!traffic_stop)
          send_planned(order[i], symbol);
      end
    end
    lanes_active--;
  endtask

  task automatic start_sustained(int first_symbol, int symbols);
    traffic_stop = 1'b0;
    for (int symbol = first_symbol; symbol < first_symbol + symbols; symbol++)
      announce_symbol(symbol);
    fork
      lane_sustained(0, first_symbol, symbols);
      lane_sustained(1, first_symbol, symbols);
      lane_sustained(2, first_symbol, symbols);
      lane_sustained(3, first_symbol, symbols);
    join_none
    #1;
  endtask

  task automatic run_sustained(int first_symbol, int symbols);
    start_sustained(first_symbol, symbols);
    wait (lanes_active == 0);
  endtask

  // Every enabled stream's frames of one symbol on all four lanes, streams in index order
  task automatic lane_symbol(int lane, int symbol, int skip_mask);
    for (int stream = 0; stream < 16; stream++)
      if (stream_lane[stream] == lane && stream_enable_mask[stream] && !skip_mask[stream])
        send_planned(stream, symbol);
  endtask

  task automatic send_symbol_all(int symbol, int skip_mask = 0);
    announce_symbol(symbol);
    fork
      lane_symbol(0, symbol, skip_mask);
      lane_symbol(1, symbol, skip_mask);
      lane_symbol(2, symbol, skip_mask);
      lane_symbol(3, symbol, skip_mask);
    join
  endtask

  // Wait until every enabled stream reported the symbol, or give up after a bound
  task automatic wait_symbol_results(int symbol, int bound_cycles);
    int tag;
    int waited;
    tag = symbol_tag_of(symbol);
    waited = 0;
    while (waited < bound_cycles) begin
      bit complete;
      complete = 1'b1;
      for (int stream = 0; stream < 16; stream++)
        if (stream_enable_mask[stream] && result_count[stream][tag] == 0)
          complete = 1'b0;
      if (complete)
        break;
      core_cycles(16);
      waited += 16;
    end
  endtask

  task automatic check_symbol_results(int symbol, string context_name);
    int tag;
    int missing;
    tag = symbol_tag_of(symbol);
    missing = 0;
    for (int stream = 0; stream < 16; stream++)
      if (stream_enable_mask[stream] && result_count[stream][tag] != 1)
        missing++;
    check(missing == 0, $sformatf("%s: symbol %0d (tag %0d) has one record per enabled stream (%0d missing)",
                                  context_name, symbol, tag, missing));
  endtask

  // Counter groups read in one packet each
  task automatic expect_counters(logic [15:0] address, int count, int expected [16], string name);
    logic [63:0] values [$];
    reg_read_block(address, count, values);
    for (int i = 0; i < count; i++) begin
      logic [63:0] value;
      value = (i < values.size()) ? values[i] : 64'hDEAD;
      if (expected[i] >= 0)
        check(value == 64'(expected[i]), $sformatf("%s[%0d] reads %0d (expected %0d)", name, i, value,
                                                   expected[i]));
    end
  endtask

  task automatic expect_counters_zero(logic [15:0] address, int count, string name);
    int expected [16];
    for (int i = 0; i < 16; i++)
      expected[i] = 0;
    expect_counters(address, count, expected, name);
  endtask

  task automatic expect_all_counters_zero(string except = "");
    if (except != "drops")
      expect_counters_zero(ADDR_LANE_DROPS, 4, "LANE_DROPS");
    expect_counters_zero(ADDR_LANE_FCS_ERRORS, 4, "LANE_FCS_ERRORS");
    expect_counters_zero(ADDR_LANE_FORMAT_ERRORS, 4, "LANE_FORMAT_ERRORS");
    expect_counters_zero(ADDR_LANE_UNMATCHED, 4, "LANE_UNMATCHED");
    expect_counters_zero(ADDR_STREAM_OVERRUNS, num_streams, "STREAM_OVERRUNS");
    expect_counters_zero(ADDR_STREAM_LATE, num_streams, "STREAM_LATE");
    expect_counters_zero(ADDR_STREAM_MISSED, num_streams, "STREAM_MISSED");
    expect_register(ADDR_RESULTS_DROPPED, 64'd0, "RESULTS_DROPPED");
  endtask
