// One radix-2 butterfly of the single-path delay feedback transform. While the
// sample index has the DELAY bit clear the input goes into the delay line and the
// line's older contents go out; with the bit set the butterfly adds and subtracts
// against the delayed sample and feeds the difference back. SECOND selects BF2II,
// which multiplies the new sample by +j in the second half of each block.
module ifft_butterfly #(
    parameter int IN_WIDTH = 15,
    parameter int DELAY = 128,
    parameter bit SECOND = 1'b0,
    localparam int OUT_WIDTH = IN_WIDTH + 1
) (
    input  logic                        clk,
    input  logic                        rst_n,
    input  logic                        start,
    input  logic signed [IN_WIDTH-1:0]  in_i,
    input  logic signed [IN_WIDTH-1:0]  in_q,
    input  logic signed [OUT_WIDTH-1:0] delay_out_i,
    input  logic signed [OUT_WIDTH-1:0] delay_out_q,
    output logic signed [OUT_WIDTH-1:0] delay_in_i,
    output logic signed [OUT_WIDTH-1:0] delay_in_q,
    output logic                        next_start,
    output logic signed [OUT_WIDTH-1:0] out_i,
    output logic signed [OUT_WIDTH-1:0] out_q
);

    localparam int SELECT_BIT = $clog2(DELAY);
    localparam logic [7:0] NEXT_START_INDEX = 8'(DELAY);

    logic       active;
    logic [7:0] index;

    ifft_frame_counter u_counter (
        .clk   (clk),
        .rst_n (rst_n),
        .start (start),
        .active(active),
        .index (index)
    );

    logic combine;
    logic rotate;

    // the index rests at 0 between frames, so both selects pass there
    assign combine = index[SELECT_BIT];
    assign next_start = active & (index == NEXT_START_INDEX);

    if (SECOND) begin : g_rotate
        assign rotate = index[SELECT_BIT+1];
    end else begin : g_plain
        assign rotate = 1'b0;
    end

    // operands, with j*(p + jq) = -q + jp folded into the adder inputs
    logic signed [OUT_WIDTH-1:0] wide_i;
    logic signed [OUT_WIDTH-1:0] wide_q;
    logic [OUT_WIDTH-1:0]        sum_operand_i;
    logic [OUT_WIDTH-1:0]        sum_operand_q;
    logic [OUT_WIDTH-1:0]        difference_operand_i;
    logic [OUT_WIDTH-1:0]        difference_operand_q;

    assign wide_i = OUT_WIDTH'(in_i);
    assign wide_q = OUT_WIDTH'(in_q);
    assign sum_operand_i = rotate ? ~wide_q : wide_i;
    assign sum_operand_q = rotate ? wide_i : wide_q;
    assign difference_operand_i = ~sum_operand_i;
    assign difference_operand_q = ~sum_operand_q;

    logic [OUT_WIDTH-1:0] sum_i;
    logic [OUT_WIDTH-1:0] sum_q;
    logic [OUT_WIDTH-1:0] difference_i;
    logic [OUT_WIDTH-1:0] difference_q;

    dsp_adder #(.WIDTH(OUT_WIDTH)) u_sum_i (
        .a       (delay_out_i),
        .b       (sum_operand_i),
        .carry_in(rotate),
        .sum     (sum_i)
    );

    dsp_adder #(.WIDTH(OUT_WIDTH)) u_sum_q (
        .a       (delay_out_q),
        .b       (sum_operand_q),
        .carry_in(1'b0),
        .sum     (sum_q)
    );

    dsp_adder #(.WIDTH(OUT_WIDTH)) u_difference_i (
        .a       (delay_out_i),
        .b       (difference_operand_i),
        .carry_in(~rotate),
        .sum     (difference_i)
    );

    dsp_adder #(.WIDTH(OUT_WIDTH)) u_difference_q (
        .a       (delay_out_q),
        .b       (difference_operand_q),
        .carry_in(1'b1),
        .sum     (difference_q)
    );

    // feedback and output selection
    assign delay_in_i = combine ? difference_i : wide_i;
    assign delay_in_q = combine ? difference_q : wide_q;

    always_ff @(posedge clk) begin
        out_i <= combine ? sum_i : delay_out_i;
        out_q <= combine ? sum_q : delay_out_q;
    end

endmodule
