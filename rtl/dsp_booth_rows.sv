// Partial-product rows of a signed product a * b from the radix-4 Booth digits of b.
// Each row is the selected multiple of a in ones' complement with its sign bit
// inverted; the +1 of a negative digit sits in the next row, below its first bit,
// and the last one gets a row of its own. The rows plus correction equal the
// product modulo 2^WIDTH, so callers fold correction into their constant row.
module dsp_booth_rows #(
    parameter int A_WIDTH = 13,
    parameter int DIGITS = 6,
    parameter int WIDTH = 25,
    localparam int ROWS = DIGITS + 1
) (
    input  logic signed [A_WIDTH-1:0] a,
    input  logic [3*DIGITS-1:0]       digits,
    output logic [ROWS*WIDTH-1:0]     rows,
    output logic [WIDTH-1:0]          correction
);

    function automatic logic [WIDTH-1:0] sign_correction();
        logic [WIDTH-1:0] total;
        total = '0;
        for (int k = 0; k < DIGITS; k++) begin
            total = total - (WIDTH'(1) << (A_WIDTH + 2 * k));
        end
        return total;
    endfunction

    assign correction = sign_correction();

    logic [A_WIDTH:0] single;
    logic [A_WIDTH:0] double;

    assign single = {a[A_WIDTH-1], a};
    assign double = {a, 1'b0};

    for (genvar k = 0; k < DIGITS; k++) begin : g_row
        logic             one;
        logic             two;
        logic             negative;
        logic [A_WIDTH:0] multiple;
        logic [A_WIDTH:0] bits;

        assign one = digits[3*k];
        assign two = digits[3*k+1];
        assign negative = digits[3*k+2];
        assign multiple = ({(A_WIDTH+1){one}} & single) | ({(A_WIDTH+1){two}} & double);
        assign bits = {~(multiple[A_WIDTH] ^ negative), multiple[A_WIDTH-1:0] ^ {A_WIDTH{negative}}};

        if (k == 0) begin : g_first
            assign rows[0 +: WIDTH] = WIDTH'(bits);
        end else begin : g_next
            logic previous_negative;
            assign previous_negative = digits[3*(k-1)+2];
            assign rows[k*WIDTH +: WIDTH] = WIDTH'({bits, 1'b0, previous_negative}) << (2 * k - 2);
        end
    end

    assign rows[DIGITS*WIDTH +: WIDTH] = WIDTH'(digits[3*(DIGITS-1)+2]) << (2 * DIGITS - 2);

endmodule
