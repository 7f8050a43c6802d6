// Check bookkeeping, case data and frame arithmetic

  int    check_count = 0;
  int    failure_count = 0;
  string first_failure = "";
  string current_test = "";

  task automatic check(bit condition, string message);
    check_count++;
    if (condition) begin
      $display("[%0t] ok    %s", $time, message);
    end else begin
      note_failure(message);
    end
  endtask

  task automatic note_failure(string message);
    failure_count++;
    if (first_failure == "")
      first_failure = $sformatf("%s at %0.3f us: %s", current_test, $realtime / 1000.0, message);
    $display("[%0t] ERROR %s", $time, message);
  endtask

  // Quiet variant for checks made many times a run, reported only on failure
  task automatic check_quiet(bit condition, string message);
    check_count++;
    if (!condition)
      note_failure(message);
  endtask

  task automatic finish_run();
    #20;
    if (failure_count == 0 && check_count > 0) begin
      $display("bench: %0d checks passed", check_count);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d of %0d checks failed in test %s, first %s", failure_count, check_count, test_name,
               first_failure);
      $error("bench failed");
    end
    $finish;
  endtask

  // Case data from model/make_cases.py, and the half-bin frames of tb/make_review_frames.py above it
  localparam int FRAME_WORDS = 32768;
  localparam int FRAME_SLOTS = 256;
  localparam int REVIEW_WORD_BASE = 24576;
  localparam int REVIEW_SLOT_BASE = 192;
  localparam int VARIANTS = 3;

  logic [63:0]  case_words [FRAME_WORDS];
  logic [127:0] case_index [FRAME_SLOTS];
  logic [63:0]  case_expected [2 * 4 * 16 * VARIANTS];
  logic [63:0]  case_config [33];
  logic [67:0]  case_commands [2048];
  logic [63:0]  review_config [7];
  int           frame_total;
  int           review_frame_total;
  int           reference_stream;

  // Frames of one stream and variant, in sending order
  int           stream_frames [16][VARIANTS][8];
  int           stream_frame_count [16][VARIANTS];
  int           stream_lane [16];

  function automatic int index_field(int frame, int low, int width);
    return int'((case_index[frame] >> low) & ((128'd1 << width) - 1));
  endfunction

  task automatic load_cases();
    for (int i = 0; i < FRAME_SLOTS; i++)
      case_index[i] = '1;
    for (int i = 0; i < 2048; i++)
      case_commands[i] = '1;
    $readmemh("tests/cases/frames.hex", case_words);
    $readmemh("tests/cases/frame_index.hex", case_index);
    $readmemh("tests/cases/expected.hex", case_expected);
    $readmemh("tests/cases/config.hex", case_config);
    $readmemh("tests/cases/commands.hex", case_commands);
    $readmemh("tests/cases/review_frames.hex", case_words, REVIEW_WORD_BASE);
    $readmemh("tests/cases/review_index.hex", case_index, REVIEW_SLOT_BASE);
    $readmemh("tests/cases/review_config.hex", review_config);

    frame_total = 0;
    for (int stream = 0; stream < 16; stream++)
      for (int variant = 0; variant < VARIANTS; variant++)
        stream_frame_count[stream][variant] = 0;
    for (int frame = 0; frame < FRAME_SLOTS; frame++) begin
      int stream;
      int variant;
      if (case_index[frame] === '1)
        break;
      stream = index_field(frame, 32, 4);
      variant = index_field(frame, 36, 4);
      stream_frames[stream][variant][stream_frame_count[stream][variant]] = frame;
      stream_frame_count[stream][variant]++;
      stream_lane[stream] = index_field(frame, 56, 8);
      frame_total++;
    end
    reference_stream = int'(case_config[32][3:0]);
    review_frame_total = 0;
    while (REVIEW_SLOT_BASE + review_frame_total < FRAME_SLOTS && case_index[REVIEW_SLOT_BASE + review_frame_total] !== '1)
      review_frame_total++;
    check(frame_total > 16 && case_expected[0][63:56] == 8'h20,
          $sformatf("case data from tests/cases: %0d frames, reference stream %0d", frame_total, reference_stream));
    check(frame_total < REVIEW_SLOT_BASE && index_field(frame_total - 1, 0, 16) + 512 < REVIEW_WORD_BASE
          && review_frame_total == 2 * int'(review_config[6]),
          $sformatf("half-bin frames from tests/cases: %0d frames above the model's own", review_frame_total));
  endtask

  // CRC-32 of IEEE 802.3, reflected, sent least significant byte first
  function automatic logic [31:0] crc32_byte(logic [31:0] crc, logic [7:0] data);
    crc = crc ^ {24'd0, data};
    for (int bit_index = 0; bit_index < 8; bit_index++)
      crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
    return crc;
  endfunction

  // Symbol numbering at 120 kHz, 1120 symbols a frame
  localparam int SYMBOLS_PER_FRAME = 1120;

  function automatic logic [7:0] symbol_tag(int linear);
    return 8'(linear % 256);
  endfunction

  function automatic logic [23:0] symbol_header(int linear);
    int frame_id;
    int rest;
    int subframe;
    int slot;
    int symbol;
    linear = linear % (256 * SYMBOLS_PER_FRAME);
    frame_id = linear / SYMBOLS_PER_FRAME;
    rest = linear % SYMBOLS_PER_FRAME;
    subframe = rest / 112;
    slot = (rest % 112) / 14;
    symbol = rest % 14;
    return {8'(frame_id), 4'(subframe), 6'(slot), 6'(symbol)};
  endfunction

  function automatic logic [15:0] wrap16(int value);
    return 16'(value);
  endfunction

  function automatic int signed16(logic [15:0] value);
    return int'($signed(value));
  endfunction
