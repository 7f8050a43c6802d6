// Buffering group: router, stream buffers, scheduler, read collection, normaliser and reference store
module analysis_front #(
    parameter int NUM_STREAMS = 16
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   scan_en,

    input  logic [7:0]             sc_valid,
    input  logic [15:0]            sc_stream,
    input  logic [31:0]            sc_tag,
    input  logic [31:0]            sc_pos0,
    input  logic [31:0]            sc_pos1,
    input  logic [127:0]           sc_data0,
    input  logic [127:0]           sc_data1,
    input  logic [3:0]             frame_end,
    input  logic [3:0]             frame_ok,
    input  logic [15:0]            frame_stream,
    input  logic [31:0]            frame_tag,

    input  logic                   cfg_enable,
    input  logic [3:0]             cfg_reference,
    input  logic [NUM_STREAMS-1:0] cfg_stream_enable,
    input  logic [15:0]            cfg_timeout,

    output logic [7:0]             stat_expected_tag,
    output logic                   stat_expected_valid,
    output logic                   stat_busy,
    output logic [NUM_STREAMS-1:0] ev_overrun,
    output logic [NUM_STREAMS-1:0] ev_late,
    output logic [NUM_STREAMS-1:0] ev_missed,

    output logic                   norm_valid,
    output logic                   norm_first,
    output logic [11:0]            norm_x_i,
    output logic [11:0]            norm_x_q,
    output logic [11:0]            norm_r_i,
    output logic [11:0]            norm_r_q,

    output logic                   slot_start,
    output logic [3:0]             slot_stream,
    output logic [7:0]             slot_tag,
    output logic                   slot_error
);

    localparam int N = NUM_STREAMS;

    // Scheduler outputs
    logic [7:0]   expected_tag;
    logic [7:0]   expected_next;
    logic         expected_valid;
    logic [7:0]   run_tag;
    logic [N-1:0] keep;
    logic [N-1:0] release_read;
    logic [N-1:0] stream_active;
    logic         rd_x_valid;
    logic [3:0]   rd_x_stream;
    logic         rd_r_valid;
    logic [3:0]   rd_r_stream;
    logic [7:0]   rd_addr;
    logic         request_valid;
    logic         request_first;
    logic         store_read;
    logic [6:0]   store_addr;
    logic         store_write;
    logic [3:0]   x_max_exp;
    logic [3:0]   r_max_exp;
    logic         x_from_store;
    logic         r_from_store;

    // Router outputs
    logic [3:0]   wr_valid;
    logic [15:0]  wr_stream;
    logic [31:0]  wr_addr;
    logic [255:0] wr_data;
    logic         commit_valid;
    logic [3:0]   commit_stream;
    logic [7:0]   commit_tag;
    logic         commit_ok;
    logic [8:0]   commit_count;
    logic [3:0]   commit_max_exp;
    logic         late_seen;
    logic [7:0]   late_tag;
    logic         late_pending;
    logic [7:0]   late_pending_tag;

    // Buffer outputs
    logic [N*4-1:0]  half_state;
    logic [N*16-1:0] half_tag;
    logic [N*8-1:0]  half_max_exp;
    logic [N-1:0]    commit_good;
    logic [N-1:0]    commit_late;
    logic [N-1:0]    commit_overrun;
    logic [N-1:0]    hold_event;
    logic [N*64-1:0] read_data;
    logic [N-1:0]    read_x;
    logic [N-1:0]    read_r;

    stream_router #(
        .NUM_STREAMS(N)
    ) u_stream_router (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .sc_valid      (sc_valid),
        .sc_stream     (sc_stream),
        .sc_tag        (sc_tag),
        .sc_pos0       (sc_pos0),
        .sc_pos1       (sc_pos1),
        .sc_data0      (sc_data0),
        .sc_data1      (sc_data1),
        .frame_end     (frame_end),
        .frame_ok      (frame_ok),
        .frame_stream  (frame_stream),
        .frame_tag     (frame_tag),
        .stream_active (stream_active),
        .expected_tag  (expected_tag),
        .expected_next (expected_next),
        .expected_valid(expected_valid),
        .half_state    (half_state),
        .half_tag      (half_tag),
        .commit_late   (commit_late),
        .commit_overrun(commit_overrun),
        .wr_valid      (wr_valid),
        .wr_stream     (wr_stream),
        .wr_addr       (wr_addr),
        .wr_data       (wr_data),
        .commit_valid  (commit_valid),
        .commit_stream (commit_stream),
        .commit_tag    (commit_tag),
        .commit_ok     (commit_ok),
        .commit_count  (commit_count),
        .commit_max_exp(commit_max_exp),
        .ev_overrun    (ev_overrun),
        .ev_late       (ev_late),
        .late_seen     (late_seen),
        .late_tag      (late_tag),
        .late_pending  (late_pending),
        .late_pending_tag(late_pending_tag)
    );

    for (genvar s = 0; s < N; s++) begin : u_stream
        stream_buffer #(
            .INDEX(s)
        ) u_stream_buffer (
            .clk           (clk),
            .rst_n         (rst_n),
            .scan_en       (scan_en),
            .active        (stream_active[s]),
            .expected_tag  (expected_tag),
            .expected_next (expected_next),
            .expected_valid(expected_valid),
            .run_tag       (run_tag),
            .keep          (keep[s]),
            .release_read  (release_read[s]),
            .wr_valid      (wr_valid),
            .wr_stream     (wr_stream),
            .wr_addr       (wr_addr),
            .wr_data       (wr_data),
            .rd_x_valid    (rd_x_valid),
            .rd_x_stream   (rd_x_stream),
            .rd_r_valid    (rd_r_valid),
            .rd_r_stream   (rd_r_stream),
            .rd_addr       (rd_addr),
            .commit_valid  (commit_valid),
            .commit_stream (commit_stream),
            .commit_tag    (commit_tag),
            .commit_ok     (commit_ok),
            .commit_count  (commit_count),
            .commit_max_exp(commit_max_exp),
            .half_state    (half_state[4*s +: 4]),
            .half_tag      (half_tag[16*s +: 16]),
            .half_max_exp  (half_max_exp[8*s +: 8]),
            .commit_good   (commit_good[s]),
            .commit_late   (commit_late[s]),
            .commit_overrun(commit_overrun[s]),
            .hold_event    (hold_event[s]),
            .read_data     (read_data[64*s +: 64]),
            .read_x        (read_x[s]),
            .read_r        (read_r[s])
        );
    end

    analysis_sched #(
        .NUM_STREAMS(N)
    ) u_analysis_sched (
        .clk              (clk),
        .rst_n            (rst_n),
        .cfg_enable       (cfg_enable),
        .cfg_reference    (cfg_reference),
        .cfg_stream_enable(cfg_stream_enable),
        .cfg_timeout      (cfg_timeout),
        .half_state       (half_state),
        .half_tag         (half_tag),
        .half_max_exp     (half_max_exp),
        .commit_good      (commit_good),
        .hold_event       (hold_event),
        .commit_tag       (commit_tag),
        .late_seen        (late_seen),
        .late_tag         (late_tag),
        .late_pending     (late_pending),
        .late_pending_tag (late_pending_tag),
        .expected_tag     (expected_tag),
        .expected_next    (expected_next),
        .expected_valid   (expected_valid),
        .run_tag          (run_tag),
        .keep             (keep),
        .release_read     (release_read),
        .stream_active    (stream_active),
        .stat_busy        (stat_busy),
        .ev_missed        (ev_missed),
        .rd_x_valid       (rd_x_valid),
        .rd_x_stream      (rd_x_stream),
        .rd_r_valid       (rd_r_valid),
        .rd_r_stream      (rd_r_stream),
        .rd_addr          (rd_addr),
        .entry_valid      (request_valid),
        .entry_first      (request_first),
        .store_read       (store_read),
        .store_addr       (store_addr),
        .store_write      (store_write),
        .x_max_exp        (x_max_exp),
        .r_max_exp        (r_max_exp),
        .x_from_store     (x_from_store),
        .r_from_store     (r_from_store),
        .slot_start       (slot_start),
        .slot_stream      (slot_stream),
        .slot_tag         (slot_tag),
        .slot_error       (slot_error)
    );

    assign stat_expected_tag   = expected_tag;
    assign stat_expected_valid = expected_valid;

    logic        entry_valid;
    logic        entry_first;
    logic [63:0] entry_x;
    logic [63:0] entry_r;

    read_select #(
        .NUM_STREAMS(N)
    ) u_read_select (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .read_data    (read_data),
        .read_x       (read_x),
        .read_r       (read_r),
        .request_valid(request_valid),
        .request_first(request_first),
        .entry_valid  (entry_valid),
        .entry_first  (entry_first),
        .entry_x      (entry_x),
        .entry_r      (entry_r)
    );

    logic [11:0] store_i;
    logic [11:0] store_q;

    iq_normalize u_iq_normalize (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .entry_valid (entry_valid),
        .entry_first (entry_first),
        .entry_x     (entry_x),
        .entry_r     (entry_r),
        .x_max_exp   (x_max_exp),
        .r_max_exp   (r_max_exp),
        .x_from_store(x_from_store),
        .r_from_store(r_from_store),
        .store_i     (store_i),
        .store_q     (store_q),
        .norm_valid  (norm_valid),
        .norm_first  (norm_first),
        .norm_x_i    (norm_x_i),
        .norm_x_q    (norm_x_q),
        .norm_r_i    (norm_r_i),
        .norm_r_q    (norm_r_q)
    );

    ref_store u_ref_store (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .store_write(store_write),
        .in_valid   (norm_valid),
        .in_i       (norm_r_i),
        .in_q       (norm_r_q),
        .read_en    (store_read),
        .read_addr  (store_addr),
        .store_i    (store_i),
        .store_q    (store_q)
    );

endmodule
