// Restoring divider, one quotient bit per cycle: quotient = floor(numerator * 2^(QUOTIENT_BITS-1) / denominator)
// The numerator must not exceed the denominator, the denominator must not be zero, and QUOTIENT_BITS is at most 15.
module sequential_divider #(
    parameter int WIDTH         = 25,
    parameter int QUOTIENT_BITS = 8
) (
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic                     start,
    input  logic [WIDTH-1:0]         numerator,
    input  logic [WIDTH-1:0]         denominator,
    output logic                     done,
    output logic [QUOTIENT_BITS-1:0] quotient
);

    localparam int COUNT_BITS = 4;

    logic [COUNT_BITS-1:0] remaining;
    logic [WIDTH:0]        remainder;
    logic [WIDTH-1:0]      divisor;
    logic [WIDTH+1:0]      difference;
    logic                  fits;

    assign difference = {1'b0, remainder} - {2'b00, divisor};
    assign fits = !difference[WIDTH+1];

    // control
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            remaining <= '0;
            done      <= 1'b0;
        end else begin
            done <= (remaining == COUNT_BITS'(1));
            if (start) begin
                remaining <= COUNT_BITS'(QUOTIENT_BITS);
            end else if (remaining != '0) begin
                remaining <= remaining - 1'b1;
            end
        end
    end

    // datapath
    always_ff @(posedge clk) begin
        if (start) begin
            remainder <= {1'b0, numerator};
            divisor   <= denominator;
        end else if (remaining != '0) begin
            remainder <= fits ? {difference[WIDTH-1:0], 1'b0} : {remainder[WIDTH-1:0], 1'b0};
            quotient  <= {quotient[QUOTIENT_BITS-2:0], fits};
        end
    end

endmodule
