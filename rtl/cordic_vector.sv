// Phase of (in_x, in_y) plus in_offset, in 2^-16 turn, by a sequential vectoring CORDIC.
// We fold the vector into the first quadrant, normalise it so that small inputs keep their precision,
// and run 16 iterations with 2 guard bits on x and y and 3 on the angle, each over two cycles (shift, then
// add). The quadrant is applied up front through the start angle and the sign of each step, so the angle
// register ends as the rounded phase.
module cordic_vector (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic [22:0] in_x,
    input  logic [22:0] in_y,
    input  logic [15:0] in_offset,
    output logic        done,
    output logic [15:0] phase
);

    localparam int NORMALISE_STEPS = 22;
    localparam int ROTATE_CYCLES   = 32;

    typedef enum logic [1:0] {
        IDLE,
        NORMALISE,
        ROTATE
    } state_t;

    state_t      state;
    logic [4:0]  count;
    logic [26:0] x;
    logic signed [25:0] y;
    logic [18:0] angle;
    logic        flip;

    // sequencing
    logic last_rotation;

    assign last_rotation = (state == ROTATE) && (count == 5'(ROTATE_CYCLES - 1));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
            count <= '0;
            done  <= 1'b0;
        end else begin
            done <= last_rotation;
            if (start) begin
                state <= NORMALISE;
                count <= '0;
            end else if ((state == NORMALISE) && (count == 5'(NORMALISE_STEPS - 1))) begin
                state <= ROTATE;
                count <= '0;
            end else if (last_rotation) begin
                state <= IDLE;
            end else if (state != IDLE) begin
                count <= count + 5'd1;
            end
        end
    end

    // arctangent of 2^-i in 2^-19 turn
    logic [3:0]  step;
    logic [16:0] arctangent;

    assign step = count[4:1];

    always_comb begin
        case (step)
            4'd0:    arctangent = 17'd65536;
            4'd1:    arctangent = 17'd38688;
            4'd2:    arctangent = 17'd20442;
            4'd3:    arctangent = 17'd10377;
            4'd4:    arctangent = 17'd5208;
            4'd5:    arctangent = 17'd2607;
            4'd6:    arctangent = 17'd1304;
            4'd7:    arctangent = 17'd652;
            4'd8:    arctangent = 17'd326;
            4'd9:    arctangent = 17'd163;
            4'd10:   arctangent = 17'd81;
            4'd11:   arctangent = 17'd41;
            4'd12:   arctangent = 17'd20;
            4'd13:   arctangent = 17'd10;
            4'd14:   arctangent = 17'd5;
            default: arctangent = 17'd3;
        endcase
    end

    // folded input
    // A zero vector is replaced by (1, 0) so that it settles at a phase of zero.
    logic [22:0] fold_x;
    logic [22:0] fold_y;

    assign fold_x = in_x[22] ? 23'(-in_x) : ((in_x | in_y) == '0) ? 23'd1 : in_x;
    assign fold_y = in_y[22] ? 23'(-in_y) : in_y;

    // shifted operands, complemented for a subtraction
    // The add cycle then needs a plain adder: a - b is formed as a + ~b with a carry in, and the carry
    // enters as the low bit of a one-bit-wider sum. The carries are registered with the operands, so
    // the sign of y, which drives every bit of the steps, stays off the adders' paths.
    logic               x_subtract;
    logic               y_subtract;
    logic               angle_subtract;
    logic        [26:0] x_step;
    logic        [25:0] y_step;
    logic        [18:0] angle_step;
    logic               x_carry;
    logic               y_carry;
    logic               angle_carry;

    assign x_subtract = y[25];
    assign y_subtract = !y[25];
    assign angle_subtract = (y[25] != flip);

    always_ff @(posedge clk) begin
        x_step      <= 27'(y >>> step) ^ {27{x_subtract}};
        y_step      <= 26'(x >> step) ^ {26{y_subtract}};
        angle_step  <= 19'(arctangent) ^ {19{angle_subtract}};
        x_carry     <= x_subtract;
        y_carry     <= y_subtract;
        angle_carry <= angle_subtract;
    end

    logic [27:0] x_sum;
    logic [26:0] y_sum;
    logic [19:0] angle_sum;

    assign x_sum = {x, 1'b1} + {x_step, x_carry};
    assign y_sum = {y, 1'b1} + {y_step, y_carry};
    assign angle_sum = {angle, 1'b1} + {angle_step, angle_carry};

    // iteration
    logic normalised;
    logic adding;

    assign normalised = x[24] || y[24];
    assign adding = (state == ROTATE) && count[0];

    // The start angle is the offset, plus half a turn for a negative x, plus half an output LSB so
    // that the final truncation to 16 bits rounds.
    logic [18:0] start_angle;

    assign start_angle = {in_offset[15] ^ in_x[22], in_offset[14:0], 3'd4};

    always_ff @(posedge clk) begin
        if (start) begin
            x     <= {2'b00, fold_x, 2'b00};
            y     <= {1'b0, fold_y, 2'b00};
            angle <= start_angle;
            flip  <= in_x[22] ^ in_y[22];
        end else if (state == NORMALISE) begin
            if (!normalised) begin
                x <= {x[25:0], 1'b0};
                y <= {y[24:0], 1'b0};
            end
        end else if (adding) begin
            x     <= x_sum[27:1];
            y     <= y_sum[26:1];
            angle <= angle_sum[19:1];
        end
    end

    assign phase = angle[18:3];

endmodule
