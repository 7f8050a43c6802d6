// 256-point inverse FFT, radix-2^2 single-path delay feedback, decimation in frequency.
// Every butterfly and twiddle stage runs its own frame counter, started by the stage
// before it, so the pipeline advances every cycle and frames may follow each other
// with any gap, none included. The three longest delays sit in register files.
module ifft256 (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               in_valid,
    input  logic               in_first,
    input  logic signed [14:0] in_i,
    input  logic signed [14:0] in_q,
    output logic               out_valid,
    output logic               out_first,
    output logic signed [22:0] out_i,
    output logic signed [22:0] out_q
);

    // input register
    logic signed [14:0] stage0_i;
    logic signed [14:0] stage0_q;
    logic               start0;

    always_ff @(posedge clk) begin
        stage0_i <= in_i;
        stage0_q <= in_q;
    end

    assign start0 = in_valid & in_first;

    // pair 1, M = 256: delays 128 and 64 in register files
    logic signed [15:0] stage1_i;
    logic signed [15:0] stage1_q;
    logic signed [15:0] delay1_in_i;
    logic signed [15:0] delay1_in_q;
    logic [31:0]        delay1_out;
    logic               start1;

    ifft_butterfly #(
        .IN_WIDTH(15),
        .DELAY   (128)
    ) u_stage1 (
        .clk        (clk),
        .rst_n      (rst_n),
        .start      (start0),
        .in_i       (stage0_i),
        .in_q       (stage0_q),
        .delay_out_i(delay1_out[31:16]),
        .delay_out_q(delay1_out[15:0]),
        .delay_in_i (delay1_in_i),
        .delay_in_q (delay1_in_q),
        .next_start (start1),
        .out_i      (stage1_i),
        .out_q      (stage1_q)
    );

    logic        delay128_wen;
    logic [5:0]  delay128_waddr;
    logic [63:0] delay128_wdata;
    logic        delay128_ren;
    logic [5:0]  delay128_raddr;
    logic [63:0] delay128_rdata;

    ifft_delay_macro #(
        .ENTRIES     (64),
        .WORD_WIDTH  (64),
        .SAMPLE_WIDTH(32),
        .PAIRED      (1'b1)
    ) u_delay128_control (
        .clk          (clk),
        .rst_n        (rst_n),
        .data_in      ({delay1_in_i, delay1_in_q}),
        .data_out     (delay1_out),
        .write_enable (delay128_wen),
        .write_address(delay128_waddr),
        .write_data   (delay128_wdata),
        .read_enable  (delay128_ren),
        .read_address (delay128_raddr),
        .read_data    (delay128_rdata)
    );

    regfile_64x64 u_delay128 (
        .wclk (clk),
        .wen  (delay128_wen),
        .waddr(delay128_waddr),
        .wdata(delay128_wdata),
        .rclk (clk),
        .ren  (delay128_ren),
        .raddr(delay128_raddr),
        .rdata(delay128_rdata)
    );

    logic signed [16:0] stage2_i;
    logic signed [16:0] stage2_q;
    logic signed [16:0] delay2_in_i;
    logic signed [16:0] delay2_in_q;
    logic [33:0]        delay2_out;
    logic               start2;

    ifft_butterfly #(
        .IN_WIDTH(16),
        .DELAY   (64),
        .SECOND  (1'b1)
    ) u_stage2 (
        .clk        (clk),
        .rst_n      (rst_n),
        .start      (start1),
        .in_i       (stage1_i),
        .in_q       (stage1_q),
        .delay_out_i(delay2_out[33:17]),
        .delay_out_q(delay2_out[16:0]),
        .delay_in_i (delay2_in_i),
        .delay_in_q (delay2_in_q),
        .next_start (start2),
        .out_i      (stage2_i),
        .out_q      (stage2_q)
    );

    logic        delay64_wen;
    logic [5:0]  delay64_waddr;
    logic [63:0] delay64_wdata;
    logic        delay64_ren;
    logic [5:0]  delay64_raddr;
    logic [63:0] delay64_rdata;

    ifft_delay_macro #(
        .ENTRIES     (64),
        .WORD_WIDTH  (64),
        .SAMPLE_WIDTH(34)
    ) u_delay64_control (
        .clk          (clk),
        .rst_n        (rst_n),
        .data_in      ({delay2_in_i, delay2_in_q}),
        .data_out     (delay2_out),
        .write_enable (delay64_wen),
        .write_address(delay64_waddr),
        .write_data   (delay64_wdata),
        .read_enable  (delay64_ren),
        .read_address (delay64_raddr),
        .read_data    (delay64_rdata)
    );

    regfile_64x64 u_delay64 (
        .wclk (clk),
        .wen  (delay64_wen),
        .waddr(delay64_waddr),
        .wdata(delay64_wdata),
        .rclk (clk),
        .ren  (delay64_ren),
        .raddr(delay64_raddr),
        .rdata(delay64_rdata)
    );

    logic signed [16:0] twiddle1_i;
    logic signed [16:0] twiddle1_q;
    logic               start3;

    ifft_twiddle #(
        .WIDTH(17),
        .SIZE (256)
    ) u_twiddle1 (
        .clk       (clk),
        .rst_n     (rst_n),
        .start     (start2),
        .in_i      (stage2_i),
        .in_q      (stage2_q),
        .next_start(start3),
        .out_i     (twiddle1_i),
        .out_q     (twiddle1_q)
    );

    // pair 2, M = 64: delay 32 in a register file, delay 16 in flops
    logic signed [17:0] stage3_i;
    logic signed [17:0] stage3_q;
    logic signed [17:0] delay3_in_i;
    logic signed [17:0] delay3_in_q;
    logic [35:0]        delay3_out;
    logic               start4;

    ifft_butterfly #(
        .IN_WIDTH(17),
        .DELAY   (32)
    ) u_stage3 (
        .clk        (clk),
        .rst_n      (rst_n),
        .start      (start3),
        .in_i       (twiddle1_i),
        .in_q       (twiddle1_q),
        .delay_out_i(delay3_out[35:18]),
        .delay_out_q(delay3_out[17:0]),
        .delay_in_i (delay3_in_i),
        .delay_in_q (delay3_in_q),
        .next_start (start4),
        .out_i      (stage3_i),
        .out_q      (stage3_q)
    );

    logic        delay32_wen;
    logic [4:0]  delay32_waddr;
    logic [45:0] delay32_wdata;
    logic        delay32_ren;
    logic [4:0]  delay32_raddr;
    logic [45:0] delay32_rdata;

    ifft_delay_macro #(
        .ENTRIES     (32),
        .WORD_WIDTH  (46),
        .SAMPLE_WIDTH(36)
    ) u_delay32_control (
        .clk          (clk),
        .rst_n        (rst_n),
        .data_in      ({delay3_in_i, delay3_in_q}),
        .data_out     (delay3_out),
        .write_enable (delay32_wen),
        .write_address(delay32_waddr),
        .write_data   (delay32_wdata),
        .read_enable  (delay32_ren),
        .read_address (delay32_raddr),
        .read_data    (delay32_rdata)
    );

    regfile_32x46 u_delay32 (
        .wclk (clk),
        .wen  (delay32_wen),
        .waddr(delay32_waddr),
        .wdata(delay32_wdata),
        .rclk (clk),
        .ren  (delay32_ren),
        .raddr(delay32_raddr),
        .rdata(delay32_rdata)
    );

    logic signed [18:0] stage4_i;
    logic signed [18:0] stage4_q;
    logic signed [18:0] delay4_in_i;
    logic signed [18:0] delay4_in_q;
    logic [37:0]        delay4_out;
    logic               start5;

    ifft_butterfly #(
        .IN_WIDTH(18),
        .DELAY   (16),
        .SECOND  (1'b1)
    ) u_stage4 (
        .clk        (clk),
        .rst_n      (rst_n),
        .start      (start4),
        .in_i       (stage3_i),
        .in_q       (stage3_q),
        .delay_out_i(delay4_out[37:19]),
        .delay_out_q(delay4_out[18:0]),
        .delay_in_i (delay4_in_i),
        .delay_in_q (delay4_in_q),
        .next_start (start5),
        .out_i      (stage4_i),
        .out_q      (stage4_q)
    );

    ifft_delay_flops #(
        .WIDTH(38),
        .DEPTH(16)
    ) u_delay16 (
        .clk     (clk),
        .data_in ({delay4_in_i, delay4_in_q}),
        .data_out(delay4_out)
    );

    logic signed [18:0] twiddle2_i;
    logic signed [18:0] twiddle2_q;
    logic               start6;

    ifft_twiddle #(
        .WIDTH(19),
        .SIZE (64)
    ) u_twiddle2 (
        .clk       (clk),
        .rst_n     (rst_n),
        .start     (start5),
        .in_i      (stage4_i),
        .in_q      (stage4_q),
        .next_start(start6),
        .out_i     (twiddle2_i),
        .out_q     (twiddle2_q)
    );

    // pair 3, M = 16: delays 8 and 4 in flops
    logic signed [19:0] stage5_i;
    logic signed [19:0] stage5_q;
    logic signed [19:0] delay5_in_i;
    logic signed [19:0] delay5_in_q;
    logic [39:0]        delay5_out;
    logic               start7;

    ifft_butterfly #(
        .IN_WIDTH(19),
        .DELAY   (8)
    ) u_stage5 (
        .clk        (clk),
        .rst_n      (rst_n),
        .start      (start6),
        .in_i       (twiddle2_i),
        .in_q       (twiddle2_q),
        .delay_out_i(delay5_out[39:20]),
        .delay_out_q(delay5_out[19:0]),
        .delay_in_i (delay5_in_i),
        .delay_in_q (delay5_in_q),
        .next_start (start7),
        .out_i      (stage5_i),
        .out_q      (stage5_q)
    );

    ifft_delay_flops #(
        .WIDTH(40),
        .DEPTH(8)
    ) u_delay8 (
        .clk     (clk),
        .data_in ({delay5_in_i, delay5_in_q}),
        .data_out(delay5_out)
    );

    logic signed [20:0] stage6_i;
    logic signed [20:0] stage6_q;
    logic signed [20:0] delay6_in_i;
    logic signed [20:0] delay6_in_q;
    logic [41:0]        delay6_out;
    logic               start8;

    ifft_butterfly #(
        .IN_WIDTH(20),
        .DELAY   (4),
        .SECOND  (1'b1)
    ) u_stage6 (
        .clk        (clk),
        .rst_n      (rst_n),
        .start      (start7),
        .in_i       (stage5_i),
        .in_q       (stage5_q),
        .delay_out_i(delay6_out[41:21]),
        .delay_out_q(delay6_out[20:0]),
        .delay_in_i (delay6_in_i),
        .delay_in_q (delay6_in_q),
        .next_start (start8),
        .out_i      (stage6_i),
        .out_q      (stage6_q)
    );

    ifft_delay_flops #(
        .WIDTH(42),
        .DEPTH(4)
    ) u_delay4 (
        .clk     (clk),
        .data_in ({delay6_in_i, delay6_in_q}),
        .data_out(delay6_out)
    );

    logic signed [20:0] twiddle3_i;
    logic signed [20:0] twiddle3_q;
    logic               start9;

    ifft_twiddle #(
        .WIDTH(21),
        .SIZE (16)
    ) u_twiddle3 (
        .clk       (clk),
        .rst_n     (rst_n),
        .start     (start8),
        .in_i      (stage6_i),
        .in_q      (stage6_q),
        .next_start(start9),
        .out_i     (twiddle3_i),
        .out_q     (twiddle3_q)
    );

    // pair 4, M = 4: delays 2 and 1 in flops, no twiddle
    logic signed [21:0] stage7_i;
    logic signed [21:0] stage7_q;
    logic signed [21:0] delay7_in_i;
    logic signed [21:0] delay7_in_q;
    logic [43:0]        delay7_out;
    logic               start10;

    ifft_butterfly #(
        .IN_WIDTH(21),
        .DELAY   (2)
    ) u_stage7 (
        .clk        (clk),
        .rst_n      (rst_n),
        .start      (start9),
        .in_i       (twiddle3_i),
        .in_q       (twiddle3_q),
        .delay_out_i(delay7_out[43:22]),
        .delay_out_q(delay7_out[21:0]),
        .delay_in_i (delay7_in_i),
        .delay_in_q (delay7_in_q),
        .next_start (start10),
        .out_i      (stage7_i),
        .out_q      (stage7_q)
    );

    ifft_delay_flops #(
        .WIDTH(44),
        .DEPTH(2)
    ) u_delay2 (
        .clk     (clk),
        .data_in ({delay7_in_i, delay7_in_q}),
        .data_out(delay7_out)
    );

    logic signed [22:0] delay8_in_i;
    logic signed [22:0] delay8_in_q;
    logic [45:0]        delay8_out;
    logic               start_output;

    ifft_butterfly #(
        .IN_WIDTH(22),
        .DELAY   (1),
        .SECOND  (1'b1)
    ) u_stage8 (
        .clk        (clk),
        .rst_n      (rst_n),
        .start      (start10),
        .in_i       (stage7_i),
        .in_q       (stage7_q),
        .delay_out_i(delay8_out[45:23]),
        .delay_out_q(delay8_out[22:0]),
        .delay_in_i (delay8_in_i),
        .delay_in_q (delay8_in_q),
        .next_start (start_output),
        .out_i      (out_i),
        .out_q      (out_q)
    );

    ifft_delay_flops #(
        .WIDTH(46),
        .DEPTH(1)
    ) u_delay1 (
        .clk     (clk),
        .data_in ({delay8_in_i, delay8_in_q}),
        .data_out(delay8_out)
    );

    // output framing
    logic [7:0] output_index;

    ifft_frame_counter u_output_counter (
        .clk   (clk),
        .rst_n (rst_n),
        .start (start_output),
        .active(out_valid),
        .index (output_index)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_first <= 1'b0;
        end else begin
            out_first <= start_output;
        end
    end

endmodule
