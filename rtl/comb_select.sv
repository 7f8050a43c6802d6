// Picks the subcarriers of a pair that fall on the stream's comb and drives the parser outputs
module comb_select (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        pair_valid,
    input  logic [31:0] pair_word0,
    input  logic [31:0] pair_word1,
    input  logic [14:0] pair_offset0,
    input  logic [14:0] pair_offset1,
    input  logic [1:0]  pair_stride,
    input  logic [3:0]  pair_stream,
    input  logic [7:0]  pair_tag,
    input  logic        end_valid,
    input  logic        end_frame_end,
    input  logic        end_frame_ok,
    input  logic        end_fcs_error,
    input  logic        end_unmatched,
    input  logic        end_format_error,
    output logic [1:0]  sc_valid,
    output logic [3:0]  sc_stream,
    output logic [7:0]  sc_tag,
    output logic [7:0]  sc_pos0,
    output logic [7:0]  sc_pos1,
    output logic [31:0] sc_data0,
    output logic [31:0] sc_data1,
    output logic        frame_end,
    output logic        frame_ok,
    output logic [3:0]  frame_stream,
    output logic [7:0]  frame_tag,
    output logic        fcs_error,
    output logic        format_error,
    output logic        unmatched
);

    logic       hit0;
    logic       hit1;
    logic [7:0] position0;
    logic [7:0] position1;

    // On the comb when the offset is not negative, a multiple of the stride and below 256 strides
    function automatic logic on_comb(logic [14:0] offset, logic [1:0] stride);
        logic [14:0] low_mask;
        logic [14:0] high_mask;
        low_mask = ~(15'h7FFF << stride);
        high_mask = 15'h7FFF << (5'(stride) + 5'd8);
        return ((offset & low_mask) == 15'd0) && ((offset & high_mask) == 15'd0);
    endfunction

    assign hit0 = pair_valid && on_comb(pair_offset0, pair_stride);
    assign hit1 = pair_valid && on_comb(pair_offset1, pair_stride);
    assign position0 = 8'(pair_offset0 >> pair_stride);
    assign position1 = 8'(pair_offset1 >> pair_stride);

    // Slot 0 is filled first
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sc_valid <= 2'b00;
        end else begin
            sc_valid <= {hit0 & hit1, hit0 | hit1};
        end
    end

    always_ff @(posedge clk) begin
        sc_stream <= pair_stream;
        sc_tag <= pair_tag;
        sc_pos0 <= hit0 ? position0 : position1;
        sc_data0 <= hit0 ? pair_word0 : pair_word1;
        sc_pos1 <= position1;
        sc_data1 <= pair_word1;
    end

    // Frame outcome
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            frame_end <= 1'b0;
            fcs_error <= 1'b0;
            format_error <= 1'b0;
            unmatched <= 1'b0;
        end else begin
            frame_end <= end_valid & end_frame_end;
            fcs_error <= end_valid & end_fcs_error;
            format_error <= end_valid & end_format_error;
            unmatched <= end_valid & end_unmatched;
        end
    end

    always_ff @(posedge clk) begin
        frame_ok <= end_frame_ok;
        frame_stream <= pair_stream;
        frame_tag <= pair_tag;
    end

endmodule
