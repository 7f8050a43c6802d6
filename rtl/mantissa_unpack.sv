// Splits a subcarrier pair out of the walker's window and keeps the top 14 bits of each mantissa
module mantissa_unpack (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        item_pair,
    input  logic        item_first,
    input  logic [78:0] item_window,
    input  logic [2:0]  item_bit,
    input  logic [13:0] item_carrier,
    input  logic        item_done,
    input  logic        done_frame_end,
    input  logic        done_frame_ok,
    input  logic        done_fcs_error,
    input  logic        done_unmatched,
    input  logic        done_format_error,
    input  logic [4:0]  frame_width,
    input  logic [1:0]  frame_stride,
    input  logic [3:0]  frame_stream,
    input  logic [7:0]  frame_tag,
    input  logic [11:0] frame_subcarrier_start,
    output logic        pair_valid,
    output logic [31:0] pair_word0,
    output logic [31:0] pair_word1,
    output logic [14:0] pair_offset0,
    output logic [14:0] pair_offset1,
    output logic [1:0]  pair_stride,
    output logic [3:0]  pair_stream,
    output logic [7:0]  pair_tag,
    output logic        end_valid,
    output logic        end_frame_end,
    output logic        end_frame_ok,
    output logic        end_fcs_error,
    output logic        end_unmatched,
    output logic        end_format_error
);

    logic [3:0]  exponent_hold;
    logic [3:0]  exponent;
    logic [78:0] window;
    logic [63:0] field;
    logic [2:0]  width_index;
    logic [13:0] candidate [4][8];
    logic [13:0] mask [8];
    logic [13:0] mantissa [4];

    // Exponent byte leads the first pair of each PRB
    assign window = item_window << item_bit;
    assign exponent = item_first ? window[74:71] : exponent_hold;
    assign field = item_first ? window[70:7] : window[78:15];

    always_ff @(posedge clk) begin
        if (item_pair) begin
            exponent_hold <= exponent;
        end
    end

    // Mantissa i starts i * w bits into the field, for w = 9 to 16 (index w - 9)
    assign width_index = frame_width[2:0] - 3'd1;

    always_comb begin
        for (int index = 0; index < 8; index++) begin
            mask[index] = (index < 5) ? (14'h3FFF << (5 - index)) : 14'h3FFF;
            for (int part = 0; part < 4; part++) begin
                candidate[part][index] = field[63 - part * (index + 9) -: 14];
            end
        end
        for (int part = 0; part < 4; part++) begin
            mantissa[part] = candidate[part][width_index] & mask[width_index];
        end
    end

    // Pair register
    always_ff @(posedge clk) begin
        pair_word0 <= {exponent, mantissa[0], mantissa[1]};
        pair_word1 <= {exponent, mantissa[2], mantissa[3]};
        pair_offset0 <= {1'b0, item_carrier} - {3'd0, frame_subcarrier_start};
        pair_offset1 <= {1'b0, item_carrier[13:1], 1'b1} - {3'd0, frame_subcarrier_start};
        pair_stride <= frame_stride;
        pair_stream <= frame_stream;
        pair_tag <= frame_tag;
        end_frame_end <= done_frame_end;
        end_frame_ok <= done_frame_ok;
        end_fcs_error <= done_fcs_error;
        end_unmatched <= done_unmatched;
        end_format_error <= done_format_error;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pair_valid <= 1'b0;
            end_valid <= 1'b0;
        end else begin
            pair_valid <= item_pair;
            end_valid <= item_done;
        end
    end

endmodule
