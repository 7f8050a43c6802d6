// Sample index of a 256-sample frame, restarted by a pulse the cycle before sample 0
module ifft_frame_counter (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       start,
    output logic       active,
    output logic [7:0] index
);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            active <= 1'b0;
            index <= 8'd0;
        end else if (start) begin
            active <= 1'b1;
            index <= 8'd0;
        end else if (active) begin
            active <= (index != 8'd255);
            index <= index + 8'd1;
        end
    end

endmodule
