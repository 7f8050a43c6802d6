// Approximate magnitude of one transform bin and its floating-point form
module magnitude_compress (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        in_valid,
    input  logic        in_first,
    input  logic [22:0] in_i,
    input  logic [22:0] in_q,
    output logic        out_valid,
    output logic        out_first,
    output logic [3:0]  out_exp,
    output logic [7:0]  out_mant
);

    logic [22:0] abs_i;
    logic [22:0] abs_q;
    logic [22:0] major;
    logic [20:0] minor_share;
    logic [20:0] i_share;
    logic [20:0] q_share;
    logic [22:0] magnitude;
    logic [3:0]  exponent;
    logic [2:0]  valid_pipe;
    logic [2:0]  first_pipe;

    // absolute values
    always_ff @(posedge clk) begin
        abs_i <= in_i[22] ? 23'(-in_i) : in_i;
        abs_q <= in_q[22] ? 23'(-in_q) : in_q;
    end

    // larger value and 3/8 of the smaller
    // Both 3/8 terms are formed while the comparison settles, so this stage holds one adder depth.
    assign i_share = abs_i[22:2] + {1'b0, abs_i[22:3]};
    assign q_share = abs_q[22:2] + {1'b0, abs_q[22:3]};

    always_ff @(posedge clk) begin
        if (abs_i >= abs_q) begin
            major       <= abs_i;
            minor_share <= q_share;
        end else begin
            major       <= abs_q;
            minor_share <= i_share;
        end
    end

    // max + min/4 + min/8
    always_ff @(posedge clk) begin
        magnitude <= major + 23'(minor_share);
    end

    // exponent and mantissa
    always_comb begin
        exponent = 4'd0;
        for (int position = 8; position < 23; position++) begin
            if (magnitude[position]) begin
                exponent = 4'(position - 7);
            end
        end
    end

    always_ff @(posedge clk) begin
        out_exp  <= exponent;
        out_mant <= 8'(magnitude >> exponent);
    end

    // frame flags
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid_pipe <= '0;
            out_valid  <= 1'b0;
        end else begin
            valid_pipe <= {valid_pipe[1:0], in_valid};
            out_valid  <= valid_pipe[2];
        end
    end

    always_ff @(posedge clk) begin
        first_pipe <= {first_pipe[1:0], in_first};
        out_first  <= first_pipe[2];
    end

endmodule
