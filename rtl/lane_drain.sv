// Core side of a lane's elastic buffer. We arm the buffer once the lane's ready flag is seen
// through a synchroniser, then read one word per cycle whenever the synchronised Gray write
// pointer differs from our read pointer. The macro read is issued straight from the second
// synchroniser stage, so the word and its boundary flags land in the output register one cycle later.
module lane_drain (
    input  logic         clk,
    input  logic         rst_n,
    input  logic [6:0]   wptr_gray,
    input  logic         lane_ready,
    input  logic [15:0]  drop_count_gray,
    input  logic [63:0]  ram_rdata,
    input  logic [319:0] flags_array,
    output logic         ram_ren,
    output logic [5:0]   ram_raddr,
    output logic         word_valid,
    output logic [63:0]  word_data,
    output logic         word_sop,
    output logic         word_eop,
    output logic [2:0]   word_empty,
    output logic         lane_up,
    output logic         core_armed,
    output logic [6:0]   rptr_gray,
    output logic [15:0]  drop_count
);

    logic [6:0]  wptr_gray_sync;
    logic        lane_ready_sync;
    logic [15:0] drop_count_gray_sync;
    logic [6:0]  rptr;
    logic [6:0]  rptr_next;
    logic [63:0] read_select;
    logic        read_pending;
    logic [4:0]  flags_read;
    logic [15:0] drop_count_binary;

    // Synchronisers
    sync_cell #(.WIDTH(7)) u_wptr_sync (
        .clk(clk),
        .d  (wptr_gray),
        .q  (wptr_gray_sync)
    );

    sync_cell #(.WIDTH(1)) u_ready_sync (
        .clk(clk),
        .d  (lane_ready),
        .q  (lane_ready_sync)
    );

    sync_cell #(.WIDTH(16)) u_drop_sync (
        .clk(clk),
        .d  (drop_count_gray),
        .q  (drop_count_gray_sync)
    );

    // Arming
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            core_armed <= 1'b0;
        end else begin
            core_armed <= lane_ready_sync;
        end
    end

    assign lane_up = core_armed;

    // Read request, equal Gray codes mean equal pointers
    assign ram_ren = core_armed & (wptr_gray_sync != rptr_gray);
    assign ram_raddr = rptr[5:0];
    assign rptr_next = rptr + 7'd1;

    always_ff @(posedge clk) begin
        if (!rst_n || !lane_ready_sync) begin
            rptr <= 7'd0;
            rptr_gray <= 7'd0;
        end else if (ram_ren) begin
            rptr <= rptr_next;
            rptr_gray <= rptr_next ^ (rptr_next >> 1);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
        end else begin
            read_pending <= ram_ren;
        end
    end

    // The flag read address is kept one-hot so that no single flop drives the whole array mux.
    // It follows the read pointer every cycle, and only its value after a read is used.
    always_ff @(posedge clk) begin
        read_select <= 64'd1 << rptr[5:0];
    end

    // Read-data register
    always_comb begin
        flags_read = 5'd0;
        for (int entry = 0; entry < 64; entry++) begin
            flags_read = flags_read | ({5{read_select[entry]}} & flags_array[5*entry +: 5]);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            word_valid <= 1'b0;
        end else begin
            word_valid <= read_pending;
        end
    end

    always_ff @(posedge clk) begin
        word_data <= ram_rdata;
    end

    // The flags are sampled only after a read, while the pointers protect the entry, because
    // the lane may rewrite an entry that the core has already passed.
    always_ff @(posedge clk) begin
        if (read_pending) begin
            {word_sop, word_eop, word_empty} <= flags_read;
        end
    end

    // Drop count back to binary
    always_comb begin
        for (int bit_index = 0; bit_index < 16; bit_index++) begin
            drop_count_binary[bit_index] = ^(drop_count_gray_sync >> bit_index);
        end
    end

    // Held at 0 until the lane is ready, because until then the synchroniser may still show
    // a count from before the lane's reset.
    always_ff @(posedge clk) begin
        if (!rst_n || !lane_ready_sync) begin
            drop_count <= 16'd0;
        end else begin
            drop_count <= drop_count_binary;
        end
    end

endmodule
