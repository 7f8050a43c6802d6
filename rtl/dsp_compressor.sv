// Carry-save reduction of ROWS addends to a sum and a carry row, all modulo 2^WIDTH
module dsp_compressor #(
    parameter int ROWS = 3,
    parameter int WIDTH = 16
) (
    input  logic [ROWS*WIDTH-1:0] rows,
    output logic [WIDTH-1:0]      sum,
    output logic [WIDTH-1:0]      carry
);

    localparam int GROUPS = ROWS / 3;
    localparam int LEFT = ROWS % 3;
    localparam int NEXT_ROWS = 2 * GROUPS + LEFT;

    if (ROWS == 1) begin : g_single
        assign sum = rows;
        assign carry = '0;
    end else if (ROWS == 2) begin : g_pair
        assign sum = rows[WIDTH-1:0];
        assign carry = rows[2*WIDTH-1:WIDTH];
    end else begin : g_level
        logic [NEXT_ROWS*WIDTH-1:0] next_rows;

        // one level of full adders, three rows into two
        for (genvar group = 0; group < GROUPS; group++) begin : g_group
            logic [WIDTH-1:0] x;
            logic [WIDTH-1:0] y;
            logic [WIDTH-1:0] z;
            assign x = rows[(3*group)*WIDTH +: WIDTH];
            assign y = rows[(3*group+1)*WIDTH +: WIDTH];
            assign z = rows[(3*group+2)*WIDTH +: WIDTH];
            assign next_rows[(2*group)*WIDTH +: WIDTH] = x ^ y ^ z;
            assign next_rows[(2*group+1)*WIDTH +: WIDTH] = {((x[WIDTH-2:0] & y[WIDTH-2:0]) | (x[WIDTH-2:0] & z[WIDTH-2:0]) | (y[WIDTH-2:0] & z[WIDTH-2:0])), 1'b0};
        end

        if (LEFT > 0) begin : g_left
            assign next_rows[NEXT_ROWS*WIDTH-1:2*GROUPS*WIDTH] = rows[ROWS*WIDTH-1:3*GROUPS*WIDTH];
        end

        dsp_compressor #(
            .ROWS (NEXT_ROWS),
            .WIDTH(WIDTH)
        ) u_next (
            .rows (next_rows),
            .sum  (sum),
            .carry(carry)
        );
    end

endmodule
