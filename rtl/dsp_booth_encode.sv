// Radix-4 Booth digits of a signed operand, {neg, two, one} per digit. NEGATE encodes -value.
module dsp_booth_encode #(
    parameter int WIDTH = 16,
    parameter bit NEGATE = 1'b0,
    localparam int DIGITS = WIDTH / 2
) (
    input  logic [WIDTH-1:0]    value,
    output logic [3*DIGITS-1:0] digits
);

    logic [WIDTH:0] extended;

    assign extended = {value, 1'b0};

    for (genvar k = 0; k < DIGITS; k++) begin : g_digit
        logic high;
        logic middle;
        logic low;
        assign high = extended[2*k+2];
        assign middle = extended[2*k+1];
        assign low = extended[2*k];
        assign digits[3*k] = middle ^ low;
        assign digits[3*k+1] = (high & ~middle & ~low) | (~high & middle & low);
        assign digits[3*k+2] = high ^ NEGATE;
    end

endmodule
