// Frame check sequence of one frame. The data term of each word's CRC step is computed a cycle
// ahead of the feedback term, so the loop through the CRC register holds only the state matrix.
// Unused bytes of the last word are zeroed, and the residue is compared with the value that
// the good-frame residue takes after that many zero bytes.
module fcs_check (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        word_valid,
    input  logic        word_sop,
    input  logic        word_eop,
    input  logic [2:0]  word_empty,
    input  logic [63:0] word_data,
    output logic        fcs_done,
    output logic        fcs_good
);

    logic [63:0] byte_mask;
    logic [31:0] data_term;
    logic [31:0] data_term_q;
    logic        valid_q;
    logic        sop_q;
    logic        eop_q;
    logic [2:0]  empty_q;
    logic [31:0] start_term;
    logic [31:0] state_term;
    logic [31:0] crc;
    logic        done_q;
    logic [2:0]  done_empty;
    logic [31:0] residue;

    // Data term
    // The all-ones start value enters as a constant in the first word's data term.
    always_comb begin
        for (int byte_index = 0; byte_index < 8; byte_index++) begin
            byte_mask[63 - 8 * byte_index -: 8] = {8{!word_eop || (byte_index < 8 - 32'(word_empty))}};
        end
    end

    crc32_step u_data_term (
        .crc_in (32'd0),
        .data   (word_data & byte_mask),
        .crc_out(data_term)
    );

    crc32_step u_start_term (
        .crc_in (32'hFFFFFFFF),
        .data   (64'd0),
        .crc_out(start_term)
    );

    always_ff @(posedge clk) begin
        data_term_q <= data_term ^ (word_sop ? start_term : 32'd0);
        sop_q <= word_sop;
        eop_q <= word_eop;
        empty_q <= word_empty;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid_q <= 1'b0;
        end else begin
            valid_q <= word_valid;
        end
    end

    // CRC register
    crc32_step u_state_term (
        .crc_in (crc),
        .data   (64'd0),
        .crc_out(state_term)
    );

    always_ff @(posedge clk) begin
        if (valid_q) begin
            crc <= (sop_q ? 32'd0 : state_term) ^ data_term_q;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            done_q <= 1'b0;
        end else begin
            done_q <= valid_q & eop_q;
        end
    end

    always_ff @(posedge clk) begin
        done_empty <= empty_q;
    end

    // Good-frame residue 0xDEBB20E3 advanced through 0 to 7 zero bytes
    always_comb begin
        case (done_empty)
            3'd0: residue = 32'hDEBB20E3;
            3'd1: residue = 32'h39DD08E2;
            3'd2: residue = 32'h4E3D5E5C;
            3'd3: residue = 32'h62932081;
            3'd4: residue = 32'h9ADD2096;
            3'd5: residue = 32'h19F6EB51;
            3'd6: residue = 32'h1C759789;
            default: residue = 32'h94784E13;
        endcase
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fcs_done <= 1'b0;
        end else begin
            fcs_done <= done_q;
        end
    end

    always_ff @(posedge clk) begin
        fcs_good <= (crc == residue);
    end

endmodule
