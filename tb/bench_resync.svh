// Late sections judged in the last cycles before a time-out

  // Stream s on lane s % 4 as map entry s / 4, every stream at start 0, stride 1 and width 13
  localparam int          RESYNC_REFERENCE = 5;
  localparam logic [63:0] RESYNC_STREAM_CONFIG = 64'h000D_0000;
  localparam int          RESYNC_WIDTH = 13;
  localparam int          RESYNC_PRBS = 2;
  localparam int          RESYNC_PARTS = 11;

  function automatic logic [15:0] resync_eaxc(int stream);
    return 16'h0400 | 16'(stream);
  endfunction

  task automatic resync_configure(int timeout);
    logic [63:0] values [$];
    reference_stream = RESYNC_REFERENCE;
    for (int stream = 0; stream < num_streams; stream++)
      values.push_back(RESYNC_STREAM_CONFIG);
    write_block(ADDR_STREAM_CONFIG, values);
    values.delete();
    for (int entry = 0; entry < 16; entry++) begin
      int stream;
      stream = 4 * (entry % 4) + entry / 4;
      values.push_back(stream < num_streams ? 64'h8000_0000 | 64'(stream << 16) | 64'(resync_eaxc(stream)) : 64'd0);
    end
    write_block(ADDR_EAXC_MAP, values);
    stream_enable_mask = all_streams;
    reg_write(ADDR_STREAM_ENABLE, 64'(all_streams));
    timeout_units = timeout;
    reg_write(ADDR_CONTROL, control_word(1'b1, timeout));
  endtask

  // Analysis off, so that E is undefined again, and the stream counters cleared
  task automatic resync_disable();
    logic [63:0] zeros [$];
    reg_write(ADDR_CONTROL, control_word(1'b0, timeout_units));
    repeat (num_streams)
      zeros.push_back(64'd0);
    write_block(ADDR_STREAM_OVERRUNS, zeros);
    write_block(ADDR_STREAM_LATE, zeros);
    write_block(ADDR_STREAM_MISSED, zeros);
  endtask

  // One section of two PRBs from startPrbu 2 x part. Every subcarrier carries the same value,
  // because only the arrival of the sections is judged here.
  function automatic octets_t resync_frame(int stream, int linear, int part);
    octets_t     bytes;
    logic [23:0] symbol;
    logic [23:0] section;
    logic [15:0] eaxc;
    int          payload;

    symbol = symbol_header(linear);
    section = 24'((1 << 12) | (RESYNC_PRBS * part));
    eaxc = resync_eaxc(stream);
    payload = 14 + RESYNC_PRBS * (1 + 3 * RESYNC_WIDTH);
    bytes = '{8'h02, 8'h00, 8'h00, 8'h00, 8'h00, 8'h01, 8'h02, 8'h00, 8'h00, 8'h00, 8'h00, 8'h02,
              8'hae, 8'hfe, 8'h10, 8'h00, 8'(payload >> 8), 8'(payload), eaxc[15:8], eaxc[7:0], 8'h00, 8'(part),
              8'h90, symbol[23:16], symbol[15:8], symbol[7:0],
              section[23:16], section[15:8], section[7:0], 8'(RESYNC_PRBS), 8'((RESYNC_WIDTH << 4) | 1), 8'h00};
    for (int prb = 0; prb < RESYNC_PRBS; prb++) begin
      logic [24 * RESYNC_WIDTH - 1:0] mantissas;
      for (int i = 0; i < 12; i++)
        mantissas[24 * RESYNC_WIDTH - 1 - 2 * RESYNC_WIDTH * i -: 2 * RESYNC_WIDTH] = {13'sd1000, -13'sd500};
      bytes.push_back(8'h04);
      for (int i = 0; i < 3 * RESYNC_WIDTH; i++)
        bytes.push_back(mantissas[24 * RESYNC_WIDTH - 1 - 8 * i -: 8]);
    end
    return with_fcs(bytes);
  endfunction

  // The first word goes at the first lane edge at or after due, and taken is that edge. Two idle
  // lane cycles follow the frame.
  task automatic send_octets_at(input int lane, input octets_t bytes, input realtime due, output realtime taken);
    int word_count;
    word_count = (bytes.size() + 7) / 8;
    lane_negedge(lane);
    while ($realtime + lane_period_ns[lane] / 2.0 < due)
      lane_negedge(lane);
    taken = $realtime + lane_period_ns[lane] / 2.0;
    for (int word = 0; word < word_count; word++) begin
      logic [63:0] data;
      bit          last;
      if (word > 0)
        lane_negedge(lane);
      for (int i = 0; i < 8; i++)
        data[63 - 8 * i -: 8] = (8 * word + i < bytes.size()) ? bytes[8 * word + i] : 8'h00;
      last = word == word_count - 1;
      lane_data[lane] = data;
      lane_valid[lane] = 1'b1;
      lane_sop[lane] = (word == 0);
      lane_eop[lane] = last;
      lane_empty[lane] = last ? 3'((8 - bytes.size() % 8) % 8) : 3'd0;
    end
    lane_negedge(lane);
    lane_valid[lane] = 1'b0;
    lane_sop[lane] = 1'b0;
    lane_eop[lane] = 1'b0;
    lane_empty[lane] = 3'd0;
    lane_negedge(lane);
  endtask

  task automatic wait_until(realtime due);
    if (due > $realtime)
      #(due - $realtime);
  endtask

  // Records counted by stream and tag
  bit resync_drain = 1'b0;
  int resync_records [16][256];
  int resync_errored = 0;

  task automatic resync_take_records();
    while (resync_drain) begin
      @(negedge core_clk);
      while (kept_records.size() >= 4) begin
        logic [63:0] header;
        header = kept_records.pop_front();
        repeat (3)
          void'(kept_records.pop_front());
        resync_records[header[51:48]][header[47:40]]++;
        resync_errored += header[32];
      end
    end
  endtask

  task automatic resync_records_clear();
    for (int stream = 0; stream < 16; stream++)
      for (int tag = 0; tag < 256; tag++)
        resync_records[stream][tag] = 0;
    resync_errored = 0;
  endtask

  function automatic int resync_whole(int tag);
    int streams;
    streams = 0;
    for (int stream = 0; stream < num_streams; stream++)
      streams += (resync_records[stream][tag] == 1);
    return streams;
  endfunction

  function automatic int resync_any(int tag);
    int records;
    records = 0;
    for (int stream = 0; stream < num_streams; stream++)
      records += resync_records[stream][tag];
    return records;
  endfunction

  // One READ of a stream counter group, every stream against one count
  task automatic resync_expect_streams(logic [15:0] address, int expected, string name);
    logic [63:0] values [$];
    string       differing;
    reg_read_block(address, num_streams, values);
    differing = "";
    foreach (values[i])
      if (values[i] != 64'(expected))
        differing = {differing, $sformatf(" [%0d] %0d", i, values[i])};
    check(values.size() == num_streams && differing == "",
          $sformatf("%s reads %0d on all %0d streams%s", name, expected, num_streams,
                    differing == "" ? "" : {", differing:", differing}));
  endtask

  // Sweep of frame C across the expiry
  localparam int SWEEP_STREAM = 3;
  localparam int SWEEP_TIMEOUT = 64;
  localparam int SWEEP_FIRST = -50;
  localparam int SWEEP_LAST = 20;
  localparam int SWEEP_LINEAR = 1000;

  // outcome is 1 when C was judged late before the expiry, 2 when it was accepted after it, else 0
  task automatic sweep_point(input int offset, input int linear, output int outcome);
    int          lane;
    int          tag;
    int          wrong;
    realtime     taken;
    realtime     late_taken;
    logic [63:0] status;
    logic [63:0] late;
    logic [63:0] missed [$];

    lane = SWEEP_STREAM % 4;
    tag = int'(symbol_tag(linear));

    // A defines E, B is late and starts the timer, C comes near the expiry
    send_octets_at(lane, resync_frame(SWEEP_STREAM, linear, 0), 0.0, taken);
    send_octets_at(lane, resync_frame(SWEEP_STREAM, linear + 5, 0), 0.0, late_taken);
    send_octets_at(lane, resync_frame(SWEEP_STREAM, linear + 6, 0),
                   late_taken + (16 * SWEEP_TIMEOUT + offset) * core_period_ns, taken);
    lane_idle(lane, 60);

    reg_read(ADDR_STATUS, status);
    reg_read(ADDR_STREAM_LATE + 16'(SWEEP_STREAM), late);
    reg_read_block(ADDR_STREAM_MISSED, num_streams, missed);
    wrong = num_streams - missed.size();
    foreach (missed[i])
      wrong += (missed[i] != 64'd1);
    outcome = 0;
    if (late == 64'd2 && status[8:0] == {1'b1, 8'(tag + 7)})
      outcome = 1;
    else if (late == 64'd1 && status[8:0] == {1'b1, 8'(tag + 6)})
      outcome = 2;
    check(outcome != 0 && wrong == 0,
          $sformatf("sweep d = %0d, tags %0d %0d %0d: STREAM_LATE[%0d] %0d with E = %0d (2 with E = %0d, or 1 with E = %0d), STREAM_MISSED 1 on %0d of %0d streams",
                    offset, tag, (tag + 5) % 256, (tag + 6) % 256, SWEEP_STREAM, late, status[7:0], (tag + 7) % 256,
                    (tag + 6) % 256, num_streams - wrong, num_streams));

    resync_disable();
    reg_write(ADDR_CONTROL, control_word(1'b1, SWEEP_TIMEOUT));
  endtask

  task automatic late_before_timeout_sweep();
    int outcome;
    int judged_late;
    int accepted;

    resync_configure(SWEEP_TIMEOUT);
    judged_late = 0;
    accepted = 0;
    for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++) begin
      sweep_point(offset, SWEEP_LINEAR + 10 * (offset - SWEEP_FIRST), outcome);
      judged_late += (outcome == 1);
      accepted += (outcome == 2);
    end
    check(judged_late > 0 && accepted > 0,
          $sformatf("sweep d = %0d to %0d spans the expiry: C late at %0d points, accepted at %0d", SWEEP_FIRST,
                    SWEEP_LAST, judged_late, accepted));
  endtask

  // Traffic at the instrument's rate, a symbol every T and each stream's sections spread over b
  localparam real RESYNC_SYMBOL_NS = 8920.0;
  localparam real RESYNC_SPREAD_NS = 4345.0;
  localparam real RESYNC_LANE_STAGGER_NS = 12.0;
  localparam real RESYNC_STREAM_STAGGER_NS = 60.0;
  localparam real RESYNC_GRID_NS = 64.0;
  localparam int  RESYNC_BOUND_CYCLES = 16000;

  // The first section of the placed symbol (stream 0 on lane 0) is sent this many core cycles
  // after the expiry, counted from the lane edge of the section that started the timer. On an
  // RTL that lost late judgements made in the last cycles before the time-out decision, offsets
  // 1 to 5 were judged late and still left out of L, so we take the middle one. That window
  // moves with the phase of the lane clock against the core clock, so each case starts on the
  // 64 ns grid on which both clocks repeat.
  localparam int RESYNC_EXPIRY_OFFSET = 3;

  // One warm-up symbol and one silent period stand for the longer runs of the instrument,
  // because nothing is timed while every lane is silent
  localparam int RESYNC_WARM_SYMBOLS = 1;
  localparam int RESYNC_SILENT_SYMBOLS = 1;
  localparam int RESYNC_AFTER_SYMBOLS = 2;

  int      resync_start_linear = -1;
  int      resync_placed_linear = -1;
  realtime resync_start_taken = 0.0;

  task automatic resync_lane(int lane, int linears [$], realtime origins [$]);
    lanes_active++;
    foreach (linears[n])
      for (int part = 0; part < RESYNC_PARTS; part++)
        for (int stream = lane; stream < num_streams; stream += 4) begin
          realtime due;
          realtime taken;
          bit      first;
          first = stream == 0 && part == 0;
          due = origins[n] + lane * RESYNC_LANE_STAGGER_NS + (stream / 4) * RESYNC_STREAM_STAGGER_NS
                + part * RESYNC_SPREAD_NS / (RESYNC_PARTS - 1);
          if (first && linears[n] == resync_placed_linear)
            due = resync_start_taken + (16 * timeout_units + RESYNC_EXPIRY_OFFSET) * core_period_ns;
          send_octets_at(lane, resync_frame(stream, linears[n], part), due, taken);
          if (first && linears[n] == resync_start_linear)
            resync_start_taken = taken;
        end
    lanes_active--;
  endtask

  // One resynchronisation at the reset TIMEOUT of 2T. Every section of the two late symbols is
  // late and the first of them starts the timer, so the expiry falls on the first section of the
  // placed symbol. E then becomes placed + 1 if that section counted as late, and placed
  // otherwise, and every symbol from E on must arrive whole.
  task automatic resync_case(string name, int last_warm, int first_late);
    int          linears [$];
    realtime     origins [$];
    int          first_warm;
    int          placed;
    int          last;
    int          expiry_e;
    int          first_whole;
    bit          skipped;
    realtime     origin;
    realtime     resumed;
    logic [63:0] status;

    first_warm = last_warm - RESYNC_WARM_SYMBOLS + 1;
    placed = first_late + 2;
    last = placed + RESYNC_AFTER_SYMBOLS;
    resync_records_clear();
    resync_configure(TIMEOUT_RESET);

    // Schedule on the 64 ns grid
    origin = RESYNC_GRID_NS * $ceil(($realtime + 100.0) / RESYNC_GRID_NS);
    resumed = origin + (RESYNC_WARM_SYMBOLS + RESYNC_SILENT_SYMBOLS) * RESYNC_SYMBOL_NS;
    for (int tag = first_warm; tag <= last_warm; tag++) begin
      linears.push_back(tag);
      origins.push_back(origin + (tag - first_warm) * RESYNC_SYMBOL_NS);
    end
    for (int tag = first_late; tag <= last; tag++) begin
      linears.push_back(tag);
      origins.push_back(resumed + (tag - first_late) * RESYNC_SYMBOL_NS);
    end
    resync_start_linear = first_late;
    resync_placed_linear = placed;
    fork
      resync_lane(0, linears, origins);
      resync_lane(1, linears, origins);
      resync_lane(2, linears, origins);
      resync_lane(3, linears, origins);
    join_none

    // Warm-up symbols whole, E defined
    wait_until(origin + RESYNC_WARM_SYMBOLS * RESYNC_SYMBOL_NS - 300.0);
    reg_read(ADDR_STATUS, status);
    check(status[9:0] == {2'b01, 8'(last_warm + 1)},
          $sformatf("%s: STATUS %h after symbols %0d to %0d, idle with E = %0d", name, status, first_warm, last_warm,
                    last_warm + 1));
    for (int tag = first_warm; tag <= last_warm; tag++)
      check(resync_whole(tag) == num_streams,
            $sformatf("%s: symbol %0d has a record from %0d of %0d streams", name, tag, resync_whole(tag),
                      num_streams));

    // E after the expiry, read while the placed symbol arrives
    wait_until(resumed + 2 * RESYNC_SYMBOL_NS + 1500.0);
    reg_read(ADDR_STATUS, status);
    expiry_e = int'(status[7:0]);
    skipped = expiry_e == placed + 1;
    first_whole = skipped ? placed + 1 : placed;
    check(status[8] && (skipped || expiry_e == placed),
          $sformatf("%s: STATUS %h after the time-out, E = %0d or %0d", name, status, placed, placed + 1));

    wait (lanes_active == 0);
    for (int waited = 0; waited < RESYNC_BOUND_CYCLES && resync_whole(last) < num_streams; waited += 16)
      core_cycles(16);
    core_cycles(100);

    // No record before E, then every symbol whole
    for (int tag = first_late; tag < first_whole; tag++)
      check(resync_any(tag) == 0,
            $sformatf("%s: E = %0d after the time-out, no record of symbol %0d (%0d seen)", name, expiry_e, tag,
                      resync_any(tag)));
    for (int tag = first_whole; tag <= last; tag++)
      check(resync_whole(tag) == num_streams,
            $sformatf("%s: E = %0d after the time-out, symbol %0d has a record from %0d of %0d streams", name,
                      expiry_e, tag, resync_whole(tag), num_streams));
    check(resync_errored == 0, $sformatf("%s: no errored record (%0d)", name, resync_errored));

    // Each section before E counted late once, and one symbol missed on every stream
    resync_expect_streams(ADDR_STREAM_LATE, RESYNC_PARTS * (first_whole - first_late),
                          $sformatf("%s, E = %0d after the time-out: STREAM_LATE", name, expiry_e));
    resync_expect_streams(ADDR_STREAM_MISSED, 1, $sformatf("%s, E = %0d after the time-out: STREAM_MISSED", name,
                                                            expiry_e));
    resync_expect_streams(ADDR_STREAM_OVERRUNS, 0, $sformatf("%s: STREAM_OVERRUNS", name));
    reg_read(ADDR_STATUS, status);
    check(status[9:0] == {2'b01, 8'(last + 1)},
          $sformatf("%s: STATUS %h at the end, idle with E = %0d", name, status, last + 1));
  endtask

  task automatic test_late_before_timeout();
    watchdog_us = 350.0;
    power_on_reset();
    x_watch = 1'b1;
    records_kept = 1'b1;
    resync_drain = 1'b1;
    fork
      resync_take_records();
    join_none

    late_before_timeout_sweep();
    resync_disable();

    // Source restarts its count 20 lower after a silence
    resync_case("restart", 209, 187);
    resync_disable();

    // Traffic resumes 14 symbols on after a pause
    resync_case("pause", 77, 92);

    resync_drain = 1'b0;
    core_cycles(2);
    records_kept = 1'b0;
    report_trace();
  endtask
