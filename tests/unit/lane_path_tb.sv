// Unit testbench for lane_path: ordering, latency, full and drop, and each reset alone
`timescale 1ps/1ps
module lane_path_tb;

    localparam int LANE_PERIOD = 2560;
    localparam int CORE_PERIOD = 1000;
    localparam int LATENCY_LIMIT = 2 * LANE_PERIOD + 6 * CORE_PERIOD;

    logic        lane_clk = 1'b0;
    logic        core_clk = 1'b0;
    logic        lane_rst_n = 1'b0;
    logic        core_rst_n = 1'b0;
    logic [63:0] rx_data = '0;
    logic        rx_valid = 1'b0;
    logic        rx_sop = 1'b0;
    logic        rx_eop = 1'b0;
    logic [2:0]  rx_empty = '0;
    logic        word_valid;
    logic [63:0] word_data;
    logic        word_sop;
    logic        word_eop;
    logic [2:0]  word_empty;
    logic        lane_up;
    logic [15:0] drop_count;

    lane_path dut (.*);

    // Clocks, the core phase chosen so that no edges coincide
    bit lane_clock_on = 1'b1;
    bit core_clock_on = 1'b1;

    initial begin
        #1170;
        forever begin
            #(LANE_PERIOD / 2);
            if (lane_clock_on) lane_clk = ~lane_clk;
            else lane_clk = 1'b0;
        end
    end

    initial begin
        #370;
        forever begin
            #(CORE_PERIOD / 2);
            if (core_clock_on) core_clk = ~core_clk;
            else core_clk = 1'b0;
        end
    end

    // Word contents follow from the sequence number, so corruption is caught
    function automatic logic [63:0] data_of(int unsigned seq);
        return {seq, ~seq};
    endfunction

    function automatic logic [4:0] flags_of(int unsigned seq);
        return {seq % 7 == 0, seq % 7 == 6, 3'(seq >> 2)};
    endfunction

    int unsigned next_seq = 0;
    int          errors = 0;
    int          traffic_percent = 0;
    longint      drive_time [int unsigned];
    int unsigned epoch_of [int unsigned];
    int unsigned epoch = 0;
    int unsigned captured_in_epoch = 0;
    int unsigned received_in_epoch = 0;
    longint      worst_latency = 0;
    int unsigned last_received = 0;
    bit          received_any = 1'b0;
    bit          lossless = 1'b0;
    int unsigned expected_next = 0;
    bit          expect_known = 1'b0;

    // Port driver, one word offered per lane edge with the chosen probability
    always @(posedge lane_clk) begin
        if (rx_valid && dut.lane_ready) begin
            epoch_of[rx_data[63:32]] = epoch;
            captured_in_epoch++;
        end
        #1;
        if ($urandom_range(99) < traffic_percent) begin
            rx_valid <= 1'b1;
            rx_data <= data_of(next_seq);
            {rx_sop, rx_eop, rx_empty} <= flags_of(next_seq);
            drive_time[next_seq] = $time - 1;
            next_seq++;
        end else begin
            rx_valid <= 1'b0;
            rx_data <= {$urandom, $urandom};
        end
    end

    // New epoch whenever the lane side enters reset
    always @(negedge dut.lane_ready) begin
        epoch++;
        captured_in_epoch = 0;
        received_in_epoch = 0;
        expect_known = 1'b0;
    end

    // Output monitor
    always @(posedge core_clk) begin
        if (word_valid) begin
            int unsigned seq;
            longint latency;
            seq = word_data[63:32];
            if (word_data != data_of(seq) || {word_sop, word_eop, word_empty} != flags_of(seq)) begin
                $display("ERROR: corrupt word %h flags %b", word_data, {word_sop, word_eop, word_empty});
                errors++;
            end else begin
                if (!lane_up) begin
                    $display("ERROR: word %0d presented while lane_up is low", seq);
                    errors++;
                end
                if (received_any && seq <= last_received) begin
                    $display("ERROR: word %0d after word %0d", seq, last_received);
                    errors++;
                end
                if (lossless && expect_known && seq != expected_next) begin
                    $display("ERROR: expected word %0d, got %0d", expected_next, seq);
                    errors++;
                end
                // Latency counts from the lane edge after which the word was driven on the port
                latency = $time - CORE_PERIOD - drive_time[seq];
                if (lossless && latency > worst_latency) worst_latency = latency;
                if (lossless && latency > LATENCY_LIMIT) begin
                    $display("ERROR: word %0d latency %0d ps", seq, latency);
                    errors++;
                end
                if (epoch_of.exists(seq) && epoch_of[seq] == epoch) received_in_epoch++;
                last_received = seq;
                received_any = 1'b1;
                expected_next = seq + 1;
                expect_known = 1'b1;
            end
        end
    end

    // Each side's logic must see its reset change only on its own clock edge, whichever reset moved
    realtime core_edge_time = 0;
    realtime lane_edge_time = 0;

    always @(posedge core_clk) core_edge_time = $realtime;
    always @(posedge lane_clk) lane_edge_time = $realtime;

    always @(dut.u_drain.rst_n) begin
        if ($realtime > 0 && $realtime != core_edge_time) begin
            $display("ERROR: drain reset changed to %b between core edges at %0t", dut.u_drain.rst_n, $realtime);
            errors++;
        end
    end

    always @(dut.u_rx.rst_n) begin
        if ($realtime > 0 && $realtime != lane_edge_time) begin
            $display("ERROR: lane reset changed to %b between lane edges at %0t", dut.u_rx.rst_n, $realtime);
            errors++;
        end
    end

    task automatic lane_cycles(int count);
        repeat (count) @(posedge lane_clk);
    endtask

    task automatic core_cycles(int count);
        repeat (count) @(posedge core_clk);
    endtask

    // With traffic stopped and the buffer drained, every word captured since the last reset
    // must have come out or been counted as dropped.
    task automatic check_accounting(string phase, bit expect_drops);
        traffic_percent = 0;
        lane_cycles(4);
        core_cycles(40);
        if (!lane_up) begin
            $display("ERROR: %s: lane not up", phase);
            errors++;
        end
        if (received_in_epoch + drop_count != captured_in_epoch) begin
            $display("ERROR: %s: captured %0d, received %0d, dropped %0d", phase, captured_in_epoch,
                     received_in_epoch, drop_count);
            errors++;
        end
        if (expect_drops && drop_count == 0) begin
            $display("ERROR: %s: no drops counted", phase);
            errors++;
        end
        $display("%s: captured %0d received %0d dropped %0d", phase, captured_in_epoch, received_in_epoch,
                 drop_count);
    endtask

    task automatic run_traffic(int words, int percent);
        traffic_percent = percent;
        lane_cycles(words);
    endtask

    initial begin
        // Traffic from the first cycle after both resets end
        traffic_percent = 100;
        lane_cycles(3);
        core_rst_n = 1'b1;
        #3333;
        lane_rst_n = 1'b1;
        lane_cycles(30);
        check_accounting("start-up", 1'b1);

        // Steady traffic is lossless
        lossless = 1'b1;
        run_traffic(400, 100);
        run_traffic(400, 60);
        check_accounting("steady", 1'b0);

        // Core clock stopped: the buffer fills and later words are dropped
        lossless = 1'b0;
        traffic_percent = 100;
        lane_cycles(10);
        core_clock_on = 1'b0;
        lane_cycles(100);
        core_clock_on = 1'b1;
        run_traffic(50, 100);
        check_accounting("full", 1'b1);

        // Lane reset alone, in mid-traffic
        traffic_percent = 100;
        lane_cycles(37);
        #700;
        lane_rst_n = 1'b0;
        lane_cycles(5);
        #900;
        lane_rst_n = 1'b1;
        lane_cycles(60);
        check_accounting("lane reset", 1'b1);
        lossless = 1'b1;
        run_traffic(200, 100);
        check_accounting("after lane reset", 1'b1);

        // Lane reset pulse shorter than a core cycle
        lossless = 1'b0;
        traffic_percent = 100;
        lane_cycles(19);
        #300;
        lane_rst_n = 1'b0;
        #500;
        lane_rst_n = 1'b1;
        lane_cycles(60);
        check_accounting("short lane reset", 1'b1);
        lossless = 1'b1;
        run_traffic(100, 100);
        check_accounting("after short lane reset", 1'b1);

        // Lane reset asserted just before a lane edge, then just before a core edge
        lossless = 1'b0;
        traffic_percent = 100;
        @(posedge lane_clk);
        #(LANE_PERIOD - 1);
        lane_rst_n = 1'b0;
        lane_cycles(3);
        lane_rst_n = 1'b1;
        lane_cycles(60);
        check_accounting("lane reset before a lane edge", 1'b1);
        traffic_percent = 100;
        lane_cycles(11);
        @(posedge core_clk);
        #(CORE_PERIOD - 1);
        lane_rst_n = 1'b0;
        #1;
        lane_rst_n = 1'b1;
        lane_cycles(60);
        check_accounting("lane reset before a core edge", 1'b1);
        lossless = 1'b1;
        run_traffic(100, 100);
        check_accounting("after lane resets at edges", 1'b1);

        // Lane reset while the lane clock is stopped
        lossless = 1'b0;
        traffic_percent = 100;
        lane_cycles(17);
        lane_clock_on = 1'b0;
        core_cycles(10);
        lane_rst_n = 1'b0;
        core_cycles(3);
        lane_rst_n = 1'b1;
        core_cycles(50);
        if (lane_up || drop_count != 0) begin
            $display("ERROR: core armed or counting after a lane reset without a lane clock");
            errors++;
        end
        lane_clock_on = 1'b1;
        lane_cycles(60);
        check_accounting("lane reset, stopped lane clock", 1'b1);
        lossless = 1'b1;
        run_traffic(100, 100);
        check_accounting("after lane reset, stopped lane clock", 1'b1);

        // Core reset alone, in mid-traffic
        lossless = 1'b0;
        traffic_percent = 100;
        lane_cycles(41);
        #1300;
        core_rst_n = 1'b0;
        core_cycles(7);
        #200;
        core_rst_n = 1'b1;
        lane_cycles(60);
        check_accounting("core reset", 1'b1);
        lossless = 1'b1;
        run_traffic(200, 80);
        check_accounting("after core reset", 1'b1);

        // Lane clock stopped through a core reset, then started again
        lossless = 1'b0;
        traffic_percent = 100;
        lane_cycles(23);
        lane_clock_on = 1'b0;
        core_cycles(20);
        core_rst_n = 1'b0;
        core_cycles(10);
        core_rst_n = 1'b1;
        core_cycles(200);
        if (lane_up || word_valid || drop_count != 0) begin
            $display("ERROR: core armed or counting without a lane clock");
            errors++;
        end
        lane_clock_on = 1'b1;
        lane_cycles(60);
        check_accounting("stopped lane clock", 1'b1);
        lossless = 1'b1;
        run_traffic(300, 100);
        check_accounting("after stopped lane clock", 1'b1);

        $display("worst latency %0d ps, limit %0d ps", worst_latency, LATENCY_LIMIT);
        if (errors == 0) $display("UNIT PASS");
        else $display("UNIT FAIL (%0d errors)", errors);
        $finish;
    end

    initial begin
        #20ms;
        $display("UNIT FAIL (watchdog)");
        $finish;
    end

endmodule
