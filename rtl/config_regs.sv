// Register file behind the command decoder. A write is decoded and applied in its request cycle,
// and its address error and rejection flags are registered for the next cycle. A read takes one
// more cycle: we register a one-hot select per listed register first and then collect the word,
// because the address decode and the wide read selection do not fit one cycle together.
// Every register sits behind its own clock gate, opened by its write strobe (or by an event
// for the clear-on-write counters). The configuration outputs are the registers themselves.
module config_regs #(
    parameter int NUM_STREAMS = 16
) (
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic                     scan_en,

    input  logic                     reg_write,
    input  logic                     reg_read,
    input  logic [15:0]              reg_addr,
    input  logic [31:0]              reg_wdata,
    output logic [63:0]              reg_rdata,
    output logic                     reg_addr_error,
    output logic                     reg_rejected,

    output logic                     cfg_enable,
    output logic [3:0]               cfg_reference,
    output logic [2:0]               cfg_alpha_phase,
    output logic [2:0]               cfg_alpha_delay,
    output logic [15:0]              cfg_timeout,
    output logic [NUM_STREAMS-1:0]   cfg_stream_enable,
    output logic [NUM_STREAMS*12-1:0] cfg_start,
    output logic [NUM_STREAMS*2-1:0] cfg_stride,
    output logic [NUM_STREAMS*5-1:0] cfg_width,
    output logic [16*16-1:0]         cfg_eaxc_id,
    output logic [16*4-1:0]          cfg_eaxc_stream,
    output logic [15:0]              cfg_eaxc_valid,

    input  logic [7:0]               stat_expected_tag,
    input  logic                     stat_expected_valid,
    input  logic                     stat_busy,
    input  logic [3:0]               ev_fcs_error,
    input  logic [3:0]               ev_format_error,
    input  logic [3:0]               ev_unmatched,
    input  logic [NUM_STREAMS-1:0]   ev_overrun,
    input  logic [NUM_STREAMS-1:0]   ev_late,
    input  logic [NUM_STREAMS-1:0]   ev_missed,
    input  logic                     ev_result_dropped,
    input  logic [4*16-1:0]          lane_drop_count
);

    localparam logic [15:0] TIMEOUT_RESET = 16'd1115;
    localparam logic [7:0]  VERSION = 8'h01;

    // Address map
    function automatic logic [255:0] listed_map();
        logic [255:0] map;
        map = '0;
        for (int i = 0; i < 4; i++) begin
            map[i] = 1'b1;
        end
        for (int i = 0; i < 16; i++) begin
            map['h20 + i] = 1'b1;
            map['h40 + i] = 1'b1;
        end
        for (int s = 0; s < NUM_STREAMS; s++) begin
            map['h10 + s] = 1'b1;
            map['h50 + s] = 1'b1;
            map['h60 + s] = 1'b1;
            map['h70 + s] = 1'b1;
        end
        map[8'h80] = 1'b1;
        return map;
    endfunction

    function automatic logic [255:0] writable_map();
        logic [255:0] map;
        map = listed_map();
        map[8'h00] = 1'b0;
        map[8'h03] = 1'b0;
        for (int l = 0; l < 4; l++) begin
            map['h40 + l] = 1'b0;
        end
        return map;
    endfunction

    localparam logic [255:0] LISTED = listed_map();
    localparam logic [255:0] WRITABLE = writable_map();

    logic       page_zero;
    logic [7:0] offset;
    logic       write_select;

    assign page_zero = reg_addr[15:8] == 8'h00;
    assign offset = reg_addr[7:0];
    assign write_select = reg_write && page_zero;

    // Stream configuration check
    logic [3:0] width_code;
    logic       code_valid;
    logic       code_wide;
    logic       config_ok;
    logic [4:0] width_value;

    assign width_code = reg_wdata[19:16];
    assign code_valid = width_code == 4'd0 || width_code >= 4'd9;
    assign code_wide = width_code == 4'd0 || width_code >= 4'd13;
    assign config_ok = code_valid && (reg_wdata[13:12] != 2'd0 || code_wide);
    assign width_value = width_code == 4'd0 ? 5'd16 : {1'b0, width_code};

    // Read words, one page of 16 groups by 16 offsets
    logic [63:0] page_word [16][16];

    // CONTROL and STREAM_ENABLE
    logic [26:0]            control;
    logic [NUM_STREAMS-1:0] stream_enable;

    config_register #(
        .WIDTH      (27),
        .RESET_VALUE({TIMEOUT_RESET, 3'd0, 3'd0, 4'd0, 1'b0})
    ) u_control (
        .clk    (clk),
        .rst_n  (rst_n),
        .scan_en(scan_en),
        .write  (write_select && offset == 8'h01),
        .wdata  ({reg_wdata[31:16], reg_wdata[14:12], reg_wdata[10:8], reg_wdata[7:4], reg_wdata[0]}),
        .q      (control)
    );

    config_register #(
        .WIDTH      (NUM_STREAMS),
        .RESET_VALUE('0)
    ) u_stream_enable (
        .clk    (clk),
        .rst_n  (rst_n),
        .scan_en(scan_en),
        .write  (write_select && offset == 8'h02),
        .wdata  (reg_wdata[NUM_STREAMS-1:0]),
        .q      (stream_enable)
    );

    assign cfg_enable = control[0];
    assign cfg_reference = control[4:1];
    assign cfg_alpha_phase = control[7:5];
    assign cfg_alpha_delay = control[10:8];
    assign cfg_timeout = control[26:11];
    assign cfg_stream_enable = stream_enable;

    assign page_word[0][0] = {32'h42445041, 16'h0000, 8'(NUM_STREAMS), VERSION};
    assign page_word[0][1] = {32'h0, cfg_timeout, 1'b0, cfg_alpha_delay, 1'b0, cfg_alpha_phase,
                              cfg_reference, 3'b000, cfg_enable};
    assign page_word[0][2] = 64'(stream_enable);
    assign page_word[0][3] = {54'h0, stat_busy, stat_expected_valid, stat_expected_tag};

    for (genvar i = 4; i < 16; i++) begin : g_system_gap
        assign page_word[0][i] = '0;
    end

    // STREAM_CONFIG
    logic config_hit;

    assign config_hit = write_select && offset[7:4] == 4'h1 && LISTED[offset];

    for (genvar s = 0; s < 16; s++) begin : g_stream_config
        if (s < NUM_STREAMS) begin : g_present
            logic [18:0] stream_config;

            config_register #(
                .WIDTH      (19),
                .RESET_VALUE({5'd16, 2'd0, 12'd0})
            ) u_config (
                .clk    (clk),
                .rst_n  (rst_n),
                .scan_en(scan_en),
                .write  (write_select && offset == 8'h10 + 8'(s) && config_ok),
                .wdata  ({width_value, reg_wdata[13:12], reg_wdata[11:0]}),
                .q      (stream_config)
            );

            assign cfg_start[12*s +: 12] = stream_config[11:0];
            assign cfg_stride[2*s +: 2] = stream_config[13:12];
            assign cfg_width[5*s +: 5] = stream_config[18:14];
            assign page_word[1][s] = {44'h0, stream_config[17:14], 2'b00, stream_config[13:0]};
        end else begin : g_absent
            assign page_word[1][s] = '0;
        end
    end

    // EAXC_MAP
    for (genvar i = 0; i < 16; i++) begin : g_eaxc_map
        logic [20:0] map_entry;

        config_register #(
            .WIDTH      (21),
            .RESET_VALUE('0)
        ) u_entry (
            .clk    (clk),
            .rst_n  (rst_n),
            .scan_en(scan_en),
            .write  (write_select && offset == 8'h20 + 8'(i)),
            .wdata  ({reg_wdata[31], reg_wdata[19:0]}),
            .q      (map_entry)
        );

        assign cfg_eaxc_id[16*i +: 16] = map_entry[15:0];
        assign cfg_eaxc_stream[4*i +: 4] = map_entry[19:16];
        assign cfg_eaxc_valid[i] = map_entry[20];
        assign page_word[2][i] = {32'h0, map_entry[20], 11'h000, map_entry[19:0]};
    end

    for (genvar i = 0; i < 16; i++) begin : g_gap_three
        assign page_word[3][i] = '0;
    end

    // Lane drop counters and lane event counters
    for (genvar l = 0; l < 4; l++) begin : g_lane
        logic [15:0] fcs_count;
        logic [15:0] format_count;
        logic [15:0] unmatched_count;

        event_counter u_fcs (
            .clk      (clk),
            .rst_n    (rst_n),
            .scan_en  (scan_en),
            .increment(ev_fcs_error[l]),
            .clear    (write_select && offset == 8'h44 + 8'(l)),
            .count    (fcs_count)
        );

        event_counter u_format (
            .clk      (clk),
            .rst_n    (rst_n),
            .scan_en  (scan_en),
            .increment(ev_format_error[l]),
            .clear    (write_select && offset == 8'h48 + 8'(l)),
            .count    (format_count)
        );

        event_counter u_unmatched (
            .clk      (clk),
            .rst_n    (rst_n),
            .scan_en  (scan_en),
            .increment(ev_unmatched[l]),
            .clear    (write_select && offset == 8'h4C + 8'(l)),
            .count    (unmatched_count)
        );

        assign page_word[4][l] = {48'h0, lane_drop_count[16*l +: 16]};
        assign page_word[4][4 + l] = {48'h0, fcs_count};
        assign page_word[4][8 + l] = {48'h0, format_count};
        assign page_word[4][12 + l] = {48'h0, unmatched_count};
    end

    // Stream event counters
    for (genvar s = 0; s < 16; s++) begin : g_stream_events
        if (s < NUM_STREAMS) begin : g_present
            logic [15:0] overrun_count;
            logic [15:0] late_count;
            logic [15:0] missed_count;

            event_counter u_overrun (
                .clk      (clk),
                .rst_n    (rst_n),
                .scan_en  (scan_en),
                .increment(ev_overrun[s]),
                .clear    (write_select && offset == 8'h50 + 8'(s)),
                .count    (overrun_count)
            );

            event_counter u_late (
                .clk      (clk),
                .rst_n    (rst_n),
                .scan_en  (scan_en),
                .increment(ev_late[s]),
                .clear    (write_select && offset == 8'h60 + 8'(s)),
                .count    (late_count)
            );

            event_counter u_missed (
                .clk      (clk),
                .rst_n    (rst_n),
                .scan_en  (scan_en),
                .increment(ev_missed[s]),
                .clear    (write_select && offset == 8'h70 + 8'(s)),
                .count    (missed_count)
            );

            assign page_word[5][s] = {48'h0, overrun_count};
            assign page_word[6][s] = {48'h0, late_count};
            assign page_word[7][s] = {48'h0, missed_count};
        end else begin : g_absent
            assign page_word[5][s] = '0;
            assign page_word[6][s] = '0;
            assign page_word[7][s] = '0;
        end
    end

    // RESULTS_DROPPED
    logic [15:0] dropped_count;

    event_counter u_results_dropped (
        .clk      (clk),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .increment(ev_result_dropped),
        .clear    (write_select && offset == 8'h80),
        .count    (dropped_count)
    );

    assign page_word[8][0] = {48'h0, dropped_count};

    for (genvar i = 1; i < 16; i++) begin : g_gap_eight
        assign page_word[8][i] = '0;
    end

    for (genvar g = 9; g < 16; g++) begin : g_gap_high
        for (genvar i = 0; i < 16; i++) begin : g_offset
            assign page_word[g][i] = '0;
        end
    end

    // Read select, one flop per listed register
    logic         read_pending;
    logic         select_clk;
    logic [255:0] read_select;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
        end else begin
            read_pending <= reg_read;
        end
    end

    clock_gate u_select_gate (
        .clk_in     (clk),
        .enable     (reg_read),
        .test_enable(scan_en),
        .clk_out    (select_clk)
    );

    for (genvar k = 0; k < 256; k++) begin : g_read_select
        if (LISTED[k]) begin : g_listed
            logic selected;

            always_ff @(posedge select_clk) begin
                selected <= page_zero && offset == 8'(k);
            end

            assign read_select[k] = selected;
        end else begin : g_unlisted
            assign read_select[k] = 1'b0;
        end
    end

    // Read data
    logic [63:0] read_value;
    logic        rdata_clk;

    always_comb begin
        read_value = '0;
        for (int k = 0; k < 256; k++) begin
            read_value = read_value | (page_word[k / 16][k % 16] & {64{read_select[k]}});
        end
    end

    clock_gate u_rdata_gate (
        .clk_in     (clk),
        .enable     (read_pending),
        .test_enable(scan_en),
        .clk_out    (rdata_clk)
    );

    always_ff @(posedge rdata_clk) begin
        reg_rdata <= read_value;
    end

    // Response flags

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reg_addr_error <= 1'b0;
            reg_rejected <= 1'b0;
        end else begin
            reg_addr_error <= (reg_read && !(page_zero && LISTED[offset]))
                           || (reg_write && !(page_zero && WRITABLE[offset]));
            reg_rejected <= config_hit && !config_ok;
        end
    end

endmodule
