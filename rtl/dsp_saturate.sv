// Two's complement saturation from IN_WIDTH to OUT_WIDTH bits
module dsp_saturate #(
    parameter int IN_WIDTH = 18,
    parameter int OUT_WIDTH = 16
) (
    input  logic [IN_WIDTH-1:0]  value,
    output logic [OUT_WIDTH-1:0] result
);

    logic overflow;

    assign overflow = (value[IN_WIDTH-1:OUT_WIDTH-1] != {(IN_WIDTH-OUT_WIDTH+1){1'b0}}) & (value[IN_WIDTH-1:OUT_WIDTH-1] != {(IN_WIDTH-OUT_WIDTH+1){1'b1}});
    assign result = overflow ? {value[IN_WIDTH-1], {(OUT_WIDTH-1){~value[IN_WIDTH-1]}}} : value[OUT_WIDTH-1:0];

endmodule
