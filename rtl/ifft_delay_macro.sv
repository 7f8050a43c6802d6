// Address and data sequencing for a feedback delay held in a two-port register file.
// The delay is ENTRIES samples, or 2 * ENTRIES with PAIRED, where two samples share a
// word. The read address runs ahead of the write address (three entries, or two words
// when paired), so the ports never meet on one address, and the lead is taken up by the
// write-data and read-data registers around the macro.
module ifft_delay_macro #(
    parameter int ENTRIES = 64,
    parameter int WORD_WIDTH = 64,
    parameter int SAMPLE_WIDTH = 34,
    parameter bit PAIRED = 1'b0,
    localparam int ADDRESS_WIDTH = $clog2(ENTRIES),
    localparam int KEPT_WIDTH = PAIRED ? 2 * SAMPLE_WIDTH : SAMPLE_WIDTH
) (
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic [SAMPLE_WIDTH-1:0]  data_in,
    output logic [SAMPLE_WIDTH-1:0]  data_out,
    output logic                     write_enable,
    output logic [ADDRESS_WIDTH-1:0] write_address,
    output logic [WORD_WIDTH-1:0]    write_data,
    output logic                     read_enable,
    output logic [ADDRESS_WIDTH-1:0] read_address,
    input  logic [WORD_WIDTH-1:0]    read_data
);

    logic [SAMPLE_WIDTH-1:0] newer;
    logic [KEPT_WIDTH-1:0]   read_word;

    always_ff @(posedge clk) begin
        newer <= data_in;
        read_word <= read_data[KEPT_WIDTH-1:0];
    end

    if (PAIRED) begin : g_paired
        // one word every second cycle, written and read on the odd count
        logic [ADDRESS_WIDTH:0]  count;
        logic [SAMPLE_WIDTH-1:0] older;

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                count <= '0;
            end else begin
                count <= count + 1'b1;
            end
        end

        always_ff @(posedge clk) begin
            older <= newer;
        end

        assign write_enable = count[0];
        assign write_address = count[ADDRESS_WIDTH:1];
        assign write_data = {older, newer};
        assign read_enable = count[0];
        assign read_address = count[ADDRESS_WIDTH:1] + ADDRESS_WIDTH'(2);
        assign data_out = count[0] ? read_word[2*SAMPLE_WIDTH-1:SAMPLE_WIDTH] : read_word[SAMPLE_WIDTH-1:0];
    end else begin : g_single
        logic [ADDRESS_WIDTH-1:0] count;

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                count <= '0;
            end else begin
                count <= count + 1'b1;
            end
        end

        assign write_enable = 1'b1;
        assign write_address = count;
        assign write_data = WORD_WIDTH'(newer);
        assign read_enable = 1'b1;
        assign read_address = count + ADDRESS_WIDTH'(3);
        assign data_out = read_word;
    end

endmodule
