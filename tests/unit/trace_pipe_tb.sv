// Unit testbench for trace_pipe: latency, held data in gaps, and the trace reset
`timescale 1ns / 1ps

module trace_pipe_tb;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic scan_en = 1'b0;

    always #1 clk = ~clk;

    logic [511:0] trace_in_data = '0;
    logic         trace_in_valid = 1'b0;
    logic [511:0] trace_out_data;
    logic         trace_out_valid;

    trace_pipe dut (.*);

    int errors = 0;
    int beats = 0;

    task automatic fail(input string what);
        errors++;
        if (errors < 20) begin
            $display("ERROR at %0t: %s", $time, what);
        end
    endtask

    // What went in, one entry per cycle
    logic [512:0] history [$];
    logic [511:0] last_valid_data;
    bit           have_data = 0;
    int           burst_mode = 0;

    function automatic logic [511:0] random_word();
        logic [511:0] word;
        for (int i = 0; i < 16; i++) word[32*i +: 32] = $urandom;
        return word;
    endfunction

    always @(negedge clk) begin
        logic [512:0] due;

        // The output now shows what was at the input two rising edges ago
        if (history.size() >= 2) begin
            due = history[history.size() - 2];
            if (trace_out_valid !== due[512]) fail($sformatf("valid %b, expected %b", trace_out_valid, due[512]));
            if (due[512]) begin
                if (trace_out_data !== due[511:0]) fail("data differs");
                last_valid_data = due[511:0];
                have_data = 1;
                beats++;
            end else if (have_data && trace_out_data !== last_valid_data) begin
                fail("data changed without valid");
            end
        end else if (trace_out_valid !== 1'b0) begin
            fail("valid right after reset");
        end

        case (burst_mode)
            0: trace_in_valid = 1'b1;
            1: trace_in_valid = 1'($urandom);
            2: trace_in_valid = $urandom_range(0, 7) == 0;
            default: trace_in_valid = ($time / 64) % 2 == 0;
        endcase
        trace_in_data = random_word();
    end

    always @(posedge clk) begin
        if (rst_n) history.push_back({trace_in_valid, trace_in_data});
    end

    initial begin
        #100000;
        $display("UNIT FAIL watchdog");
        $finish;
    end

    initial begin
        repeat (3) @(negedge clk);

        // Valid in the first cycle after reset
        #0.5;
        rst_n = 1'b1;
        for (int mode = 0; mode < 4; mode++) begin
            burst_mode = mode;
            repeat (2000) @(negedge clk);
        end

        // Trace reset in mid-traffic clears both valid stages
        burst_mode = 0;
        @(negedge clk);
        #0.5;
        rst_n = 1'b0;
        history.delete();
        @(negedge clk);
        if (trace_out_valid !== 1'b0) fail("valid during reset");
        @(negedge clk);
        if (trace_out_valid !== 1'b0) fail("valid during reset");
        #0.5;
        rst_n = 1'b1;
        repeat (500) @(negedge clk);
        burst_mode = 3;
        repeat (500) @(negedge clk);

        $display("%0d beats checked", beats);
        if (errors == 0 && beats > 4000) begin
            $display("UNIT PASS");
        end else begin
            $display("UNIT FAIL (%0d errors, %0d beats)", errors, beats);
        end
        $finish;
    end

endmodule
