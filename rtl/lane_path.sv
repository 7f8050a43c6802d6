// One lane from its port to the core-side word stream: receive, elastic buffer and drain
module lane_path (
    input  logic        lane_clk,
    input  logic        lane_rst_n,
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic [63:0] rx_data,
    input  logic        rx_valid,
    input  logic        rx_sop,
    input  logic        rx_eop,
    input  logic [2:0]  rx_empty,
    output logic        word_valid,
    output logic [63:0] word_data,
    output logic        word_sop,
    output logic        word_eop,
    output logic [2:0]  word_empty,
    output logic        lane_up,
    output logic [15:0] drop_count
);

    logic         lane_side_rst_n;
    logic         lane_logic_rst_n;
    logic         lane_ready;
    logic         core_side_rst_n;
    logic         drain_rst_n;
    logic         ram_wen;
    logic [5:0]   ram_waddr;
    logic [63:0]  ram_wdata;
    logic         ram_ren;
    logic [5:0]   ram_raddr;
    logic [63:0]  ram_rdata;
    logic [319:0] flags_array;
    logic [6:0]   wptr_gray;
    logic [6:0]   rptr_gray;
    logic [15:0]  drop_count_gray;
    logic         core_armed;
    logic [6:0]   rptr_gray_sync;
    logic         core_armed_sync;

    // Resets
    // Either reset clears both sides, so the buffer empties on both. A reset synchroniser clears
    // between clock edges, and one side's reset would then reach the other side's running logic
    // out of step with its clock. Each side therefore passes it through two more flops and resets
    // its logic from them alone. The lane also holds the ready flag low until one edge after its
    // logic has been reset, so the core never arms on a pointer from before the reset. The flag
    // still falls as soon as either reset asserts, even with no lane clock.
    reset_sync u_lane_side_reset (
        .clk   (lane_clk),
        .arst_n(lane_rst_n & core_rst_n),
        .rst_n (lane_side_rst_n)
    );

    sync_cell #(.WIDTH(1)) u_lane_logic_reset (
        .clk(lane_clk),
        .d  (lane_side_rst_n),
        .q  (lane_logic_rst_n)
    );

    reset_sync u_lane_reset (
        .clk   (lane_clk),
        .arst_n(lane_side_rst_n),
        .rst_n (lane_ready)
    );

    reset_sync u_core_reset (
        .clk   (core_clk),
        .arst_n(core_rst_n & lane_rst_n),
        .rst_n (core_side_rst_n)
    );

    sync_cell #(.WIDTH(1)) u_drain_logic_reset (
        .clk(core_clk),
        .d  (core_side_rst_n),
        .q  (drain_rst_n)
    );

    // Core pointer and arming into the lane domain
    sync_cell #(.WIDTH(8)) u_rptr_sync (
        .clk(lane_clk),
        .d  ({core_armed, rptr_gray}),
        .q  ({core_armed_sync, rptr_gray_sync})
    );

    lane_rx u_rx (
        .clk            (lane_clk),
        .rst_n          (lane_logic_rst_n),
        .rx_data        (rx_data),
        .rx_valid       (rx_valid),
        .rx_sop         (rx_sop),
        .rx_eop         (rx_eop),
        .rx_empty       (rx_empty),
        .rptr_gray_sync (rptr_gray_sync),
        .core_armed_sync(core_armed_sync),
        .ram_wen        (ram_wen),
        .ram_waddr      (ram_waddr),
        .ram_wdata      (ram_wdata),
        .flags_array    (flags_array),
        .wptr_gray      (wptr_gray),
        .drop_count_gray(drop_count_gray)
    );

    regfile_64x64 u_buffer (
        .wclk (lane_clk),
        .wen  (ram_wen),
        .waddr(ram_waddr),
        .wdata(ram_wdata),
        .rclk (core_clk),
        .ren  (ram_ren),
        .raddr(ram_raddr),
        .rdata(ram_rdata)
    );

    lane_drain u_drain (
        .clk            (core_clk),
        .rst_n          (drain_rst_n),
        .wptr_gray      (wptr_gray),
        .lane_ready     (lane_ready),
        .drop_count_gray(drop_count_gray),
        .ram_rdata      (ram_rdata),
        .flags_array    (flags_array),
        .ram_ren        (ram_ren),
        .ram_raddr      (ram_raddr),
        .word_valid     (word_valid),
        .word_data      (word_data),
        .word_sop       (word_sop),
        .word_eop       (word_eop),
        .word_empty     (word_empty),
        .lane_up        (lane_up),
        .core_armed     (core_armed),
        .rptr_gray      (rptr_gray),
        .drop_count     (drop_count)
    );

endmodule
