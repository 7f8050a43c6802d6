// Lane receive side of the elastic buffer. We register each port word on the first lane edge
// and write it into the buffer macro and the boundary flag array on the second, advancing the
// binary write pointer and its Gray copy together. A word is stored only when the core side has
// armed the buffer (after we saw it disarmed) and there is room, otherwise it is dropped and
// counted in a Gray-coded counter that the core side reads through a synchroniser.
module lane_rx (
    input  logic         clk,
    input  logic         rst_n,
    input  logic [63:0]  rx_data,
    input  logic         rx_valid,
    input  logic         rx_sop,
    input  logic         rx_eop,
    input  logic [2:0]   rx_empty,
    input  logic [6:0]   rptr_gray_sync,
    input  logic         core_armed_sync,
    output logic         ram_wen,
    output logic [5:0]   ram_waddr,
    output logic [63:0]  ram_wdata,
    output logic [319:0] flags_array,
    output logic [6:0]   wptr_gray,
    output logic [15:0]  drop_count_gray
);

    logic [63:0] data_q;
    logic [4:0]  flags_q;
    logic        valid_q;
    logic        seen_disarm;
    logic        accept;
    logic        full;
    logic        drop;
    logic [6:0]  wptr;
    logic [6:0]  wptr_next;
    logic [15:0] drop_count;
    logic [15:0] drop_count_next;

    // Port capture
    always_ff @(posedge clk) begin
        data_q <= rx_data;
        flags_q <= {rx_sop, rx_eop, rx_empty};
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid_q <= 1'b0;
        end else begin
            valid_q <= rx_valid;
        end
    end

    // Arming handshake
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            seen_disarm <= 1'b0;
        end else if (!core_armed_sync) begin
            seen_disarm <= 1'b1;
        end
    end

    assign accept = seen_disarm & core_armed_sync;

    // Full when the pointers differ by exactly 64, which in Gray code means the top two bits
    // are inverted and the rest are equal.
    assign full = (wptr_gray == {~rptr_gray_sync[6:5], rptr_gray_sync[4:0]});

    assign ram_wen = valid_q & accept & ~full;
    assign ram_waddr = wptr[5:0];
    assign ram_wdata = data_q;
    assign drop = valid_q & ~ram_wen;

    // Write pointer
    assign wptr_next = wptr + 7'd1;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            wptr <= 7'd0;
            wptr_gray <= 7'd0;
        end else if (ram_wen) begin
            wptr <= wptr_next;
            wptr_gray <= wptr_next ^ (wptr_next >> 1);
        end
    end

    // Boundary flags beside the macro
    for (genvar entry = 0; entry < 64; entry++) begin : g_flags
        always_ff @(posedge clk) begin
            if (ram_wen && (wptr[5:0] == entry)) begin
                flags_array[5*entry +: 5] <= flags_q;
            end
        end
    end

    // Dropped words
    assign drop_count_next = drop_count + 16'd1;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            drop_count <= 16'd0;
            drop_count_gray <= 16'd0;
        end else if (drop) begin
            drop_count <= drop_count_next;
            drop_count_gray <= drop_count_next ^ (drop_count_next >> 1);
        end
    end

endmodule
