// Unit testbench for analysis_sched, with a small model of the halves and of the section acceptance
`timescale 1ns / 1ps

module analysis_sched_tb;

    localparam int N = 12;
    localparam int SYMBOL_CYCLES = 8920;
    localparam int QUARTERS = 4;
    localparam int QUARTER_CYCLES = 2000;
    localparam int FIRST_OFFSET = 1000;
    localparam int REFERENCE = 0;
    localparam logic [1:0] FREE = 2'd0;
    localparam logic [1:0] FILLING = 2'd1;
    localparam logic [1:0] COMPLETE = 2'd2;
    localparam logic [1:0] ERRORED = 2'd3;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #0.5 clk = ~clk;

    logic                 cfg_enable = 1'b0;
    logic [3:0]           cfg_reference = 4'(REFERENCE);
    logic [N-1:0]         cfg_stream_enable = '1;
    logic [15:0]          cfg_timeout = 16'd1115;

    logic [N*4-1:0]       half_state;
    logic [N*16-1:0]      half_tag;
    logic [N*8-1:0]       half_max_exp = '0;
    logic [N-1:0]         commit_good = '0;
    logic [N-1:0]         hold_event = '0;
    logic [7:0]           commit_tag = '0;
    logic                 late_seen = 1'b0;
    logic [7:0]           late_tag = '0;
    logic                 late_pending = 1'b0;
    logic [7:0]           late_pending_tag = '0;

    logic [7:0]           expected_tag;
    logic [7:0]           expected_next;
    logic                 expected_valid;
    logic [7:0]           run_tag;
    logic [N-1:0]         keep;
    logic [N-1:0]         release_read;
    logic [N-1:0]         stream_active;
    logic                 stat_busy;
    logic [N-1:0]         ev_missed;
    logic                 rd_x_valid;
    logic [3:0]           rd_x_stream;
    logic                 rd_r_valid;
    logic [3:0]           rd_r_stream;
    logic [7:0]           rd_addr;
    logic                 entry_valid;
    logic                 entry_first;
    logic                 store_read;
    logic [6:0]           store_addr;
    logic                 store_write;
    logic [3:0]           x_max_exp;
    logic [3:0]           r_max_exp;
    logic                 x_from_store;
    logic                 r_from_store;
    logic                 slot_start;
    logic [3:0]           slot_stream;
    logic [7:0]           slot_tag;
    logic                 slot_error;

    analysis_sched #(
        .NUM_STREAMS(N)
    ) dut (.*);

    int errors = 0;

    task automatic fail(input string what);
        errors++;
        if (errors < 20) begin
            $display("ERROR at %0t: %s", $time, what);
        end
    endtask

    // Halves, released as the stream buffer releases them
    logic [1:0] state [N][2];
    logic [7:0] tag   [N][2];
    int         count [N][2];

    always_comb begin
        for (int s = 0; s < N; s++) begin
            for (int h = 0; h < 2; h++) begin
                half_state[4*s + 2*h +: 2] = state[s][h];
                half_tag[16*s + 8*h +: 8] = tag[s][h];
            end
        end
    end

    // The release condition is sampled before the edge and applied just after it, as the buffer does
    always @(posedge clk) begin
        logic release_half [N][2];
        for (int s = 0; s < N; s++) begin
            for (int h = 0; h < 2; h++) begin
                logic held;
                held = keep[s] && tag[s][h] == run_tag;
                release_half[s][h] = !rst_n || (!stream_active[s] && !held)
                    || (release_read[s] && tag[s][h] == run_tag)
                    || (expected_valid && state[s][h] != FREE && tag[s][h] != expected_tag
                        && tag[s][h] != expected_next && !held);
            end
        end
        #0.05;
        for (int s = 0; s < N; s++) begin
            for (int h = 0; h < 2; h++) begin
                if (release_half[s][h]) begin
                    state[s][h] = FREE;
                    tag[s][h] = '0;
                    count[s][h] = 0;
                end
            end
        end
    end

    // Slot and miss monitor
    int slots_of [256][N];
    int errored_of [256][N];
    int missed [N];
    int slots_total = 0;

    always @(posedge clk) begin
        if (rst_n && slot_start) begin
            slots_of[slot_tag][slot_stream]++;
            if (slot_error) errored_of[slot_tag][slot_stream]++;
            slots_total++;
        end
        if (rst_n) begin
            for (int s = 0; s < N; s++) begin
                if (ev_missed[s]) missed[s]++;
            end
        end
    end

    // Frame delivery through the acceptance rule and the single commit port
    int late_frames = 0;
    int overrun_frames = 0;
    logic [7:0] last_late;

    task automatic deliver(input int s, input logic [7:0] t, input bit ok);
        int h;
        h = t[0];
        if (expected_valid && t != expected_tag && t != expected_next) begin
            late_seen = 1'b1;
            late_tag = t;
            last_late = t;
            late_frames++;
            @(negedge clk);
            late_seen = 1'b0;
            @(negedge clk);
        end else if (state[s][h] != FREE && tag[s][h] != t) begin
            overrun_frames++;
            repeat (2) @(negedge clk);
        end else begin
            bit becomes;
            commit_tag = t;
            becomes = !state[s][h][1] && (!ok || count[s][h] + 256 / QUARTERS >= 256);
            @(posedge clk);
            #0.1;
            if (!ok) begin
                state[s][h] = ERRORED;
                tag[s][h] = t;
            end else if (!state[s][h][1]) begin
                count[s][h] = count[s][h] + 256 / QUARTERS;
                state[s][h] = (count[s][h] >= 256) ? COMPLETE : FILLING;
                tag[s][h] = t;
            end
            @(negedge clk);
            commit_good[s] = ok;
            hold_event[s] = becomes;
            @(negedge clk);
            commit_good[s] = 1'b0;
            hold_event[s] = 1'b0;
        end
    endtask

    // One symbol at the ports: four frames per stream, spread over the symbol
    task automatic send_symbol(input logic [7:0] t, input logic [N-1:0] skip = '0,
                               input int bad_stream = -1, input int bad_quarter = -1);
        int elapsed;
        elapsed = 0;
        for (int q = 0; q < QUARTERS; q++) begin
            int start;
            start = FIRST_OFFSET + q * QUARTER_CYCLES;
            repeat (start - elapsed) @(negedge clk);
            elapsed = start;
            for (int s = 0; s < N; s++) begin
                if (!skip[s]) begin
                    deliver(s, t, !(s == bad_stream && q == bad_quarter));
                    elapsed += 2;
                end
            end
        end
        repeat (SYMBOL_CYCLES - elapsed) @(negedge clk);
    endtask

    task automatic expect_slots(input logic [7:0] t, input logic [N-1:0] streams, input string step);
        for (int s = 0; s < N; s++) begin
            if (slots_of[t][s] != int'(streams[s])) begin
                fail($sformatf("%s: stream %0d has %0d slots for tag %0d, expected %0d", step, s, slots_of[t][s], t,
                               streams[s]));
            end
            if (errored_of[t][s] != 0) fail($sformatf("%s: stream %0d of tag %0d flagged as errored", step, s, t));
        end
    endtask

    task automatic expect_missed(input int expected [N], input string step);
        for (int s = 0; s < N; s++) begin
            if (missed[s] != expected[s]) begin
                fail($sformatf("%s: stream %0d missed %0d symbols, expected %0d", step, s, missed[s], expected[s]));
            end
        end
    endtask

    task automatic expect_e(input logic [7:0] t, input string step);
        if (!expected_valid || expected_tag != t) begin
            fail($sformatf("%s: E is %0d (defined %b), expected %0d", step, expected_tag, expected_valid, t));
        end
    endtask

    initial begin
        #20ms;
        $display("UNIT FAIL watchdog");
        $finish;
    end

    initial begin
        int missed_expected [N];
        int slots_before;
        logic [N-1:0] all;

        all = '1;
        for (int s = 0; s < N; s++) missed_expected[s] = 0;
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        cfg_enable = 1'b1;
        repeat (4) @(negedge clk);

        // Two symbols define E and run normally
        $display("step: normal symbols");
        send_symbol(8'd40);
        send_symbol(8'd41);
        repeat (4000) @(negedge clk);
        expect_slots(8'd40, all, "normal");
        expect_slots(8'd41, all, "normal");
        expect_e(8'd42, "after symbol 41");

        // Every lane is silent for 14 symbols, and nothing may happen meanwhile
        $display("step: 14-symbol gap");
        slots_before = slots_total;
        repeat (14 * SYMBOL_CYCLES) @(negedge clk);
        if (slots_total != slots_before) fail("slot started during the silence");
        expect_missed(missed_expected, "silence");
        expect_e(8'd42, "during the silence");

        // Traffic resumes at 56: 56 and 57 are late, the time-out moves E past the last late tag
        $display("step: resume at tag 56");
        cfg_timeout = 16'd1100;
        send_symbol(8'd56);
        send_symbol(8'd57);
        repeat (900) @(negedge clk);
        for (int s = 0; s < N; s++) missed_expected[s] = 1;
        expect_missed(missed_expected, "resume");
        expect_e(8'd58, "after the time-out that followed tag 57");
        if (last_late != 8'd57) fail($sformatf("last late tag %0d, expected 57", last_late));
        if (late_frames != 2 * N * QUARTERS) fail($sformatf("%0d late frames, expected %0d", late_frames, 2 * N * QUARTERS));
        for (int t = 58; t < 62; t++) send_symbol(8'(t));
        repeat (4000) @(negedge clk);
        expect_slots(8'd56, '0, "resume");
        expect_slots(8'd57, '0, "resume");
        for (int t = 58; t < 62; t++) expect_slots(8'(t), all, "after the resynchronisation");
        expect_missed(missed_expected, "after the resynchronisation");

        // Bad frame on the reference: no slot, every stream missed, E moves on
        $display("step: errored reference");
        send_symbol(8'd62, '0, REFERENCE, 1);
        send_symbol(8'd63);
        repeat (4000) @(negedge clk);
        expect_slots(8'd62, '0, "errored reference");
        expect_slots(8'd63, all, "after the errored reference");
        for (int s = 0; s < N; s++) missed_expected[s]++;
        expect_missed(missed_expected, "errored reference");

        // No frame of the reference: the time-out runs no slot
        $display("step: missing reference");
        send_symbol(8'd64, 12'(1 << REFERENCE));
        send_symbol(8'd65);
        send_symbol(8'd66);
        repeat (4000) @(negedge clk);
        expect_slots(8'd64, '0, "missing reference");
        expect_slots(8'd65, all, "after the missing reference");
        expect_slots(8'd66, all, "after the missing reference");
        for (int s = 0; s < N; s++) missed_expected[s]++;
        expect_missed(missed_expected, "missing reference");

        // One other stream missing: the time-out starts the symbol without it. The shorter time-out
        // ends its slots before the sections of tag 69 arrive, which would otherwise be overruns.
        $display("step: missing stream");
        cfg_timeout = 16'd800;
        send_symbol(8'd67, 12'(1 << 5));
        send_symbol(8'd68);
        send_symbol(8'd69);
        repeat (4000) @(negedge clk);
        expect_slots(8'd67, all & ~12'(1 << 5), "missing stream");
        expect_slots(8'd68, all, "after the missing stream");
        missed_expected[5]++;
        expect_missed(missed_expected, "missing stream");
        if (overrun_frames != 0) fail($sformatf("%0d overrun frames", overrun_frames));

        if (errors == 0) begin
            $display("UNIT PASS");
        end else begin
            $display("UNIT FAIL (%0d errors)", errors);
        end
        $finish;
    end

endmodule
