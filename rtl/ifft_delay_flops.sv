// Fixed delay line in flops for the short feedback delays
module ifft_delay_flops #(
    parameter int WIDTH = 16,
    parameter int DEPTH = 1
) (
    input  logic             clk,
    input  logic [WIDTH-1:0] data_in,
    output logic [WIDTH-1:0] data_out
);

    logic [WIDTH-1:0] stages [DEPTH];

    always_ff @(posedge clk) begin
        stages[0] <= data_in;
        for (int k = 1; k < DEPTH; k++) begin
            stages[k] <= stages[k-1];
        end
    end

    assign data_out = stages[DEPTH-1];

endmodule
