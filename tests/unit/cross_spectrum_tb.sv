// Unit testbench of cross_spectrum against vectors from ifft_model.py
`timescale 1ps / 1ps
module cross_spectrum_tb;

    localparam int MAX_CYCLES = 4096;
    localparam int LATENCY = 4;

    logic               clk = 1'b0;
    logic               rst_n = 1'b0;
    logic               norm_valid = 1'b0;
    logic               norm_first = 1'b0;
    logic signed [11:0] norm_x_i = '0;
    logic signed [11:0] norm_x_q = '0;
    logic signed [11:0] norm_r_i = '0;
    logic signed [11:0] norm_r_q = '0;
    logic               in_valid;
    logic               in_first;
    logic signed [14:0] in_i;
    logic signed [14:0] in_q;

    cross_spectrum dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .norm_valid(norm_valid),
        .norm_first(norm_first),
        .norm_x_i  (norm_x_i),
        .norm_x_q  (norm_x_q),
        .norm_r_i  (norm_r_i),
        .norm_r_q  (norm_r_q),
        .in_valid  (in_valid),
        .in_first  (in_first),
        .in_i      (in_i),
        .in_q      (in_q)
    );

    always #500 clk = ~clk;

    logic [49:0] stimulus [MAX_CYCLES];
    logic [29:0] expected [MAX_CYCLES];
    logic [31:0] counts [2];
    string       directory;

    int cycle = 0;
    int errors = 0;
    int checked = 0;

    initial begin
        if (!$value$plusargs("vectors=%s", directory)) begin
            directory = "build/dsp_a/vectors";
        end
        $readmemh({directory, "/cross_stimulus.hex"}, stimulus);
        $readmemh({directory, "/cross_expected.hex"}, expected);
        $readmemh({directory, "/cross_counts.hex"}, counts);
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        for (int k = 0; k < int'(counts[0]); k++) begin
            {norm_valid, norm_first, norm_x_i, norm_x_q, norm_r_i, norm_r_q} = stimulus[k];
            @(negedge clk);
        end
        if (checked != int'(counts[1])) begin
            $display("ERROR: %0d of %0d samples came out", checked, counts[1]);
            errors++;
        end
        $display("cross_spectrum: %0d samples, latency %0d cycles, %0d errors", checked, LATENCY, errors);
        if (errors == 0) begin
            $display("UNIT PASS");
        end else begin
            $display("UNIT FAIL");
        end
        $finish;
    end

    // outputs at cycle k belong to the stimulus of cycle k - LATENCY
    always @(posedge clk) begin
        if (rst_n) begin
            if ((^{in_valid, in_first}) === 1'bx) begin
                $display("ERROR: cycle %0d: unknown in_valid or in_first", cycle);
                errors++;
            end
            if (cycle >= LATENCY) begin
                if (in_valid !== stimulus[cycle-LATENCY][49]) begin
                    $display("ERROR: cycle %0d: in_valid %b", cycle, in_valid);
                    errors++;
                end
                if (in_first !== (stimulus[cycle-LATENCY][49] & stimulus[cycle-LATENCY][48])) begin
                    $display("ERROR: cycle %0d: in_first %b", cycle, in_first);
                    errors++;
                end
                if (in_valid) begin
                    if ({in_i, in_q} !== expected[checked]) begin
                        if (errors < 20) begin
                            $display("ERROR: sample %0d: got %0d %0d, expected %0d %0d", checked, in_i, in_q,
                                     $signed(expected[checked][29:15]), $signed(expected[checked][14:0]));
                        end
                        errors++;
                    end
                    checked++;
                end else if (in_i !== 15'd0 || in_q !== 15'd0) begin
                    $display("ERROR: cycle %0d: output not zero between frames", cycle);
                    errors++;
                end
            end
            cycle++;
        end
    end

    initial begin
        #10ms;
        $display("ERROR: watchdog");
        $display("UNIT FAIL");
        $finish;
    end

endmodule
