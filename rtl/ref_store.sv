// Reference store: keeps the normalised reference of the running symbol, two samples per
// word, written during its first slot and read back one sample per cycle in later slots.
module ref_store (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        store_write,
    input  logic        in_valid,
    input  logic [11:0] in_i,
    input  logic [11:0] in_q,

    input  logic        read_en,
    input  logic [6:0]  read_addr,

    output logic [11:0] store_i,
    output logic [11:0] store_q
);

    // Pair the samples of one entry
    logic        odd;
    logic [6:0]  write_addr;
    logic [23:0] low_sample;
    logic        low_clk;

    clock_gate u_low_gate (
        .clk_in     (clk),
        .enable     (store_write && in_valid && !odd),
        .test_enable(scan_en),
        .clk_out    (low_clk)
    );

    always_ff @(posedge low_clk) begin
        low_sample <= {in_i, in_q};
    end

    // Every slot delivers exactly 256 samples, so the pairing and the address stay aligned.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            odd        <= 1'b0;
            write_addr <= '0;
        end else if (in_valid) begin
            odd        <= !odd;
            write_addr <= write_addr + 7'(odd);
        end
    end

    logic [63:0] read_word;
    logic        read_low;

    regfile_128x64 u_store (
        .wclk (clk),
        .wen  (store_write && in_valid && odd),
        .waddr(write_addr),
        .wdata({16'd0, in_i, in_q, low_sample}),
        .rclk (clk),
        .ren  (read_en),
        .raddr(read_addr),
        .rdata(read_word)
    );

    // Low sample in the cycle after the read, high sample in the next
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_low <= 1'b0;
        end else begin
            read_low <= read_en;
        end
    end

    assign store_i = read_low ? read_word[23:12] : read_word[47:36];
    assign store_q = read_low ? read_word[11:0] : read_word[35:24];

endmodule
