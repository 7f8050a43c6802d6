// Barbtail-DPA: fronthaul delay and phase alignment analyzer with a trace bus passing through.
// Four lane receive paths feed per-lane parsers, the stream buffers and the analysis pipeline
// in the core domain; the trace pipeline runs on its own clock and shares nothing with the rest.
module barbtail_dpa #(
    parameter int NUM_STREAMS = 12
) (
    input  logic         lane0_clk,
    input  logic         lane0_rst_n,
    input  logic [63:0]  lane0_rx_data,
    input  logic         lane0_rx_valid,
    input  logic         lane0_rx_sop,
    input  logic         lane0_rx_eop,
    input  logic [2:0]   lane0_rx_empty,

    input  logic         lane1_clk,
    input  logic         lane1_rst_n,
    input  logic [63:0]  lane1_rx_data,
    input  logic         lane1_rx_valid,
    input  logic         lane1_rx_sop,
    input  logic         lane1_rx_eop,
    input  logic [2:0]   lane1_rx_empty,

    input  logic         lane2_clk,
    input  logic         lane2_rst_n,
    input  logic [63:0]  lane2_rx_data,
    input  logic         lane2_rx_valid,
    input  logic         lane2_rx_sop,
    input  logic         lane2_rx_eop,
    input  logic [2:0]   lane2_rx_empty,

    input  logic         lane3_clk,
    input  logic         lane3_rst_n,
    input  logic [63:0]  lane3_rx_data,
    input  logic         lane3_rx_valid,
    input  logic         lane3_rx_sop,
    input  logic         lane3_rx_eop,
    input  logic [2:0]   lane3_rx_empty,

    input  logic         core_clk,
    input  logic         core_rst_n,

    input  logic [63:0]  cmd_data,
    input  logic         cmd_valid,
    input  logic         cmd_last,
    output logic         cmd_ready,

    output logic [63:0]  res_data,
    output logic         res_valid,
    output logic         res_last,
    input  logic         res_ready,

    input  logic         trace_clk,
    input  logic         trace_rst_n,
    input  logic [511:0] trace_in_data,
    input  logic         trace_in_valid,
    output logic [511:0] trace_out_data,
    output logic         trace_out_valid,

    input  logic         test_mode,
    input  logic         scan_en,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out
);

    // Scan chains are stitched by the flow
    assign scan_out = '0;

    // Core reset
    logic core_sync_rst_n;

    reset_sync u_core_reset (
        .clk   (core_clk),
        .arst_n(core_rst_n),
        .rst_n (core_sync_rst_n)
    );

    // Lane ports as arrays
    logic [3:0]       lane_clk_port;
    logic [3:0]       lane_rst_port_n;
    logic [3:0][63:0] lane_data_port;
    logic [3:0]       lane_valid_port;
    logic [3:0]       lane_sop_port;
    logic [3:0]       lane_eop_port;
    logic [3:0][2:0]  lane_empty_port;

    assign lane_clk_port   = {lane3_clk, lane2_clk, lane1_clk, lane0_clk};
    assign lane_rst_port_n = {lane3_rst_n, lane2_rst_n, lane1_rst_n, lane0_rst_n};
    assign lane_data_port  = {lane3_rx_data, lane2_rx_data, lane1_rx_data, lane0_rx_data};
    assign lane_valid_port = {lane3_rx_valid, lane2_rx_valid, lane1_rx_valid, lane0_rx_valid};
    assign lane_sop_port   = {lane3_rx_sop, lane2_rx_sop, lane1_rx_sop, lane0_rx_sop};
    assign lane_eop_port   = {lane3_rx_eop, lane2_rx_eop, lane1_rx_eop, lane0_rx_eop};
    assign lane_empty_port = {lane3_rx_empty, lane2_rx_empty, lane1_rx_empty, lane0_rx_empty};

    // Configuration and status
    logic                        cfg_enable;
    logic [3:0]                  cfg_reference;
    logic [2:0]                  cfg_alpha_phase;
    logic [2:0]                  cfg_alpha_delay;
    logic [15:0]                 cfg_timeout;
    logic [NUM_STREAMS-1:0]      cfg_stream_enable;
    logic [NUM_STREAMS*12-1:0]   cfg_start;
    logic [NUM_STREAMS*2-1:0]    cfg_stride;
    logic [NUM_STREAMS*5-1:0]    cfg_width;
    logic [16*16-1:0]            cfg_eaxc_id;
    logic [16*4-1:0]             cfg_eaxc_stream;
    logic [15:0]                 cfg_eaxc_valid;

    logic [7:0]                  stat_expected_tag;
    logic                        stat_expected_valid;
    logic                        stat_busy;
    logic [3:0]                  ev_fcs_error;
    logic [3:0]                  ev_format_error;
    logic [3:0]                  ev_unmatched;
    logic [NUM_STREAMS-1:0]      ev_overrun;
    logic [NUM_STREAMS-1:0]      ev_late;
    logic [NUM_STREAMS-1:0]      ev_missed;
    logic                        ev_result_dropped;
    logic [4*16-1:0]             lane_drop_count;

    // Parser outputs, one set per lane
    logic [3:0][1:0]             sc_valid;
    logic [3:0][3:0]             sc_stream;
    logic [3:0][7:0]             sc_tag;
    logic [3:0][7:0]             sc_pos0;
    logic [3:0][7:0]             sc_pos1;
    logic [3:0][31:0]            sc_data0;
    logic [3:0][31:0]            sc_data1;
    logic [3:0]                  frame_end;
    logic [3:0]                  frame_ok;
    logic [3:0][3:0]             frame_stream;
    logic [3:0][7:0]             frame_tag;

    // Lane receive paths and parsers
    for (genvar lane = 0; lane < 4; lane++) begin : u_lane
        logic        lane_clock;
        logic        word_valid;
        logic [63:0] word_data;
        logic        word_sop;
        logic        word_eop;
        logic [2:0]  word_empty;
        logic        lane_up;

        clock_mux u_clock_mux (
            .clk_func(lane_clk_port[lane]),
            .clk_test(core_clk),
            .select  (test_mode),
            .clk_out (lane_clock)
        );

        lane_path u_path (
            .lane_clk   (lane_clock),
            .lane_rst_n (lane_rst_port_n[lane]),
            .core_clk   (core_clk),
            .core_rst_n (core_rst_n),
            .rx_data    (lane_data_port[lane]),
            .rx_valid   (lane_valid_port[lane]),
            .rx_sop     (lane_sop_port[lane]),
            .rx_eop     (lane_eop_port[lane]),
            .rx_empty   (lane_empty_port[lane]),
            .word_valid (word_valid),
            .word_data  (word_data),
            .word_sop   (word_sop),
            .word_eop   (word_eop),
            .word_empty (word_empty),
            .lane_up    (lane_up),
            .drop_count (lane_drop_count[16*lane +: 16])
        );

        ecpri_parser #(
            .NUM_STREAMS(NUM_STREAMS)
        ) u_parser (
            .clk            (core_clk),
            .rst_n          (core_sync_rst_n),
            .word_valid     (word_valid),
            .word_data      (word_data),
            .word_sop       (word_sop),
            .word_eop       (word_eop),
            .word_empty     (word_empty),
            .lane_up        (lane_up),
            .cfg_eaxc_id    (cfg_eaxc_id[64*lane +: 64]),
            .cfg_eaxc_stream(cfg_eaxc_stream[16*lane +: 16]),
            .cfg_eaxc_valid (cfg_eaxc_valid[4*lane +: 4]),
            .cfg_start      (cfg_start),
            .cfg_stride     (cfg_stride),
            .cfg_width      (cfg_width),
            .sc_valid       (sc_valid[lane]),
            .sc_stream      (sc_stream[lane]),
            .sc_tag         (sc_tag[lane]),
            .sc_pos0        (sc_pos0[lane]),
            .sc_pos1        (sc_pos1[lane]),
            .sc_data0       (sc_data0[lane]),
            .sc_data1       (sc_data1[lane]),
            .frame_end      (frame_end[lane]),
            .frame_ok       (frame_ok[lane]),
            .frame_stream   (frame_stream[lane]),
            .frame_tag      (frame_tag[lane]),
            .fcs_error      (ev_fcs_error[lane]),
            .format_error   (ev_format_error[lane]),
            .unmatched      (ev_unmatched[lane])
        );
    end

    // Stream buffers, scheduling, read collection and normalisation
    logic        norm_valid;
    logic        norm_first;
    logic [11:0] norm_x_i;
    logic [11:0] norm_x_q;
    logic [11:0] norm_r_i;
    logic [11:0] norm_r_q;
    logic        slot_start;
    logic [3:0]  slot_stream;
    logic [7:0]  slot_tag;
    logic        slot_error;

    analysis_front #(
        .NUM_STREAMS(NUM_STREAMS)
    ) u_front (
        .clk                (core_clk),
        .rst_n              (core_sync_rst_n),
        .scan_en            (scan_en),
        .sc_valid           (sc_valid),
        .sc_stream          (sc_stream),
        .sc_tag             (sc_tag),
        .sc_pos0            (sc_pos0),
        .sc_pos1            (sc_pos1),
        .sc_data0           (sc_data0),
        .sc_data1           (sc_data1),
        .frame_end          (frame_end),
        .frame_ok           (frame_ok),
        .frame_stream       (frame_stream),
        .frame_tag          (frame_tag),
        .cfg_enable         (cfg_enable),
        .cfg_reference      (cfg_reference),
        .cfg_timeout        (cfg_timeout),
        .cfg_stream_enable  (cfg_stream_enable),
        .stat_expected_tag  (stat_expected_tag),
        .stat_expected_valid(stat_expected_valid),
        .stat_busy          (stat_busy),
        .ev_overrun         (ev_overrun),
        .ev_late            (ev_late),
        .ev_missed          (ev_missed),
        .norm_valid         (norm_valid),
        .norm_first         (norm_first),
        .norm_x_i           (norm_x_i),
        .norm_x_q           (norm_x_q),
        .norm_r_i           (norm_r_i),
        .norm_r_q           (norm_r_q),
        .slot_start         (slot_start),
        .slot_stream        (slot_stream),
        .slot_tag           (slot_tag),
        .slot_error         (slot_error)
    );

    // Cross-spectrum and inverse transform
    logic        spectrum_valid;
    logic        spectrum_first;
    logic [14:0] spectrum_i;
    logic [14:0] spectrum_q;
    logic        bin_valid;
    logic        bin_first;
    logic [22:0] bin_i;
    logic [22:0] bin_q;

    cross_spectrum u_cross (
        .clk       (core_clk),
        .rst_n     (core_sync_rst_n),
        .norm_valid(norm_valid),
        .norm_first(norm_first),
        .norm_x_i  (norm_x_i),
        .norm_x_q  (norm_x_q),
        .norm_r_i  (norm_r_i),
        .norm_r_q  (norm_r_q),
        .in_valid  (spectrum_valid),
        .in_first  (spectrum_first),
        .in_i      (spectrum_i),
        .in_q      (spectrum_q)
    );

    ifft256 u_ifft (
        .clk      (core_clk),
        .rst_n    (core_sync_rst_n),
        .in_valid (spectrum_valid),
        .in_first (spectrum_first),
        .in_i     (spectrum_i),
        .in_q     (spectrum_q),
        .out_valid(bin_valid),
        .out_first(bin_first),
        .out_i    (bin_i),
        .out_q    (bin_q)
    );

    // Peak search and phase tracking
    logic        peak_valid;
    logic [7:0]  peak_bin;
    logic [8:0]  peak_frac;
    logic [15:0] peak_delay;
    logic [22:0] peak_i;
    logic [22:0] peak_q;
    logic [3:0]  peak_mag_exp;
    logic [7:0]  peak_mag_mant;

    peak_search u_peak (
        .clk          (core_clk),
        .rst_n        (core_sync_rst_n),
        .test_enable  (scan_en),
        .bin_valid    (bin_valid),
        .bin_first    (bin_first),
        .bin_i        (bin_i),
        .bin_q        (bin_q),
        .peak_valid   (peak_valid),
        .peak_bin     (peak_bin),
        .peak_frac    (peak_frac),
        .peak_delay   (peak_delay),
        .peak_i       (peak_i),
        .peak_q       (peak_q),
        .peak_mag_exp (peak_mag_exp),
        .peak_mag_mant(peak_mag_mant)
    );

    logic        result_valid;
    logic [3:0]  result_stream;
    logic [7:0]  result_tag;
    logic [7:0]  result_status;
    logic [7:0]  result_bin;
    logic [8:0]  result_frac;
    logic [22:0] result_peak_i;
    logic [22:0] result_peak_q;
    logic [15:0] result_delay;
    logic [15:0] result_phase;
    logic [3:0]  result_mag_exp;
    logic [7:0]  result_mag_mant;
    logic [15:0] result_fd;
    logic [31:0] result_unwrapped;
    logic [31:0] result_filtered;

    phase_tracker #(
        .NUM_STREAMS(NUM_STREAMS)
    ) u_tracker (
        .clk              (core_clk),
        .rst_n            (core_sync_rst_n),
        .test_enable      (scan_en),
        .peak_valid       (peak_valid),
        .peak_bin         (peak_bin),
        .peak_frac        (peak_frac),
        .peak_delay       (peak_delay),
        .peak_i           (peak_i),
        .peak_q           (peak_q),
        .peak_mag_exp     (peak_mag_exp),
        .peak_mag_mant    (peak_mag_mant),
        .slot_start       (slot_start),
        .slot_stream      (slot_stream),
        .slot_tag         (slot_tag),
        .slot_error       (slot_error),
        .cfg_alpha_phase  (cfg_alpha_phase),
        .cfg_alpha_delay  (cfg_alpha_delay),
        .cfg_stream_enable(cfg_stream_enable),
        .result_valid     (result_valid),
        .result_stream    (result_stream),
        .result_tag       (result_tag),
        .result_status    (result_status),
        .result_bin       (result_bin),
        .result_frac      (result_frac),
        .result_peak_i    (result_peak_i),
        .result_peak_q    (result_peak_q),
        .result_delay     (result_delay),
        .result_phase     (result_phase),
        .result_mag_exp   (result_mag_exp),
        .result_mag_mant  (result_mag_mant),
        .result_fd        (result_fd),
        .result_unwrapped (result_unwrapped),
        .result_filtered  (result_filtered)
    );

    // Command, registers and result stream
    logic        reg_write;
    logic        reg_read;
    logic [15:0] reg_addr;
    logic [31:0] reg_wdata;
    logic [63:0] reg_rdata;
    logic        reg_addr_error;
    logic        reg_rejected;
    logic        reply_valid;
    logic [63:0] reply_data;
    logic        reply_last;
    logic        reply_ready;

    cmd_decoder u_cmd (
        .clk           (core_clk),
        .rst_n         (core_sync_rst_n),
        .scan_en       (scan_en),
        .cmd_data      (cmd_data),
        .cmd_valid     (cmd_valid),
        .cmd_last      (cmd_last),
        .cmd_ready     (cmd_ready),
        .reg_write     (reg_write),
        .reg_read      (reg_read),
        .reg_addr      (reg_addr),
        .reg_wdata     (reg_wdata),
        .reg_rdata     (reg_rdata),
        .reg_addr_error(reg_addr_error),
        .reg_rejected  (reg_rejected),
        .reply_valid   (reply_valid),
        .reply_data    (reply_data),
        .reply_last    (reply_last),
        .reply_ready   (reply_ready)
    );

    config_regs #(
        .NUM_STREAMS(NUM_STREAMS)
    ) u_config (
        .clk                (core_clk),
        .rst_n              (core_sync_rst_n),
        .scan_en            (scan_en),
        .reg_write          (reg_write),
        .reg_read           (reg_read),
        .reg_addr           (reg_addr),
        .reg_wdata          (reg_wdata),
        .reg_rdata          (reg_rdata),
        .reg_addr_error     (reg_addr_error),
        .reg_rejected       (reg_rejected),
        .cfg_enable         (cfg_enable),
        .cfg_reference      (cfg_reference),
        .cfg_alpha_phase    (cfg_alpha_phase),
        .cfg_alpha_delay    (cfg_alpha_delay),
        .cfg_timeout        (cfg_timeout),
        .cfg_stream_enable  (cfg_stream_enable),
        .cfg_start          (cfg_start),
        .cfg_stride         (cfg_stride),
        .cfg_width          (cfg_width),
        .cfg_eaxc_id        (cfg_eaxc_id),
        .cfg_eaxc_stream    (cfg_eaxc_stream),
        .cfg_eaxc_valid     (cfg_eaxc_valid),
        .stat_expected_tag  (stat_expected_tag),
        .stat_expected_valid(stat_expected_valid),
        .stat_busy          (stat_busy),
        .ev_fcs_error       (ev_fcs_error),
        .ev_format_error    (ev_format_error),
        .ev_unmatched       (ev_unmatched),
        .ev_overrun         (ev_overrun),
        .ev_late            (ev_late),
        .ev_missed          (ev_missed),
        .ev_result_dropped  (ev_result_dropped),
        .lane_drop_count    (lane_drop_count)
    );

    result_tx u_result (
        .clk              (core_clk),
        .rst_n            (core_sync_rst_n),
        .scan_en          (scan_en),
        .res_data         (res_data),
        .res_valid        (res_valid),
        .res_last         (res_last),
        .res_ready        (res_ready),
        .result_valid     (result_valid),
        .result_stream    (result_stream),
        .result_tag       (result_tag),
        .result_status    (result_status),
        .result_bin       (result_bin),
        .result_frac      (result_frac),
        .result_peak_i    (result_peak_i),
        .result_peak_q    (result_peak_q),
        .result_delay     (result_delay),
        .result_phase     (result_phase),
        .result_mag_exp   (result_mag_exp),
        .result_mag_mant  (result_mag_mant),
        .result_fd        (result_fd),
        .result_unwrapped (result_unwrapped),
        .result_filtered  (result_filtered),
        .reply_valid      (reply_valid),
        .reply_data       (reply_data),
        .reply_last       (reply_last),
        .reply_ready      (reply_ready),
        .ev_result_dropped(ev_result_dropped)
    );

    // Trace pipeline
    logic trace_clock;
    logic trace_sync_rst_n;

    clock_mux u_trace_clock_mux (
        .clk_func(trace_clk),
        .clk_test(core_clk),
        .select  (test_mode),
        .clk_out (trace_clock)
    );

    reset_sync u_trace_reset (
        .clk   (trace_clock),
        .arst_n(trace_rst_n),
        .rst_n (trace_sync_rst_n)
    );

    trace_pipe u_trace (
        .clk            (trace_clock),
        .rst_n          (trace_sync_rst_n),
        .scan_en        (scan_en),
        .trace_in_data  (trace_in_data),
        .trace_in_valid (trace_in_valid),
        .trace_out_data (trace_out_data),
        .trace_out_valid(trace_out_valid)
    );

endmodule
