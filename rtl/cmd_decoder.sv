// Command packet decoder. We collect a whole packet first, holding up to 16 write data words,
// and only touch the registers once cmd_last has arrived, so a malformed packet changes nothing.
// The packet then runs through a three-stage access pipeline into config_regs (request, status,
// read data) and its reply words go into a small queue for result_tx. cmd_ready stays low from
// the last word of a packet until the whole reply has been queued, and while the decoder is in reset.
module cmd_decoder (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic [63:0] cmd_data,
    input  logic        cmd_valid,
    input  logic        cmd_last,
    output logic        cmd_ready,

    output logic        reg_write,
    output logic        reg_read,
    output logic [15:0] reg_addr,
    output logic [31:0] reg_wdata,
    input  logic [63:0] reg_rdata,
    input  logic        reg_addr_error,
    input  logic        reg_rejected,

    output logic        reply_valid,
    output logic [63:0] reply_data,
    output logic        reply_last,
    input  logic        reply_ready
);

    localparam logic [7:0] OPCODE_WRITE = 8'h01;
    localparam logic [7:0] OPCODE_READ = 8'h02;
    localparam int MAX_WRITE_WORDS = 16;
    localparam int REPLY_DEPTH = 4;

    typedef enum logic [2:0] {
        DECIDE,
        ACCESS,
        HEADER,
        FETCH,
        FINISH
    } step_t;

    // Port handshake
    // The port's ready is gated with the synchronised reset, which falls at once when the reset
    // is asserted, also while the clock is stopped, and rises two edges after the clock returns.
    // So no word moves while the decoder is in reset, and take below follows the port.
    logic        ready_q;
    logic        port_ready;

    assign port_ready = ready_q && rst_n;
    assign cmd_ready  = port_ready;

    // Entry register
    logic        entry_clk;
    logic [63:0] entry_data;
    logic        entry_last;
    logic        entry_valid;

    clock_gate u_entry_gate (
        .clk_in     (clk),
        .enable     (ready_q),
        .test_enable(scan_en),
        .clk_out    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
        entry_data <= cmd_data;
        entry_last <= cmd_last;
    end

    // While ready_q is high the entry word is consumed every cycle, so the flag only has to
    // hold while ready_q is low. ready_q falls one cycle after a packet's last word, and a
    // word that arrives in that cycle waits here until the next packet is collected.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            entry_valid <= 1'b0;
        end else if (ready_q) begin
            entry_valid <= cmd_valid;
        end
    end

    // Packet collection
    logic        take;
    logic        in_packet;
    logic [7:0]  opcode;
    logic [7:0]  sequence_number;
    logic [7:0]  word_count;
    logic [15:0] base_addr;
    logic [4:0]  data_count;

    assign take = port_ready && entry_valid;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            in_packet <= 1'b0;
        end else if (take) begin
            in_packet <= !entry_last;
        end
    end

    always_ff @(posedge clk) begin
        if (take && !in_packet) begin
            opcode <= entry_data[63:56];
            sequence_number <= entry_data[55:48];
            word_count <= entry_data[47:40];
            base_addr <= entry_data[15:0];
        end
    end

    // Data words beyond the buffer are counted up to 17 so that the length check still fails.
    always_ff @(posedge clk) begin
        if (take) begin
            if (!in_packet) begin
                data_count <= '0;
            end else if (data_count != 5'(MAX_WRITE_WORDS + 1)) begin
                data_count <= data_count + 1'b1;
            end
        end
    end

    // Write data buffer
    logic [31:0] write_buffer [MAX_WRITE_WORDS];

    for (genvar i = 0; i < MAX_WRITE_WORDS; i++) begin : g_buffer
        logic        buffer_clk;
        logic [31:0] buffer_word;

        clock_gate u_gate (
            .clk_in     (clk),
            .enable     (take && in_packet && data_count == 5'(i)),
            .test_enable(scan_en),
            .clk_out    (buffer_clk)
        );

        always_ff @(posedge buffer_clk) begin
            buffer_word <= entry_data[31:0];
        end

        assign write_buffer[i] = buffer_word;
    end

    // Packet check
    logic is_write;
    logic is_read;
    logic length_ok;
    logic check_bad;
    logic packet_bad;

    assign is_write = opcode == OPCODE_WRITE;
    assign is_read = opcode == OPCODE_READ;
    assign length_ok = is_write ? (word_count <= 8'(MAX_WRITE_WORDS) && data_count == word_count[4:0])
                                : data_count == '0;
    assign check_bad = !(is_write || is_read) || word_count == '0 || !length_ok;

    // Execution sequence
    step_t      step;
    logic [7:0] index;
    logic       last_index;
    logic       has_credit;
    logic       issue_access;
    logic       issue_header;
    logic       issue_fetch;
    logic       pipe_empty;

    logic [2:0] credits;
    logic       s1_header;
    logic       s1_fetch;
    logic       s1_last;
    logic       s2_check;
    logic       s2_header;
    logic       s2_fetch;
    logic       s2_last;
    logic       s3_header;
    logic       s3_fetch;
    logic       s3_last;

    assign last_index = index + 1'b1 == word_count;
    assign has_credit = credits != '0;
    assign issue_access = !ready_q && step == ACCESS;
    assign issue_header = !ready_q && step == HEADER && has_credit;
    assign issue_fetch = !ready_q && step == FETCH && has_credit;
    assign pipe_empty = !(reg_write || reg_read || s1_header || s2_check || s2_header || s2_fetch
                          || s3_header || s3_fetch);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ready_q <= 1'b0;
            step <= FINISH;
        end else if (ready_q) begin
            if (take && entry_last) begin
                ready_q <= 1'b0;
                step <= DECIDE;
            end
        end else begin
            case (step)
                DECIDE: begin
                    if (check_bad) begin
                        step <= HEADER;
                    end else begin
                        step <= ACCESS;
                    end
                end
                ACCESS: begin
                    if (last_index) begin
                        step <= HEADER;
                    end
                end
                HEADER: begin
                    if (has_credit && is_read && !packet_bad) begin
                        step <= FETCH;
                    end else if (has_credit) begin
                        step <= FINISH;
                    end
                end
                FETCH: begin
                    if (has_credit && last_index) begin
                        step <= FINISH;
                    end
                end
                default: begin
                    if (pipe_empty) begin
                        ready_q <= 1'b1;
                    end
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (step == DECIDE) begin
            packet_bad <= check_bad;
        end
    end

    always_ff @(posedge clk) begin
        if (step == DECIDE || issue_header) begin
            index <= '0;
        end else if (issue_access || issue_fetch) begin
            index <= index + 1'b1;
        end
    end

    // The buffer word for the next write is picked by a one-hot pointer, which keeps the
    // 16-way selection shallow enough for one cycle.
    logic [MAX_WRITE_WORDS-1:0] word_select;
    logic [31:0]                selected_word;

    always_ff @(posedge clk) begin
        if (step == DECIDE) begin
            word_select <= MAX_WRITE_WORDS'(1);
        end else if (issue_access) begin
            word_select <= word_select << 1;
        end
    end

    always_comb begin
        selected_word = '0;
        for (int i = 0; i < MAX_WRITE_WORDS; i++) begin
            selected_word = selected_word | (write_buffer[i] & {32{word_select[i]}});
        end
    end

    // Request stage
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reg_write <= 1'b0;
            reg_read <= 1'b0;
            s1_header <= 1'b0;
            s1_fetch <= 1'b0;
        end else begin
            reg_write <= issue_access && is_write;
            reg_read <= (issue_access && is_read) || issue_fetch;
            s1_header <= issue_header;
            s1_fetch <= issue_fetch;
        end
    end

    always_ff @(posedge clk) begin
        if (issue_access || issue_fetch) begin
            reg_addr <= base_addr + {8'h00, index};
        end
        if (issue_fetch) begin
            s1_last <= last_index;
        end
        if (issue_access) begin
            reg_wdata <= selected_word;
        end
    end

    // Status and read data stages
    logic addr_error_seen;
    logic rejected_seen;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            s2_check <= 1'b0;
            s2_header <= 1'b0;
            s2_fetch <= 1'b0;
            s3_header <= 1'b0;
            s3_fetch <= 1'b0;
        end else begin
            s2_check <= reg_write || (reg_read && !s1_fetch);
            s2_header <= s1_header;
            s2_fetch <= s1_fetch;
            s3_header <= s2_header;
            s3_fetch <= s2_fetch;
        end
    end

    always_ff @(posedge clk) begin
        s2_last <= s1_last;
        s3_last <= s2_last;
    end

    always_ff @(posedge clk) begin
        if (step == DECIDE) begin
            addr_error_seen <= 1'b0;
            rejected_seen <= 1'b0;
        end else if (s2_check) begin
            addr_error_seen <= addr_error_seen || reg_addr_error;
            rejected_seen <= rejected_seen || reg_rejected;
        end
    end

    // Reply queue
    logic [63:0] header_word;
    logic        header_last;
    logic        push;
    logic [64:0] push_word;
    logic [64:0] pop_word;
    logic        pop;

    assign header_word = {8'h80 | opcode, sequence_number, word_count, 32'h0,
                          5'b0, rejected_seen, addr_error_seen, packet_bad};
    assign header_last = packet_bad || !is_read;
    assign push = s3_header || s3_fetch;
    assign push_word = s3_header ? {header_last, header_word} : {s3_last, reg_rdata};
    assign pop = reply_valid && reply_ready;

    word_queue #(
        .WIDTH(65),
        .DEPTH(REPLY_DEPTH)
    ) u_reply_queue (
        .clk      (clk),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .push     (push),
        .push_data(push_word),
        .pop      (pop),
        .pop_data (pop_word),
        .not_empty(reply_valid)
    );

    assign reply_last = pop_word[64];
    assign reply_data = pop_word[63:0];

    // One credit per queue entry, taken when a reply word is issued and returned when it
    // leaves, so a fetched word always finds room when it arrives three cycles later.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            credits <= 3'(REPLY_DEPTH);
        end else begin
            credits <= credits - (issue_header || issue_fetch) + pop;
        end
    end

endmodule
