// Finds the correlation peak of each transform frame and its fractional position.
// The bins arrive bit-reversed, so the 128 even bins pass first and are kept in a flop table; while the odd
// bins pass we capture the two odd neighbours of the best even bin. After the last bin the winner's
// neighbours therefore come either from those captures or from the table, and a sequential divider
// finishes the parabolic fraction in time for the next frame.
module peak_search (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,
    input  logic        bin_valid,
    input  logic        bin_first,
    input  logic [22:0] bin_i,
    input  logic [22:0] bin_q,
    output logic        peak_valid,
    output logic [7:0]  peak_bin,
    output logic [8:0]  peak_frac,
    output logic [15:0] peak_delay,
    output logic [22:0] peak_i,
    output logic [22:0] peak_q,
    output logic [3:0]  peak_mag_exp,
    output logic [7:0]  peak_mag_mant
);

    // input register
    logic        input_valid;
    logic        input_first;
    logic [22:0] input_i;
    logic [22:0] input_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
        end else begin
            input_valid <= bin_valid;
        end
    end

    always_ff @(posedge clk) begin
        input_first <= bin_first;
        input_i     <= bin_i;
        input_q     <= bin_q;
    end

    // magnitude, with the raw value delayed alongside
    logic        scored_valid;
    logic        scored_first;
    logic [3:0]  scored_exp;
    logic [7:0]  scored_mant;
    logic [3:0][45:0] raw_delay;

    magnitude_compress u_magnitude (
        .clk      (clk),
        .rst_n    (rst_n),
        .in_valid (input_valid),
        .in_first (input_first),
        .in_i     (input_i),
        .in_q     (input_q),
        .out_valid(scored_valid),
        .out_first(scored_first),
        .out_exp  (scored_exp),
        .out_mant (scored_mant)
    );

    always_ff @(posedge clk) begin
        raw_delay <= {raw_delay[2:0], input_i, input_q};
    end

    // output index and bin number
    logic [7:0]  next_index;
    logic [7:0]  index;
    logic [7:0]  scored_bin;
    logic [11:0] scored_value;

    assign index = scored_first ? 8'd0 : next_index;
    assign scored_value = {scored_exp, scored_mant};

    for (genvar position = 0; position < 8; position++) begin : g_bit_reverse
        assign scored_bin[position] = index[7 - position];
    end

    always_ff @(posedge clk) begin
        if (scored_valid) begin
            next_index <= index + 8'd1;
        end
    end

    // running arg-max
    logic        best_clk;
    logic        better;
    logic        take;
    logic [7:0]  best_bin;
    logic [11:0] best_value;
    logic [45:0] best_raw;

    // Comparing {exp, mant} is the same as comparing mant << exp, because a nonzero exponent
    // always comes with a mantissa of 128 or more.
    assign better = (scored_value > best_value) || ((scored_value == best_value) && (scored_bin < best_bin));
    assign take = scored_valid && (scored_first || better);

    clock_gate u_best_gate (
        .clk_in     (clk),
        .enable     (take),
        .test_enable(test_enable),
        .clk_out    (best_clk)
    );

    always_ff @(posedge best_clk) begin
        best_bin   <= scored_bin;
        best_value <= scored_value;
        best_raw   <= raw_delay[3];
    end

    // odd neighbours of the leading even bin
    // While the odd bins pass, the leader is the best even bin until an odd bin overtakes it. From then on
    // the even bin cannot win, so these captures are not used.
    logic [6:0]  best_below;
    logic [11:0] odd_left;
    logic [11:0] odd_right;

    assign best_below = best_bin[7:1] - 7'd1;

    always_ff @(posedge clk) begin
        if (scored_valid && index[7] && (scored_bin[7:1] == best_below)) begin
            odd_left <= scored_value;
        end
        if (scored_valid && index[7] && (scored_bin[7:1] == best_bin[7:1])) begin
            odd_right <= scored_value;
        end
    end

    // even-bin table, written in pairs
    // Entry n holds output index n, which is bin bitrev8(n). Two consecutive entries are written together
    // so that each clock gate covers 24 bits.
    logic [11:0]        held_value;
    logic [127:0][11:0] table_value;

    always_ff @(posedge clk) begin
        if (scored_valid && !index[7] && !index[0]) begin
            held_value <= scored_value;
        end
    end

    for (genvar pair = 0; pair < 64; pair++) begin : g_table
        logic        pair_clk;
        logic [23:0] pair_value;

        clock_gate u_pair_gate (
            .clk_in     (clk),
            .enable     (scored_valid && !index[7] && index[0] && (index[6:1] == 6'(pair))),
            .test_enable(test_enable),
            .clk_out    (pair_clk)
        );

        always_ff @(posedge pair_clk) begin
            pair_value <= {scored_value, held_value};
        end

        assign table_value[2 * pair]     = pair_value[11:0];
        assign table_value[2 * pair + 1] = pair_value[23:12];
    end

    // finishing sequence after the last bin
    logic [6:0] finish_step;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            finish_step <= '0;
        end else begin
            finish_step <= {finish_step[5:0], scored_valid && (index == 8'd255)};
        end
    end

    // frame result
    logic snapshot_clk;

    clock_gate u_snapshot_gate (
        .clk_in     (clk),
        .enable     (finish_step[0]),
        .test_enable(test_enable),
        .clk_out    (snapshot_clk)
    );

    always_ff @(posedge snapshot_clk) begin
        peak_bin      <= best_bin;
        peak_mag_exp  <= best_value[11:8];
        peak_mag_mant <= best_value[7:0];
        peak_i        <= best_raw[45:23];
        peak_q        <= best_raw[22:0];
    end

    // neighbour values
    // An odd peak has even neighbours, read from the table at the bit-reversed index. An even peak has
    // odd neighbours, which were captured as they passed. The table index is held predecoded (eight low
    // and sixteen high select lines), so that no select line drives more than sixteen gates.
    logic [6:0]  left_index;
    logic [6:0]  right_index;
    logic [6:0]  upper_half;
    logic [7:0]  read_low;
    logic [15:0] read_high;
    logic [11:0] table_read;
    logic [11:0] left_value;
    logic [11:0] right_value;

    assign upper_half = peak_bin[7:1] + 7'd1;

    for (genvar position = 0; position < 7; position++) begin : g_read_index
        assign left_index[position]  = best_bin[7 - position];
        assign right_index[position] = upper_half[6 - position];
    end

    always_ff @(posedge clk) begin
        if (finish_step[0]) begin
            read_low  <= 8'd1 << left_index[2:0];
            read_high <= 16'd1 << left_index[6:3];
        end
        if (finish_step[1]) begin
            read_low  <= 8'd1 << right_index[2:0];
            read_high <= 16'd1 << right_index[6:3];
        end
    end

    always_comb begin
        table_read = '0;
        for (int entry = 0; entry < 128; entry++) begin
            if (read_low[entry % 8] && read_high[entry / 8]) begin
                table_read = table_read | table_value[entry];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (finish_step[1]) begin
            left_value <= peak_bin[0] ? table_read : odd_left;
        end
        if (finish_step[2]) begin
            right_value <= peak_bin[0] ? table_read : odd_right;
        end
    end

    // expanded values c = mant << exp
    logic        level_clk;
    logic [22:0] left_level;
    logic [22:0] centre_level;
    logic [22:0] right_level;

    clock_gate u_level_gate (
        .clk_in     (clk),
        .enable     (finish_step[3]),
        .test_enable(test_enable),
        .clk_out    (level_clk)
    );

    always_ff @(posedge level_clk) begin
        left_level   <= 23'(left_value[7:0]) << left_value[11:8];
        centre_level <= 23'(peak_mag_mant) << peak_mag_exp;
        right_level  <= 23'(right_value[7:0]) << right_value[11:8];
    end

    // parabola terms
    // The peak is the global maximum, so both rises are never negative, and their sum (den) is never
    // smaller than their difference (d - a), which keeps the quotient within 0 to 128.
    logic        rise_clk;
    logic [22:0] left_rise;
    logic [22:0] right_rise;

    clock_gate u_rise_gate (
        .clk_in     (clk),
        .enable     (finish_step[4]),
        .test_enable(test_enable),
        .clk_out    (rise_clk)
    );

    always_ff @(posedge rise_clk) begin
        left_rise  <= centre_level - left_level;
        right_rise <= centre_level - right_level;
    end

    logic        term_clk;
    logic [23:0] spread;
    logic [23:0] slope;

    clock_gate u_term_gate (
        .clk_in     (clk),
        .enable     (finish_step[5]),
        .test_enable(test_enable),
        .clk_out    (term_clk)
    );

    always_ff @(posedge term_clk) begin
        spread <= 24'(left_rise) + 24'(right_rise);
        slope  <= 24'(left_rise) - 24'(right_rise);
    end

    // fraction
    // A flat top (den = 0) also has a zero numerator, so dividing by one gives the required zero fraction.
    logic [23:0] numerator;
    logic [23:0] denominator;
    logic        divide_done;
    logic [7:0]  quotient;

    assign numerator = slope[23] ? 24'(-slope) : slope;
    assign denominator = (spread == '0) ? 24'd1 : spread;

    sequential_divider #(
        .WIDTH        (24),
        .QUOTIENT_BITS(8)
    ) u_divider (
        .clk        (clk),
        .rst_n      (rst_n),
        .start      (finish_step[6]),
        .numerator  (numerator),
        .denominator(denominator),
        .done       (divide_done),
        .quotient   (quotient)
    );

    // fraction and delay
    // Only the negative limit of sat_16 can be reached (bin 128 with a negative fraction).
    logic        position_clk;
    logic [8:0]  frac_next;
    logic [16:0] delay_wide;

    assign frac_next = slope[23] ? 9'(-{1'b0, quotient}) : {1'b0, quotient};
    assign delay_wide = {peak_bin[7], peak_bin, 8'd0} + {{8{frac_next[8]}}, frac_next};

    clock_gate u_position_gate (
        .clk_in     (clk),
        .enable     (divide_done),
        .test_enable(test_enable),
        .clk_out    (position_clk)
    );

    always_ff @(posedge position_clk) begin
        peak_frac  <= frac_next;
        peak_delay <= (delay_wide[16] != delay_wide[15]) ? 16'h8000 : delay_wide[15:0];
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            peak_valid <= 1'b0;
        end else begin
            peak_valid <= divide_done;
        end
    end

endmodule
