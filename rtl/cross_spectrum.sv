// Conjugate cross-spectrum X * conj(R), rounded half up by 2^9 and saturated to
// 15 bits, with three multipliers. Four register stages: inputs, pre-adds with the
// multipliers in Booth digits, products in carry-save form, and the rounded result,
// which is held at zero between frames.
module cross_spectrum (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               norm_valid,
    input  logic               norm_first,
    input  logic signed [11:0] norm_x_i,
    input  logic signed [11:0] norm_x_q,
    input  logic signed [11:0] norm_r_i,
    input  logic signed [11:0] norm_r_q,
    output logic               in_valid,
    output logic               in_first,
    output logic signed [14:0] in_i,
    output logic signed [14:0] in_q
);

    localparam int SUM_WIDTH = 25;
    localparam logic [SUM_WIDTH-1:0] ROUNDING = SUM_WIDTH'(1) << 8;
    localparam int PRODUCT_ROWS = 7;

    // input registers
    logic               valid_in;
    logic               first_in;
    logic signed [11:0] x_i;
    logic signed [11:0] x_q;
    logic signed [11:0] r_i;
    logic signed [11:0] r_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid_in <= 1'b0;
            first_in <= 1'b0;
        end else begin
            valid_in <= norm_valid;
            first_in <= norm_valid & norm_first;
        end
    end

    always_ff @(posedge clk) begin
        x_i <= norm_x_i;
        x_q <= norm_x_q;
        r_i <= norm_r_i;
        r_q <= norm_r_q;
    end

    // pre-adds, for zi = xi*(ri - rq) + rq*(xi + xq) and zq = xi*(ri - rq) + ri*(xq - xi)
    logic [12:0] r_difference;
    logic [12:0] x_sum;
    logic [12:0] x_difference;

    dsp_adder #(.WIDTH(13)) u_r_difference (
        .a       (13'(r_i)),
        .b       (~13'(r_q)),
        .carry_in(1'b1),
        .sum     (r_difference)
    );

    dsp_adder #(.WIDTH(13)) u_x_sum (
        .a       (13'(x_i)),
        .b       (13'(x_q)),
        .carry_in(1'b0),
        .sum     (x_sum)
    );

    dsp_adder #(.WIDTH(13)) u_x_difference (
        .a       (13'(x_q)),
        .b       (~13'(x_i)),
        .carry_in(1'b1),
        .sum     (x_difference)
    );

    // Booth digits of the three multipliers
    logic [17:0] shared_digits;
    logic [17:0] real_digits;
    logic [17:0] imag_digits;

    dsp_booth_encode #(.WIDTH(12)) u_shared_encode (
        .value (x_i),
        .digits(shared_digits)
    );

    dsp_booth_encode #(.WIDTH(12)) u_real_encode (
        .value (r_q),
        .digits(real_digits)
    );

    dsp_booth_encode #(.WIDTH(12)) u_imag_encode (
        .value (r_i),
        .digits(imag_digits)
    );

    logic               valid_added;
    logic               first_added;
    logic signed [12:0] r_difference_q;
    logic signed [12:0] x_sum_q;
    logic signed [12:0] x_difference_q;
    logic [17:0]        shared_digits_q;
    logic [17:0]        real_digits_q;
    logic [17:0]        imag_digits_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid_added <= 1'b0;
            first_added <= 1'b0;
        end else begin
            valid_added <= valid_in;
            first_added <= first_in;
        end
    end

    always_ff @(posedge clk) begin
        r_difference_q <= r_difference;
        x_sum_q <= x_sum;
        x_difference_q <= x_difference;
        shared_digits_q <= shared_digits;
        real_digits_q <= real_digits;
        imag_digits_q <= imag_digits;
    end

    // products as Booth rows, reduced to carry-save form
    logic [PRODUCT_ROWS*SUM_WIDTH-1:0] shared_rows;
    logic [PRODUCT_ROWS*SUM_WIDTH-1:0] real_only_rows;
    logic [PRODUCT_ROWS*SUM_WIDTH-1:0] imag_only_rows;
    logic [SUM_WIDTH-1:0]              shared_correction;
    logic [SUM_WIDTH-1:0]              real_correction;
    logic [SUM_WIDTH-1:0]              imag_correction;
    logic [SUM_WIDTH-1:0]              real_constant;
    logic [SUM_WIDTH-1:0]              imag_constant;

    dsp_booth_rows #(
        .A_WIDTH(13),
        .DIGITS (6),
        .WIDTH  (SUM_WIDTH)
    ) u_shared_product (
        .a         (r_difference_q),
        .digits    (shared_digits_q),
        .rows      (shared_rows),
        .correction(shared_correction)
    );

    dsp_booth_rows #(
        .A_WIDTH(13),
        .DIGITS (6),
        .WIDTH  (SUM_WIDTH)
    ) u_real_product (
        .a         (x_sum_q),
        .digits    (real_digits_q),
        .rows      (real_only_rows),
        .correction(real_correction)
    );

    dsp_booth_rows #(
        .A_WIDTH(13),
        .DIGITS (6),
        .WIDTH  (SUM_WIDTH)
    ) u_imag_product (
        .a         (x_difference_q),
        .digits    (imag_digits_q),
        .rows      (imag_only_rows),
        .correction(imag_correction)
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

    logic                 valid_product;
    logic                 first_product;
    logic [SUM_WIDTH-1:0] real_sum_q;
    logic [SUM_WIDTH-1:0] real_carry_q;
    logic [SUM_WIDTH-1:0] imag_sum_q;
    logic [SUM_WIDTH-1:0] imag_carry_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid_product <= 1'b0;
            first_product <= 1'b0;
        end else begin
            valid_product <= valid_added;
            first_product <= first_added;
        end
    end

    always_ff @(posedge clk) begin
        real_sum_q <= real_sum;
        real_carry_q <= real_carry;
        imag_sum_q <= imag_sum;
        imag_carry_q <= imag_carry;
    end

    // carry-propagate add, shift by 9 and saturate
    logic [SUM_WIDTH-1:0] real_total;
    logic [SUM_WIDTH-1:0] imag_total;
    logic [14:0]          real_saturated;
    logic [14:0]          imag_saturated;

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

    dsp_saturate #(
        .IN_WIDTH (SUM_WIDTH - 9),
        .OUT_WIDTH(15)
    ) u_real_saturate (
        .value (real_total[SUM_WIDTH-1:9]),
        .result(real_saturated)
    );

    dsp_saturate #(
        .IN_WIDTH (SUM_WIDTH - 9),
        .OUT_WIDTH(15)
    ) u_imag_saturate (
        .value (imag_total[SUM_WIDTH-1:9]),
        .result(imag_saturated)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
            in_first <= 1'b0;
            in_i <= '0;
            in_q <= '0;
        end else begin
            in_valid <= valid_product;
            in_first <= first_product;
            in_i <= valid_product ? real_saturated : '0;
            in_q <= valid_product ? imag_saturated : '0;
        end
    end

endmodule
