// Writable configuration register behind its own clock gate
module config_register #(
    parameter int                 WIDTH = 16,
    parameter logic [WIDTH-1:0]   RESET_VALUE = '0
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic             write,
    input  logic [WIDTH-1:0] wdata,
    output logic [WIDTH-1:0] q
);

    logic register_clk;

    // Open in reset as well, so the synchronous reset takes effect
    clock_gate u_gate (
        .clk_in     (clk),
        .enable     (write || !rst_n),
        .test_enable(scan_en),
        .clk_out    (register_clk)
    );

    always_ff @(posedge register_clk) begin
        if (!rst_n) begin
            q <= RESET_VALUE;
        end else begin
            q <= wdata;
        end
    end

endmodule
