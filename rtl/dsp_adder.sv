// Conditional-sum adder, a + b + carry_in modulo 2^WIDTH.
// We spell out the carry structure because synthesis maps a plain + to a ripple
// chain, and folds prefix trees back into one, which is too slow at 1 GHz beyond
// about 16 bits. Every group keeps its sums for a carry-in of 0 and of 1, and
// carry_in enters as an extra low bit so that it drives two gates, not a row of muxes.
module dsp_adder #(
    parameter int WIDTH = 16
) (
    input  logic [WIDTH-1:0] a,
    input  logic [WIDTH-1:0] b,
    input  logic             carry_in,
    output logic [WIDTH-1:0] sum
);

    localparam int LEVELS = $clog2(WIDTH + 1);
    localparam int PADDED = 1 << LEVELS;

    logic [PADDED-1:0] a_padded;
    logic [PADDED-1:0] b_padded;

    assign a_padded = PADDED'({a, carry_in});
    assign b_padded = PADDED'({b, carry_in});

    // group sums and carries for a carry-in of 0 and of 1
    logic [PADDED-1:0] sum_zero [LEVELS+1];
    logic [PADDED-1:0] sum_one [LEVELS+1];
    logic [PADDED-1:0] carry_zero [LEVELS+1];
    logic [PADDED-1:0] carry_one [LEVELS+1];

    assign sum_zero[0] = a_padded ^ b_padded;
    assign sum_one[0] = ~(a_padded ^ b_padded);
    assign carry_zero[0] = a_padded & b_padded;
    assign carry_one[0] = a_padded | b_padded;

    for (genvar level = 1; level <= LEVELS; level++) begin : g_level
        localparam int HALF = 1 << (level - 1);
        for (genvar group = 0; group < PADDED / (2 * HALF); group++) begin : g_group
            localparam int LOW = group * 2 * HALF;
            localparam int HIGH = LOW + HALF;
            localparam int LOW_CARRY = LOW + HALF - 1;
            localparam int HIGH_CARRY = HIGH + HALF - 1;
            localparam int OUT_CARRY = LOW + 2 * HALF - 1;
            assign sum_zero[level][LOW +: HALF] = sum_zero[level-1][LOW +: HALF];
            assign sum_one[level][LOW +: HALF] = sum_one[level-1][LOW +: HALF];
            assign sum_zero[level][HIGH +: HALF] = carry_zero[level-1][LOW_CARRY] ? sum_one[level-1][HIGH +: HALF] : sum_zero[level-1][HIGH +: HALF];
            assign sum_one[level][HIGH +: HALF] = carry_one[level-1][LOW_CARRY] ? sum_one[level-1][HIGH +: HALF] : sum_zero[level-1][HIGH +: HALF];
            assign carry_zero[level][OUT_CARRY] = carry_zero[level-1][LOW_CARRY] ? carry_one[level-1][HIGH_CARRY] : carry_zero[level-1][HIGH_CARRY];
            assign carry_one[level][OUT_CARRY] = carry_one[level-1][LOW_CARRY] ? carry_one[level-1][HIGH_CARRY] : carry_zero[level-1][HIGH_CARRY];
        end
    end

    assign sum = sum_zero[LEVELS][WIDTH:1];

endmodule
