// Exponent alignment: splits each entry into its two subcarriers and scales every mantissa
// to the half's largest exponent, rounded half up and saturated to 12 bits. Samples that the
// slot takes from the reference store bypass the arithmetic at the output stage.
module iq_normalize (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        entry_valid,
    input  logic        entry_first,
    input  logic [63:0] entry_x,
    input  logic [63:0] entry_r,
    input  logic [3:0]  x_max_exp,
    input  logic [3:0]  r_max_exp,
    input  logic        x_from_store,
    input  logic        r_from_store,
    input  logic [11:0] store_i,
    input  logic [11:0] store_q,

    output logic        norm_valid,
    output logic        norm_first,
    output logic [11:0] norm_x_i,
    output logic [11:0] norm_x_q,
    output logic [11:0] norm_r_i,
    output logic [11:0] norm_r_q
);

    // Subcarrier split, low half first
    logic        second;
    logic [31:0] x_high;
    logic [31:0] r_high;
    logic        hold_clk;

    clock_gate u_hold_gate (
        .clk_in     (clk),
        .enable     (entry_valid),
        .test_enable(scan_en),
        .clk_out    (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
        x_high <= entry_x[63:32];
        r_high <= entry_r[63:32];
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            second <= 1'b0;
        end else begin
            second <= entry_valid;
        end
    end

    logic [31:0] x_word;
    logic [31:0] r_word;
    logic        word_valid;

    assign x_word     = second ? x_high : entry_x[31:0];
    assign r_word     = second ? r_high : entry_r[31:0];
    assign word_valid = entry_valid || second;

    // Shift amount
    logic        valid_1;
    logic        first_1;
    logic [4:0]  x_shift;
    logic [4:0]  r_shift;
    logic [13:0] x_i_1;
    logic [13:0] x_q_1;
    logic [13:0] r_i_1;
    logic [13:0] r_q_1;
    logic        stage_1_clk;

    clock_gate u_stage_1_gate (
        .clk_in     (clk),
        .enable     (word_valid),
        .test_enable(scan_en),
        .clk_out    (stage_1_clk)
    );

    // The shift is taken modulo 32: an exponent more than two above the half's largest,
    // which only a bad frame can leave behind, then gives 0 like any shift of 14 or more.
    always_ff @(posedge stage_1_clk) begin
        x_shift <= {1'b0, x_max_exp} + 5'd2 - {1'b0, x_word[31:28]};
        r_shift <= {1'b0, r_max_exp} + 5'd2 - {1'b0, r_word[31:28]};
        x_i_1   <= x_word[27:14];
        x_q_1   <= x_word[13:0];
        r_i_1   <= r_word[27:14];
        r_q_1   <= r_word[13:0];
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid_1 <= 1'b0;
            first_1 <= 1'b0;
        end else begin
            valid_1 <= word_valid;
            first_1 <= entry_first;
        end
    end

    // Shift, keeping one fraction bit for the rounding
    logic        valid_2;
    logic        first_2;
    logic [14:0] x_i_2;
    logic [14:0] x_q_2;
    logic [14:0] r_i_2;
    logic [14:0] r_q_2;
    logic        stage_2_clk;

    clock_gate u_stage_2_gate (
        .clk_in     (clk),
        .enable     (valid_1),
        .test_enable(scan_en),
        .clk_out    (stage_2_clk)
    );

    always_ff @(posedge stage_2_clk) begin
        x_i_2 <= $signed({x_i_1, 1'b0}) >>> x_shift;
        x_q_2 <= $signed({x_q_1, 1'b0}) >>> x_shift;
        r_i_2 <= $signed({r_i_1, 1'b0}) >>> r_shift;
        r_q_2 <= $signed({r_q_1, 1'b0}) >>> r_shift;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid_2 <= 1'b0;
            first_2 <= 1'b0;
        end else begin
            valid_2 <= valid_1;
            first_2 <= first_1;
        end
    end

    // Round, saturate and pick the stored reference where the slot uses it
    function automatic logic [11:0] round_saturate(input logic [14:0] value);
        logic [15:0] rounded;
        rounded = ($signed({value[14], value}) + 16'sd1) >>> 1;
        if ($signed(rounded) > 16'sd2047) begin
            round_saturate = 12'h7ff;
        end else if ($signed(rounded) < -16'sd2048) begin
            round_saturate = 12'h800;
        end else begin
            round_saturate = rounded[11:0];
        end
    endfunction

    logic output_clk;

    clock_gate u_output_gate (
        .clk_in     (clk),
        .enable     (valid_2),
        .test_enable(scan_en),
        .clk_out    (output_clk)
    );

    always_ff @(posedge output_clk) begin
        norm_x_i <= x_from_store ? store_i : round_saturate(x_i_2);
        norm_x_q <= x_from_store ? store_q : round_saturate(x_q_2);
        norm_r_i <= r_from_store ? store_i : round_saturate(r_i_2);
        norm_r_q <= r_from_store ? store_q : round_saturate(r_q_2);
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            norm_valid <= 1'b0;
            norm_first <= 1'b0;
        end else begin
            norm_valid <= valid_2;
            norm_first <= first_2;
        end
    end

endmodule
