// Result stream transmitter. Result records wait in two four-word slots and command replies come
// from the decoder's own queue. At every packet boundary we pick a waiting reply before a waiting
// record, then send that packet to its end. The port side is a two-register skid stage, so
// res_data, res_valid and res_last come from flops and res_ready only steers their loading; res_valid
// is also low while the domain is in reset.
module result_tx (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    output logic [63:0] res_data,
    output logic        res_valid,
    output logic        res_last,
    input  logic        res_ready,

    input  logic        result_valid,
    input  logic [3:0]  result_stream,
    input  logic [7:0]  result_tag,
    input  logic [7:0]  result_status,
    input  logic [7:0]  result_bin,
    input  logic [8:0]  result_frac,
    input  logic [22:0] result_peak_i,
    input  logic [22:0] result_peak_q,
    input  logic [15:0] result_delay,
    input  logic [15:0] result_phase,
    input  logic [3:0]  result_mag_exp,
    input  logic [7:0]  result_mag_mant,
    input  logic [15:0] result_fd,
    input  logic [31:0] result_unwrapped,
    input  logic [31:0] result_filtered,

    input  logic        reply_valid,
    input  logic [63:0] reply_data,
    input  logic        reply_last,
    output logic        reply_ready,

    output logic        ev_result_dropped
);

    localparam int RECORD_BITS = 207;

    // Record slots
    logic [RECORD_BITS-1:0] incoming_record;
    logic [RECORD_BITS-1:0] slot_record [2];
    logic [1:0]             slot_count;
    logic                   write_slot;
    logic                   read_slot;
    logic                   accept;
    logic                   release_slot;

    assign incoming_record = {result_stream, result_tag, result_status, result_bin, result_frac,
                              result_peak_i, result_peak_q, result_delay, result_phase,
                              result_mag_exp, result_mag_mant, result_fd, result_unwrapped,
                              result_filtered};

    // A result that finds both slots full is dropped, even when a slot empties in the same cycle.
    assign accept = result_valid && slot_count != 2'd2;

    for (genvar i = 0; i < 2; i++) begin : g_slot
        logic                   slot_clk;
        logic [RECORD_BITS-1:0] slot_word;

        clock_gate u_gate (
            .clk_in     (clk),
            .enable     (accept && write_slot == 1'(i)),
            .test_enable(scan_en),
            .clk_out    (slot_clk)
        );

        always_ff @(posedge slot_clk) begin
            slot_word <= incoming_record;
        end

        assign slot_record[i] = slot_word;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            slot_count <= '0;
            write_slot <= 1'b0;
            read_slot <= 1'b0;
            ev_result_dropped <= 1'b0;
        end else begin
            slot_count <= slot_count + accept - release_slot;
            if (accept) begin
                write_slot <= !write_slot;
            end
            if (release_slot) begin
                read_slot <= !read_slot;
            end
            ev_result_dropped <= result_valid && !accept;
        end
    end

    // Record words
    logic [RECORD_BITS-1:0] head;
    logic [63:0]            record_word [4];

    assign head = slot_record[read_slot];

    assign record_word[0] = {8'h20, 4'h0, head[206:203], head[202:195], head[194:187], 8'h00,
                             head[186:179], 7'h00, head[178:170]};
    assign record_word[1] = {{9{head[169]}}, head[169:147], {9{head[146]}}, head[146:124]};
    assign record_word[2] = {head[123:108], head[107:92], 4'h0, head[91:88], head[87:80], head[79:64]};
    assign record_word[3] = head[63:0];

    // Packet selection
    logic       in_reply;
    logic       in_record;
    logic [1:0] word_index;
    logic       boundary;
    logic       choose_reply;
    logic       skid_valid;
    logic       send_reply;
    logic       send_record;
    logic       send;
    logic [64:0] send_word;

    assign boundary = !in_reply && !in_record;
    assign choose_reply = reply_valid && (in_reply || boundary);
    assign send_reply = !skid_valid && choose_reply;
    assign send_record = !skid_valid && (in_record || (boundary && !reply_valid && slot_count != '0));
    assign send = send_reply || send_record;
    assign send_word = choose_reply ? {reply_last, reply_data} : {word_index == 2'd3, record_word[word_index]};
    assign reply_ready = send_reply;
    assign release_slot = send_record && word_index == 2'd3;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            in_reply <= 1'b0;
            in_record <= 1'b0;
            word_index <= '0;
        end else begin
            if (send_reply) begin
                in_reply <= !reply_last;
            end
            if (send_record) begin
                in_record <= word_index != 2'd3;
                word_index <= word_index + 1'b1;
            end
        end
    end

    // Output skid stage
    // The port's valid is gated with the synchronised reset, which falls at once when the reset
    // is asserted, also while the clock is stopped, so no word moves while we are in reset.
    logic        valid_q;
    logic        output_free;
    logic        output_clk;
    logic        skid_clk;
    logic [64:0] skid_word;

    assign res_valid   = valid_q && rst_n;
    assign output_free = !valid_q || res_ready;

    clock_gate u_output_gate (
        .clk_in     (clk),
        .enable     (output_free && (skid_valid || send)),
        .test_enable(scan_en),
        .clk_out    (output_clk)
    );

    clock_gate u_skid_gate (
        .clk_in     (clk),
        .enable     (send),
        .test_enable(scan_en),
        .clk_out    (skid_clk)
    );

    always_ff @(posedge output_clk) begin
        res_data <= skid_valid ? skid_word[63:0] : send_word[63:0];
    end

    always_ff @(posedge skid_clk) begin
        skid_word <= send_word;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid_q <= 1'b0;
            res_last <= 1'b0;
            skid_valid <= 1'b0;
        end else if (output_free) begin
            valid_q <= skid_valid || send;
            if (skid_valid || send) begin
                res_last <= skid_valid ? skid_word[64] : send_word[64];
            end
            skid_valid <= 1'b0;
        end else begin
            skid_valid <= skid_valid || send;
        end
    end

endmodule
