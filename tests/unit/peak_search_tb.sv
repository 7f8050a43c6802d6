// Unit testbench of peak_search against the vectors of peak_model.py
`timescale 1ns / 1ps

module peak_search_tb;

    localparam int MAX_FRAMES = 256;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #0.5 clk = ~clk;

    // vectors
    string       folder;
    logic [31:0] frame_count [1];
    logic [45:0] bin_data [MAX_FRAMES * 256];
    logic [63:0] control [MAX_FRAMES];
    logic [255:0] expected [MAX_FRAMES];

    // device under test
    logic        bin_valid = 1'b0;
    logic        bin_first = 1'b0;
    logic [22:0] bin_i = '0;
    logic [22:0] bin_q = '0;
    logic        peak_valid;
    logic [7:0]  peak_bin;
    logic [8:0]  peak_frac;
    logic [15:0] peak_delay;
    logic [22:0] peak_i;
    logic [22:0] peak_q;
    logic [3:0]  peak_mag_exp;
    logic [7:0]  peak_mag_mant;

    peak_search dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .test_enable  (1'b0),
        .bin_valid    (bin_valid),
        .bin_first    (bin_first),
        .bin_i        (bin_i),
        .bin_q        (bin_q),
        .peak_valid   (peak_valid),
        .peak_bin     (peak_bin),
        .peak_frac    (peak_frac),
        .peak_delay   (peak_delay),
        .peak_i       (peak_i),
        .peak_q       (peak_q),
        .peak_mag_exp (peak_mag_exp),
        .peak_mag_mant(peak_mag_mant)
    );

    // stimulus
    int frames;
    int received = 0;
    int errors = 0;
    longint cycle = 0;
    longint last_bin_cycle;

    always @(posedge clk) cycle <= cycle + 1;

    initial begin
        if (!$value$plusargs("vectors=%s", folder)) folder = "build/dsp_b/vectors";
        $readmemh({folder, "/count.hex"}, frame_count);
        $readmemh({folder, "/bins.hex"}, bin_data);
        $readmemh({folder, "/control.hex"}, control);
        $readmemh({folder, "/expected.hex"}, expected);
        frames = int'(frame_count[0]);
        repeat (4) @(posedge clk);
        rst_n <= 1'b1;
        for (int frame = 0; frame < frames; frame++) begin
            repeat (int'(control[frame][50:35])) @(posedge clk);
            for (int index = 0; index < 256; index++) begin
                bin_valid <= 1'b1;
                bin_first <= (index == 0);
                bin_i     <= bin_data[frame * 256 + index][45:23];
                bin_q     <= bin_data[frame * 256 + index][22:0];
                @(posedge clk);
            end
            bin_valid <= 1'b0;
            bin_first <= 1'b0;
            bin_i     <= 'x;
            bin_q     <= 'x;
        end
    end

    // checking
    always @(posedge clk) begin
        if (bin_valid) begin
            last_bin_cycle <= cycle;
        end
        if (rst_n && peak_valid) begin
            logic [255:0] want;
            want = expected[received];
            if (peak_bin !== want[202:195] || peak_frac !== want[194:186] || peak_delay !== want[139:124] ||
                peak_i !== want[185:163] || peak_q !== want[162:140] || peak_mag_exp !== want[107:104] ||
                peak_mag_mant !== want[103:96]) begin
                errors++;
                $display("frame %0d: got bin %0d frac %0d delay %0d exp %0d mant %0d i %h q %h", received,
                         peak_bin, $signed(peak_frac), $signed(peak_delay), peak_mag_exp, peak_mag_mant,
                         peak_i, peak_q);
                $display("frame %0d: want bin %0d frac %0d delay %0d exp %0d mant %0d i %h q %h", received,
                         want[202:195], $signed(want[194:186]), $signed(want[139:124]), want[107:104],
                         want[103:96], want[185:163], want[162:140]);
            end
            received++;
            if (received == frames) begin
                $display("%0d frames, %0d mismatches, peak %0d cycles after the last bin", frames, errors,
                         cycle - last_bin_cycle);
                if (errors == 0) $display("UNIT PASS");
                else $display("UNIT FAIL");
                $finish;
            end
        end
    end

    initial begin
        #2ms;
        $display("timeout after %0d of %0d frames", received, frames);
        $display("UNIT FAIL");
        $finish;
    end

endmodule
