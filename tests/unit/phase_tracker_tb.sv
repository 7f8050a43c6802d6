// Unit testbench of phase_tracker, fed by peak_search, against the vectors of peak_model.py
`timescale 1ns / 1ps

module phase_tracker_tb;

    localparam int MAX_FRAMES = 256;
    localparam int NUM_STREAMS = 16;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #0.5 clk = ~clk;

    // vectors
    string        folder;
    logic [31:0]  frame_count [1];
    logic [45:0]  bin_data [MAX_FRAMES * 256];
    logic [63:0]  control [MAX_FRAMES];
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

    logic                   slot_start = 1'b0;
    logic [3:0]             slot_stream = '0;
    logic [7:0]             slot_tag = '0;
    logic                   slot_error = 1'b0;
    logic [2:0]             cfg_alpha_phase = '0;
    logic [2:0]             cfg_alpha_delay = '0;
    logic [NUM_STREAMS-1:0] cfg_stream_enable = '0;

    logic        result_valid;
    logic [3:0]  result_stream;
    logic [7:0]  result_tag;
    logic [7:0]  result_status;
    logic [7:0]  result_bin;
    logic [8:0]  result_frac;
    logic [22:0] result_peak_i;
    logic [22:0] result_peak_q;
    logic [15:0] result_delay;
    logic [15:0] result_phase;
    logic [3:0]  result_mag_exp;
    logic [7:0]  result_mag_mant;
    logic [15:0] result_fd;
    logic [31:0] result_unwrapped;
    logic [31:0] result_filtered;

    peak_search u_peak (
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

    phase_tracker #(
        .NUM_STREAMS(NUM_STREAMS)
    ) dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .test_enable      (1'b0),
        .peak_valid       (peak_valid),
        .peak_bin         (peak_bin),
        .peak_frac        (peak_frac),
        .peak_delay       (peak_delay),
        .peak_i           (peak_i),
        .peak_q           (peak_q),
        .peak_mag_exp     (peak_mag_exp),
        .peak_mag_mant    (peak_mag_mant),
        .slot_start       (slot_start),
        .slot_stream      (slot_stream),
        .slot_tag         (slot_tag),
        .slot_error       (slot_error),
        .cfg_alpha_phase  (cfg_alpha_phase),
        .cfg_alpha_delay  (cfg_alpha_delay),
        .cfg_stream_enable(cfg_stream_enable),
        .result_valid     (result_valid),
        .result_stream    (result_stream),
        .result_tag       (result_tag),
        .result_status    (result_status),
        .result_bin       (result_bin),
        .result_frac      (result_frac),
        .result_peak_i    (result_peak_i),
        .result_peak_q    (result_peak_q),
        .result_delay     (result_delay),
        .result_phase     (result_phase),
        .result_mag_exp   (result_mag_exp),
        .result_mag_mant  (result_mag_mant),
        .result_fd        (result_fd),
        .result_unwrapped (result_unwrapped),
        .result_filtered  (result_filtered)
    );

    // control fields
    task automatic apply_config(int frame);
        cfg_alpha_phase   <= control[frame][21:19];
        cfg_alpha_delay   <= control[frame][18:16];
        cfg_stream_enable <= control[frame][15:0];
    endtask

    // Slot n is announced when frame n-2 starts, as the scheduler runs that far ahead of the transform,
    // so up to four slots wait in the queue.
    task automatic announce(int frame);
        slot_start  <= 1'b1;
        slot_stream <= control[frame][34:31];
        slot_tag    <= control[frame][30:23];
        slot_error  <= control[frame][22];
        @(posedge clk);
        slot_start  <= 1'b0;
        slot_stream <= 'x;
        slot_tag    <= 'x;
        slot_error  <= 1'bx;
    endtask

    // stimulus
    int frames;
    int received = 0;
    int errors = 0;
    int worst_phase = 0;
    longint cycle = 0;
    longint peak_cycle;
    longint result_latency = 0;

    always @(posedge clk) cycle <= cycle + 1;

    initial begin
        if (!$value$plusargs("vectors=%s", folder)) folder = "build/dsp_b/vectors";
        $readmemh({folder, "/count.hex"}, frame_count);
        $readmemh({folder, "/bins.hex"}, bin_data);
        $readmemh({folder, "/control.hex"}, control);
        $readmemh({folder, "/expected.hex"}, expected);
        frames = int'(frame_count[0]);
        apply_config(0);
        repeat (4) @(posedge clk);
        rst_n <= 1'b1;
        @(posedge clk);
        for (int frame = 0; frame < 2 && frame < frames; frame++) begin
            announce(frame);
        end
        for (int frame = 0; frame < frames; frame++) begin
            repeat (int'(control[frame][50:35])) @(posedge clk);
            for (int index = 0; index < 256; index++) begin
                bin_valid <= 1'b1;
                bin_first <= (index == 0);
                bin_i     <= bin_data[frame * 256 + index][45:23];
                bin_q     <= bin_data[frame * 256 + index][22:0];
                if (index == 0 && frame + 2 < frames) begin
                    slot_start  <= 1'b1;
                    slot_stream <= control[frame + 2][34:31];
                    slot_tag    <= control[frame + 2][30:23];
                    slot_error  <= control[frame + 2][22];
                end else begin
                    slot_start <= 1'b0;
                end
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
        if (rst_n && peak_valid) begin
            peak_cycle <= cycle;
        end
        if (rst_n && result_valid) begin
            logic [255:0] want;
            logic [15:0]  phase_error;
            want = expected[received];
            phase_error = result_phase - want[15:0];
            if ($signed(phase_error) > worst_phase) worst_phase = $signed(phase_error);
            if (-$signed(phase_error) > worst_phase) worst_phase = -$signed(phase_error);
            if (cycle - peak_cycle > result_latency) result_latency = cycle - peak_cycle;
            if (result_stream !== want[222:219] || result_tag !== want[218:211] ||
                result_status !== want[210:203] || result_bin !== want[202:195] ||
                result_frac !== want[194:186] || result_peak_i !== want[185:163] ||
                result_peak_q !== want[162:140] || result_delay !== want[139:124] ||
                result_phase !== want[123:108] || result_mag_exp !== want[107:104] ||
                result_mag_mant !== want[103:96] || result_fd !== want[95:80] ||
                result_unwrapped !== want[79:48] || result_filtered !== want[47:16] ||
                $signed(phase_error) > 4 || $signed(phase_error) < -4) begin
                errors++;
                $display("result %0d: got stream %0d tag %0d status %0d bin %0d phase %0d u %0d f %0d fd %0d",
                         received, result_stream, result_tag, result_status, result_bin,
                         $signed(result_phase), $signed(result_unwrapped), $signed(result_filtered),
                         $signed(result_fd));
                $display("result %0d: want stream %0d tag %0d status %0d bin %0d phase %0d u %0d f %0d fd %0d (ideal %0d)",
                         received, want[222:219], want[218:211], want[210:203], want[202:195],
                         $signed(want[123:108]), $signed(want[79:48]), $signed(want[47:16]),
                         $signed(want[95:80]), $signed(want[15:0]));
            end
            received++;
            if (received < frames) apply_config(received);
            if (received == frames) begin
                $display("%0d results, %0d mismatches, largest phase error %0d LSB, result %0d cycles after the peak",
                         frames, errors, worst_phase, result_latency);
                if (errors == 0) $display("UNIT PASS");
                else $display("UNIT FAIL");
                $finish;
            end
        end
    end

    initial begin
        #2ms;
        $display("timeout after %0d of %0d results", received, frames);
        $display("UNIT FAIL");
        $finish;
    end

endmodule
