// Unit testbench of ifft256 against vectors from ifft_model.py
`timescale 1ps / 1ps
module ifft256_tb;

    localparam int MAX_CYCLES = 8192;
    localparam int MAX_FRAMES = 16;

    logic               clk = 1'b0;
    logic               rst_n = 1'b0;
    logic               in_valid = 1'b0;
    logic               in_first = 1'b0;
    logic signed [14:0] in_i = '0;
    logic signed [14:0] in_q = '0;
    logic               out_valid;
    logic               out_first;
    logic signed [22:0] out_i;
    logic signed [22:0] out_q;

    ifft256 dut (
        .clk      (clk),
        .rst_n    (rst_n),
        .in_valid (in_valid),
        .in_first (in_first),
        .in_i     (in_i),
        .in_q     (in_q),
        .out_valid(out_valid),
        .out_first(out_first),
        .out_i    (out_i),
        .out_q    (out_q)
    );

    always #500 clk = ~clk;

    logic [32:0] stimulus [MAX_CYCLES];
    logic [45:0] expected [MAX_FRAMES*256];
    logic [31:0] counts [2];
    string       directory;

    int cycle = 0;
    int errors = 0;
    int frames_in = 0;
    int frames_out = 0;
    int sample = -1;
    int latency = -1;
    int frames_since_reset = 0;
    int first_cycle [MAX_FRAMES];

    initial begin
        if (!$value$plusargs("vectors=%s", directory)) begin
            directory = "build/dsp_a/vectors";
        end
        $readmemh({directory, "/ifft_stimulus.hex"}, stimulus);
        $readmemh({directory, "/ifft_expected.hex"}, expected);
        $readmemh({directory, "/ifft_counts.hex"}, counts);
        repeat (4) @(negedge clk);
        for (int k = 0; k < int'(counts[0]); k++) begin
            rst_n = ~stimulus[k][32];
            in_valid = stimulus[k][31];
            in_first = stimulus[k][30];
            in_i = stimulus[k][29:15];
            in_q = stimulus[k][14:0];
            @(negedge clk);
        end
        in_valid = 1'b0;
        in_first = 1'b0;
        repeat (300) @(negedge clk);
        if (frames_out != int'(counts[1])) begin
            $display("ERROR: %0d of %0d frames came out", frames_out, counts[1]);
            errors++;
        end
        if (sample != -1) begin
            $display("ERROR: last frame ended after %0d samples", sample);
            errors++;
        end
        $display("ifft256: %0d frames, latency %0d cycles from in_first to out_first, %0d errors", frames_out, latency, errors);
        if (errors == 0) begin
            $display("UNIT PASS");
        end else begin
            $display("UNIT FAIL");
        end
        $finish;
    end

    // inputs change at the falling edge, and every check samples the cycle that ends at the rising edge
    always @(posedge clk) begin
        cycle++;
        if (!rst_n) begin
            // frames in flight are lost in a reset
            frames_in = frames_out;
            frames_since_reset = 0;
            if (sample != -1) begin
                $display("ERROR: reset cut an output frame at cycle %0d", cycle);
                errors++;
            end
        end else begin
            if ((^{out_valid, out_first}) === 1'bx) begin
                $display("ERROR: unknown out_valid or out_first at cycle %0d", cycle);
                errors++;
            end
            if (in_valid && in_first) begin
                first_cycle[frames_in] = cycle;
                frames_in++;
            end
            if (out_first && !out_valid) begin
                $display("ERROR: out_first without out_valid at cycle %0d", cycle);
                errors++;
            end
            if (out_valid) begin
                if (out_first) begin
                    if (sample != -1) begin
                        $display("ERROR: frame %0d restarted after %0d samples", frames_out, sample);
                        errors++;
                    end
                    if (frames_out >= frames_in) begin
                        $display("ERROR: output frame without an input frame at cycle %0d", cycle);
                        errors++;
                    end else if (latency < 0) begin
                        latency = cycle - first_cycle[frames_out];
                    end else if (cycle - first_cycle[frames_out] != latency) begin
                        $display("ERROR: frame %0d latency %0d, expected %0d", frames_out, cycle - first_cycle[frames_out], latency);
                        errors++;
                    end
                    sample = 0;
                end
                if (sample < 0) begin
                    $display("ERROR: out_valid outside a frame at cycle %0d", cycle);
                    errors++;
                end else begin
                    if ({out_i, out_q} !== expected[frames_out*256 + sample]) begin
                        if (errors < 20) begin
                            $display("ERROR: frame %0d sample %0d: got %0d %0d, expected %0d %0d", frames_out, sample,
                                     out_i, out_q, $signed(expected[frames_out*256 + sample][45:23]),
                                     $signed(expected[frames_out*256 + sample][22:0]));
                        end
                        errors++;
                    end
                    sample++;
                    if (sample == 256) begin
                        sample = -1;
                        frames_out++;
                        frames_since_reset++;
                    end
                end
            end else begin
                if (sample >= 0) begin
                    $display("ERROR: out_valid fell after %0d samples", sample);
                    errors++;
                    sample = -1;
                end
                // with zero input between frames, the output is zero there too once
                // the delay lines have been flushed by one frame
                if (frames_since_reset > 0 && (out_i !== 23'd0 || out_q !== 23'd0)) begin
                    if (errors < 20) begin
                        $display("ERROR: output %0d %0d between frames at cycle %0d", out_i, out_q, cycle);
                    end
                    errors++;
                end
            end
        end
    end

    // no register file may be read and written at one address on one edge
    always @(posedge clk) begin
        if (rst_n) begin
            if (dut.u_delay128.wen && dut.u_delay128.ren && dut.u_delay128.waddr == dut.u_delay128.raddr) begin
                $display("ERROR: delay 128 read and write of one address at cycle %0d", cycle);
                errors++;
            end
            if (dut.u_delay64.wen && dut.u_delay64.ren && dut.u_delay64.waddr == dut.u_delay64.raddr) begin
                $display("ERROR: delay 64 read and write of one address at cycle %0d", cycle);
                errors++;
            end
            if (dut.u_delay32.wen && dut.u_delay32.ren && dut.u_delay32.waddr == dut.u_delay32.raddr) begin
                $display("ERROR: delay 32 read and write of one address at cycle %0d", cycle);
                errors++;
            end
        end
    end

    initial begin
        #20ms;
        $display("ERROR: watchdog");
        $display("UNIT FAIL");
        $finish;
    end

endmodule
