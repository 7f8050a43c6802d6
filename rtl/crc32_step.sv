// IEEE 802.3 CRC-32 over one 64-bit word, byte 0 in bits [63:56], each byte least significant bit first
module crc32_step (
    input  logic [31:0] crc_in,
    input  logic [63:0] data,
    output logic [31:0] crc_out
);

    // Input selection of every output bit (96 bits each, {crc_in, data}), found by running the
    // bit-serial CRC on unit vectors. Each output is then a plain XOR reduction, which synthesis
    // builds as a balanced tree.
    function automatic logic [32*96-1:0] selections();
        logic [32*96-1:0] state;
        logic [95:0]      feedback;
        for (int bit_index = 0; bit_index < 32; bit_index++) begin
            state[96*bit_index +: 96] = 96'd1 << (64 + bit_index);
        end
        for (int byte_index = 0; byte_index < 8; byte_index++) begin
            for (int bit_index = 0; bit_index < 8; bit_index++) begin
                feedback = state[95:0] ^ (96'd1 << (56 - 8 * byte_index + bit_index));
                for (int out_index = 0; out_index < 31; out_index++) begin
                    state[96*out_index +: 96] = state[96*(out_index+1) +: 96]
                                              ^ (((32'hEDB88320 >> out_index) & 1) != 0 ? feedback : 96'd0);
                end
                state[96*31 +: 96] = feedback;
            end
        end
        return state;
    endfunction

    localparam logic [32*96-1:0] SELECT = selections();

    always_comb begin
        for (int out_index = 0; out_index < 32; out_index++) begin
            crc_out[out_index] = ^({crc_in, data} & SELECT[96*out_index +: 96]);
        end
    end

endmodule
