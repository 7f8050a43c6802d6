// Two-flop synchroniser, one per bit
module sync_cell #(
    parameter int WIDTH = 1
) (
    input  logic             clk,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);

    logic [WIDTH-1:0] stage1_q;
    logic [WIDTH-1:0] stage2_q;

    // No reset here: the first stage must take the foreign register directly,
    // and every source register is itself reset.
    always_ff @(posedge clk) begin
        stage1_q <= d;
        stage2_q <= stage1_q;
    end

    assign q = stage2_q;

endmodule
