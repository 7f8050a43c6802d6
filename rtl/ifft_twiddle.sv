// Twiddle multiply between radix-2^2 stages, done with three multipliers. Stage one
// looks up C, S - C and C + S and encodes them in radix-4 Booth digits while it forms
// i + q, stage two reduces k1 = C(i + q), k2 = i(S - C) and k3 = q(C + S) to
// carry-save form, and stage three adds, rounds half up at bit 14 and saturates.
// The three-multiplier form also keeps the fanout of every operand bit near 20.
module ifft_twiddle #(
    parameter int WIDTH = 17,
    parameter int SIZE = 256
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    start,
    input  logic signed [WIDTH-1:0] in_i,
    input  logic signed [WIDTH-1:0] in_q,
    output logic                    next_start,
    output logic signed [WIDTH-1:0] out_i,
    output logic signed [WIDTH-1:0] out_q
);

    localparam int SUM_WIDTH = WIDTH + 16;
    localparam logic [SUM_WIDTH-1:0] ROUNDING = SUM_WIDTH'(1) << 13;
    localparam int DIGITS = 8;
    localparam int PRODUCT_ROWS = DIGITS + 1;

    logic       active;
    logic [7:0] index;

    ifft_frame_counter u_counter (
        .clk   (clk),
        .rst_n (rst_n),
        .start (start),
        .active(active),
        .index (index)
    );

    assign next_start = active & (index == 8'd2);

    // stage 1: coefficients from the ROM in Booth digits, and the sum i + q
    logic signed [15:0]       cosine;
    logic signed [15:0]       sine_minus_cosine;
    logic signed [15:0]       cosine_plus_sine;
    logic [3*DIGITS-1:0]      shared_digits;
    logic [3*DIGITS-1:0]      imag_digits;
    logic [3*DIGITS-1:0]      real_digits;
    logic [3*DIGITS-1:0]      shared_digits_q;
    logic [3*DIGITS-1:0]      imag_digits_q;
    logic [3*DIGITS-1:0]      real_digits_q;

    ifft_twiddle_rom #(.SIZE(SIZE)) u_rom (
        .index            (index[$clog2(SIZE)-1:0]),
        .cosine           (cosine),
        .sine_minus_cosine(sine_minus_cosine),
        .cosine_plus_sine (cosine_plus_sine)
    );

    dsp_booth_encode #(.WIDTH(16)) u_shared_encode (
        .value (cosine),
        .digits(shared_digits)
    );

    dsp_booth_encode #(.WIDTH(16)) u_imag_encode (
        .value (sine_minus_cosine),
        .digits(imag_digits)
    );

    dsp_booth_encode #(
        .WIDTH (16),
        .NEGATE(1'b1)
    ) u_real_encode (
        .value (cosine_plus_sine),
        .digits(real_digits)
    );

    logic [WIDTH:0]          pair_sum;
    logic signed [WIDTH:0]   pair_sum_q;
    logic signed [WIDTH-1:0] real_q;
    logic signed [WIDTH-1:0] imag_q;

    dsp_adder #(.WIDTH(WIDTH + 1)) u_pair_add (
        .a       ((WIDTH + 1)'(in_i)),
        .b       ((WIDTH + 1)'(in_q)),
        .carry_in(1'b0),
        .sum     (pair_sum)
    );

    always_ff @(posedge clk) begin
        shared_digits_q <= shared_digits;
        imag_digits_q <= imag_digits;
        real_digits_q <= real_digits;
        pair_sum_q <= pair_sum;
        real_q <= in_i;
        imag_q <= in_q;
    end

    // stage 2: k1 = C*(i + q), k2 = i*(S - C) and -k3 = -q*(C + S) as Booth rows,
    // reduced to carry-save form for real = k1 - k3 and imag = k1 + k2
    logic [PRODUCT_ROWS*SUM_WIDTH-1:0] shared_rows;
    logic [PRODUCT_ROWS*SUM_WIDTH-1:0] imag_only_rows;
    logic [PRODUCT_ROWS*SUM_WIDTH-1:0] real_only_rows;
    logic [SUM_WIDTH-1:0]              shared_correction;
    logic [SUM_WIDTH-1:0]              imag_correction;
    logic [SUM_WIDTH-1:0]              real_correction;
    logic [SUM_WIDTH-1:0]              real_constant;
    logic [SUM_WIDTH-1:0]              imag_constant;

    dsp_booth_rows #(
        .A_WIDTH(WIDTH + 1),
        .DIGITS (DIGITS),
        .WIDTH  (SUM_WIDTH)
    ) u_shared_product (
        .a         (pair_sum_q),
        .digits    (shared_digits_q),
        .rows      (shared_rows),
        .correction(shared_correction)
    );

    dsp_booth_rows #(
        .A_WIDTH(WIDTH),
        .DIGITS (DIGITS),
        .WIDTH  (SUM_WIDTH)
    ) u_imag_product (
        .a         (real_q),
        .digits    (imag_digits_q),
        .rows      (imag_only_rows),
        .correction(imag_correction)
    );

    dsp_booth_rows #(
        .A_WIDTH(WIDTH),
        .DIGITS (DIGITS),
        .WIDTH  (SUM_WIDTH)
    ) u_real_product (
        .a         (imag_q),
        .digits    (real_digits_q),
        .rows      (real_only_rows),
        .correction(real_correction)
    );

    // constants only, folded by synthesis
    assign real_constant = shared_correction + real_correction + ROUNDING;
    assign imag_constant = shared_correction + imag_correction + ROUNDING;

    logic [SUM_WIDTH-1:0] real_sum;
    logic [SUM_WIDTH-1:0] real_carry;
    logic [SUM_WIDTH-1:0] imag_sum;
    logic [SUM_WIDTH-1:0] imag_carry;

    dsp_compressor #(
        .ROWS (2 * PRODUCT_ROWS + 1),
        .WIDTH(SUM_WIDTH)
    ) u_real_tree (
        .rows ({real_constant, real_only_rows, shared_rows}),
        .sum  (real_sum),
        .carry(real_carry)
    );

    dsp_compressor #(
        .ROWS (2 * PRODUCT_ROWS + 1),
        .WIDTH(SUM_WIDTH)
    ) u_imag_tree (
        .rows ({imag_constant, imag_only_rows, shared_rows}),
        .sum  (imag_sum),
        .carry(imag_carry)
    );

    logic [SUM_WIDTH-1:0] real_sum_q;
    logic [SUM_WIDTH-1:0] real_carry_q;
    logic [SUM_WIDTH-1:0] imag_sum_q;
    logic [SUM_WIDTH-1:0] imag_carry_q;

    always_ff @(posedge clk) begin
        real_sum_q <= real_sum;
        real_carry_q <= real_carry;
        imag_sum_q <= imag_sum;
        imag_carry_q <= imag_carry;
    end

    // stage 3: carry-propagate add, shift by 14 and saturate
    logic [SUM_WIDTH-1:0] real_total;
    logic [SUM_WIDTH-1:0] imag_total;

    dsp_adder #(.WIDTH(SUM_WIDTH)) u_real_add (
        .a       (real_sum_q),
        .b       (real_carry_q),
        .carry_in(1'b0),
        .sum     (real_total)
    );

    dsp_adder #(.WIDTH(SUM_WIDTH)) u_imag_add (
        .a       (imag_sum_q),
        .b       (imag_carry_q),
        .carry_in(1'b0),
        .sum     (imag_total)
    );

    logic [WIDTH-1:0] real_saturated;
    logic [WIDTH-1:0] imag_saturated;

    dsp_saturate #(
        .IN_WIDTH (WIDTH + 2),
        .OUT_WIDTH(WIDTH)
    ) u_real_saturate (
        .value (real_total[SUM_WIDTH-1:14]),
        .result(real_saturated)
    );

    dsp_saturate #(
        .IN_WIDTH (WIDTH + 2),
        .OUT_WIDTH(WIDTH)
    ) u_imag_saturate (
        .value (imag_total[SUM_WIDTH-1:14]),
        .result(imag_saturated)
    );

    always_ff @(posedge clk) begin
        out_i <= real_saturated;
        out_q <= imag_saturated;
    end

endmodule
