// Lane frame drivers

  typedef enum int {
    FRAME_GOOD,
    FRAME_BAD_FCS,
    FRAME_FORMAT,
    FRAME_UNMATCHED,
    FRAME_NOT_ECPRI,
    FRAME_NOT_IQ,
    FRAME_REVISION,
    FRAME_SYMBOL,
    FRAME_WIDTH,
    FRAME_NO_PRB,
    FRAME_TRAILING,
    FRAME_SHORT
  } frame_kind_t;

  localparam int FRAME_BYTES = 4096;

  realtime lane_last_eop [4] = '{0.0, 0.0, 0.0, 0.0};
  int      lane_gap_cycles [4] = '{3, 3, 3, 3};

  function automatic int frame_length(int frame);
    return index_field(frame, 16, 16);
  endfunction

  function automatic logic [7:0] frame_byte(int frame, int position);
    int address;
    address = index_field(frame, 0, 16) + position / 8;
    return case_words[address][63 - 8 * (position % 8) -: 8];
  endfunction

  // Frame body with the symbol fields set, its FCS appended, and the requested fault
  task automatic build_frame(input int frame, input int linear, input frame_kind_t kind,
                             output logic [7:0] bytes [FRAME_BYTES], output int length);
    int          body_length;
    int          header_offset;
    logic [23:0] header;
    logic [31:0] crc;

    body_length = frame_length(frame);
    header_offset = index_field(frame, 48, 8);
    for (int i = 0; i < body_length; i++)
      bytes[i] = frame_byte(frame, i);

    header = symbol_header(linear);
    bytes[header_offset] = header[23:16];
    bytes[header_offset + 1] = header[15:8];
    bytes[header_offset + 2] = header[7:0];

    // Header fields by their distance from frameId, the first section header three bytes after it
    case (kind)
      FRAME_UNMATCHED: begin
        bytes[header_offset - 5] = 8'h77;
        bytes[header_offset - 4] = 8'h77;
      end
      FRAME_NOT_ECPRI: begin
        bytes[header_offset - 11] = 8'h08;
        bytes[header_offset - 10] = 8'h00;
      end
      FRAME_NOT_IQ:   bytes[header_offset - 8] = 8'h02;
      FRAME_FORMAT:   bytes[header_offset - 1] = {bytes[header_offset - 1][7], 3'd2, bytes[header_offset - 1][3:0]};
      FRAME_REVISION: bytes[header_offset - 9] = bytes[header_offset - 9] | 8'h01;
      FRAME_SYMBOL:   bytes[header_offset + 2] = {bytes[header_offset + 2][7:6], 6'd14};
      FRAME_WIDTH:    bytes[header_offset + 7] = bytes[header_offset + 7] ^ 8'h10;
      FRAME_NO_PRB:   bytes[header_offset + 6] = 8'h00;
      FRAME_TRAILING: begin
        bytes[body_length] = 8'h00;
        body_length++;
      end
      FRAME_SHORT:    body_length -= 3;
      default: ;
    endcase

    crc = 32'hFFFFFFFF;
    for (int i = 0; i < body_length; i++)
      crc = crc32_byte(crc, bytes[i]);
    crc = ~crc;
    bytes[body_length] = crc[7:0];
    bytes[body_length + 1] = crc[15:8];
    bytes[body_length + 2] = crc[23:16];
    bytes[body_length + 3] = crc[31:24];
    length = body_length + 4;

    // One payload bit flipped after the FCS was formed
    if (kind == FRAME_BAD_FCS)
      bytes[body_length - 7] = bytes[body_length - 7] ^ 8'h10;
  endtask

  // With release_reset the lane reset ends just after the first word is driven, so that word meets
  // the first edge after the release.
  // A frame cut after cut_words words ends without eop, so the next frame's sop cuts it.
  task automatic send_frame(int lane, int frame, int linear, frame_kind_t kind = FRAME_GOOD,
                            bit release_reset = 1'b0, int cut_words = 0);
    logic [7:0] bytes [FRAME_BYTES];
    int         length;
    int         word_count;

    build_frame(frame, linear, kind, bytes, length);
    word_count = (length + 7) / 8;
    for (int word = 0; word < word_count && (cut_words == 0 || word < cut_words); word++) begin
      logic [63:0] data;
      for (int i = 0; i < 8; i++)
        data[63 - 8 * i -: 8] = (8 * word + i < length) ? bytes[8 * word + i] : 8'h00;

      // On core_clk a word every third cycle keeps the lane near its own rate
      if (test_mode && word > 0)
        repeat (2) begin
          lane_negedge(lane);
          lane_valid[lane] = 1'b0;
        end
      lane_negedge(lane);
      lane_data[lane] = data;
      lane_valid[lane] = 1'b1;
      lane_sop[lane] = (word == 0);
      lane_eop[lane] = (word == word_count - 1);
      lane_empty[lane] = (word == word_count - 1) ? 3'((8 - length % 8) % 8) : 3'd0;
      if (release_reset && word == 0) begin
        #0.2;
        lane_rst_n[lane] = 1'b1;
        $display("[%0t] bench: lane %0d reset released, the first word meets the first edge after it", $time, lane);
      end
    end
    if (cut_words > 0)
      return;
    lane_negedge(lane);
    lane_valid[lane] = 1'b0;
    lane_sop[lane] = 1'b0;
    lane_eop[lane] = 1'b0;
    lane_empty[lane] = 3'd0;
    lane_last_eop[lane] = $realtime;
    repeat (lane_gap_cycles[lane] - 1)
      lane_negedge(lane);
  endtask

  task automatic lane_idle(int lane, int cycles);
    repeat (cycles)
      lane_negedge(lane);
  endtask

  // Every frame of one stream's symbol
  task automatic send_stream_symbol(int stream, int variant, int linear);
    for (int part = 0; part < stream_frame_count[stream][variant]; part++)
      send_frame(stream_lane[stream], stream_frames[stream][variant][part], linear);
  endtask

  // The bench's own CRC against the model's, on the frames as generated
  task automatic check_frame_crc();
    int mismatches;
    mismatches = 0;
    for (int frame = 0; frame < frame_total; frame++) begin
      logic [7:0] bytes [FRAME_BYTES];
      int         length;
      logic [31:0] fcs;
      build_frame(frame, 0, FRAME_GOOD, bytes, length);
      fcs = {bytes[length - 1], bytes[length - 2], bytes[length - 3], bytes[length - 4]};
      if (fcs != 32'(case_index[frame] >> 96))
        mismatches++;
    end
    check(mismatches == 0, $sformatf("bench FCS matches the model on %0d frames (%0d differ)",
                                     frame_total, mismatches));
  endtask
