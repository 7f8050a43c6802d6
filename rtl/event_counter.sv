// 16-bit saturating event counter, cleared by a register write
module event_counter (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        increment,
    input  logic        clear,
    output logic [15:0] count
);

    logic count_clk;

    // The gate also opens in reset, otherwise the synchronous reset would never reach the flops.
    clock_gate u_gate (
        .clk_in     (clk),
        .enable     (increment || clear || !rst_n),
        .test_enable(scan_en),
        .clk_out    (count_clk)
    );

    // A clearing write wins over an event in the same cycle
    always_ff @(posedge count_clk) begin
        if (!rst_n || clear) begin
            count <= '0;
        end else if (count != 16'hFFFF) begin
            count <= count + 1'b1;
        end
    end

endmodule
