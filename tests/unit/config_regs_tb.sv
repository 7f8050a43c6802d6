// Unit testbench for config_regs, driven on its register interface
`timescale 1ns / 1ps

module config_regs_tb #(
    parameter int NUM_STREAMS = 16
);

    localparam int NS = NUM_STREAMS;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic scan_en = 1'b0;

    always #0.5 clk = ~clk;

    logic                reg_write = 1'b0;
    logic                reg_read = 1'b0;
    logic [15:0]         reg_addr = '0;
    logic [31:0]         reg_wdata = '0;
    logic [63:0]         reg_rdata;
    logic                reg_addr_error;
    logic                reg_rejected;

    logic                cfg_enable;
    logic [3:0]          cfg_reference;
    logic [2:0]          cfg_alpha_phase;
    logic [2:0]          cfg_alpha_delay;
    logic [15:0]         cfg_timeout;
    logic [NS-1:0]       cfg_stream_enable;
    logic [NS*12-1:0]    cfg_start;
    logic [NS*2-1:0]     cfg_stride;
    logic [NS*5-1:0]     cfg_width;
    logic [255:0]        cfg_eaxc_id;
    logic [63:0]         cfg_eaxc_stream;
    logic [15:0]         cfg_eaxc_valid;

    logic [7:0]          stat_expected_tag = '0;
    logic                stat_expected_valid = 1'b0;
    logic                stat_busy = 1'b0;
    logic [3:0]          ev_fcs_error = '0;
    logic [3:0]          ev_format_error = '0;
    logic [3:0]          ev_unmatched = '0;
    logic [NS-1:0]       ev_overrun = '0;
    logic [NS-1:0]       ev_late = '0;
    logic [NS-1:0]       ev_missed = '0;
    logic                ev_result_dropped = 1'b0;
    logic [63:0]         lane_drop_count = '0;

    config_regs #(
        .NUM_STREAMS(NS)
    ) dut (
        .*
    );

    int errors = 0;

    task automatic fail(input string what);
        errors++;
        if (errors < 20) begin
            $display("ERROR at %0t: %s", $time, what);
        end
    endtask

    // Reference model
    logic [63:0] model_control;
    logic [63:0] model_enable;
    logic [63:0] model_config [16];
    logic [63:0] model_map [16];
    int          model_count [256];

    function automatic bit listed(input logic [15:0] a);
        if (a[15:8] != 8'h00) return 0;
        case (a[7:4])
            4'h0: return a[3:0] < 4;
            4'h1, 4'h5, 4'h6, 4'h7: return int'(a[3:0]) < NS;
            4'h2, 4'h4: return 1;
            4'h8: return a[3:0] == 4'h0;
            default: return 0;
        endcase
    endfunction

    function automatic bit writable(input logic [15:0] a);
        return listed(a) && a != 16'h0000 && a != 16'h0003 && !(a >= 16'h0040 && a <= 16'h0043);
    endfunction

    function automatic bit is_counter(input logic [15:0] a);
        return listed(a) && a >= 16'h0044;
    endfunction

    function automatic logic [63:0] expected_word(input logic [15:0] a);
        if (!listed(a)) return '0;
        if (a == 16'h0000) return {32'h42445041, 16'h0, 8'(NS), 8'h01};
        if (a == 16'h0001) return model_control;
        if (a == 16'h0002) return model_enable;
        if (a == 16'h0003) return {54'h0, stat_busy, stat_expected_valid, stat_expected_tag};
        if (a[7:4] == 4'h1) return model_config[a[3:0]];
        if (a[7:4] == 4'h2) return model_map[a[3:0]];
        if (a >= 16'h0040 && a <= 16'h0043) return {48'h0, lane_drop_count[16*a[1:0] +: 16]};
        return 64'(model_count[a[7:0]]);
    endfunction

    function automatic bit config_valid(input logic [31:0] d);
        logic [3:0] code;
        code = d[19:16];
        if (code != 0 && code < 9) return 0;
        if (d[13:12] == 0 && code != 0 && code < 13) return 0;
        return 1;
    endfunction

    task automatic model_reset();
        model_control = 64'h0000_0000_045B_0000;
        model_enable = '0;
        foreach (model_config[i]) model_config[i] = '0;
        foreach (model_map[i]) model_map[i] = '0;
        foreach (model_count[i]) model_count[i] = 0;
    endtask

    // Expected flags of one write, and the model update
    task automatic model_write(input logic [15:0] a, input logic [31:0] d, output bit addr_error,
                               output bit rejected);
        addr_error = !writable(a);
        rejected = 0;
        if (addr_error) return;
        if (a == 16'h0001) model_control = 64'(d & 32'hFFFF_77F1);
        else if (a == 16'h0002) model_enable = 64'(d[NS-1:0]);
        else if (a[7:4] == 4'h1) begin
            rejected = !config_valid(d);
            if (!rejected) model_config[a[3:0]] = 64'(d & 32'h000F_3FFF);
        end else if (a[7:4] == 4'h2) model_map[a[3:0]] = 64'(d & 32'h800F_FFFF);
        else model_count[a[7:0]] = 0;
    endtask

    // Bus cycles, all driven on the falling edge
    task automatic write_register(input logic [15:0] a, input logic [31:0] d);
        bit addr_error;
        bit rejected;
        model_write(a, d, addr_error, rejected);
        @(negedge clk);
        reg_write = 1'b1;
        reg_addr = a;
        reg_wdata = d;
        @(negedge clk);
        reg_write = 1'b0;
        reg_addr = 16'($urandom);
        reg_wdata = $urandom;
        if (reg_addr_error !== addr_error) fail($sformatf("write %h: address error %b", a, reg_addr_error));
        if (reg_rejected !== rejected) fail($sformatf("write %h: rejected %b", a, reg_rejected));
    endtask

    task automatic read_register(input logic [15:0] a);
        logic [63:0] expected;
        @(negedge clk);
        reg_read = 1'b1;
        reg_addr = a;
        @(negedge clk);
        reg_read = 1'b0;
        reg_addr = 16'($urandom);
        if (reg_addr_error !== !listed(a)) fail($sformatf("read %h: address error %b", a, reg_addr_error));
        if (reg_rejected !== 1'b0) fail($sformatf("read %h: rejected set", a));
        expected = expected_word(a);
        @(negedge clk);
        if (reg_rdata !== expected) fail($sformatf("read %h: got %h expected %h", a, reg_rdata, expected));
    endtask

    task automatic read_all();
        for (int a = 0; a < 16'h0090; a++) begin
            read_register(16'(a));
        end
        read_register(16'h0100);
        read_register(16'h0101);
        read_register(16'hFF80);
        read_register(16'hFFFF);
    endtask

    // Configuration outputs against the model
    task automatic check_outputs();
        logic [3:0] code;
        if (cfg_enable !== model_control[0]) fail("cfg_enable");
        if (cfg_reference !== model_control[7:4]) fail("cfg_reference");
        if (cfg_alpha_phase !== model_control[10:8]) fail("cfg_alpha_phase");
        if (cfg_alpha_delay !== model_control[14:12]) fail("cfg_alpha_delay");
        if (cfg_timeout !== model_control[31:16]) fail("cfg_timeout");
        if (cfg_stream_enable !== model_enable[NS-1:0]) fail("cfg_stream_enable");
        for (int s = 0; s < NS; s++) begin
            code = model_config[s][19:16];
            if (cfg_start[12*s +: 12] !== model_config[s][11:0]) fail($sformatf("cfg_start %0d", s));
            if (cfg_stride[2*s +: 2] !== model_config[s][13:12]) fail($sformatf("cfg_stride %0d", s));
            if (cfg_width[5*s +: 5] !== (code == 0 ? 5'd16 : {1'b0, code})) fail($sformatf("cfg_width %0d", s));
        end
        for (int i = 0; i < 16; i++) begin
            if (cfg_eaxc_id[16*i +: 16] !== model_map[i][15:0]) fail($sformatf("cfg_eaxc_id %0d", i));
            if (cfg_eaxc_stream[4*i +: 4] !== model_map[i][19:16]) fail($sformatf("cfg_eaxc_stream %0d", i));
            if (cfg_eaxc_valid[i] !== model_map[i][31]) fail($sformatf("cfg_eaxc_valid %0d", i));
        end
    endtask

    // One event pulse on the counter at address a, in the current cycle
    task automatic set_event(input logic [15:0] a, input logic value);
        case (a[7:4])
            4'h4: begin
                if (a[3:2] == 2'd1) ev_fcs_error[a[1:0]] = value;
                if (a[3:2] == 2'd2) ev_format_error[a[1:0]] = value;
                if (a[3:2] == 2'd3) ev_unmatched[a[1:0]] = value;
            end
            4'h5: ev_overrun[a[3:0]] = value;
            4'h6: ev_late[a[3:0]] = value;
            4'h7: ev_missed[a[3:0]] = value;
            default: ev_result_dropped = value;
        endcase
    endtask

    task automatic clear_events();
        ev_fcs_error = '0;
        ev_format_error = '0;
        ev_unmatched = '0;
        ev_overrun = '0;
        ev_late = '0;
        ev_missed = '0;
        ev_result_dropped = 1'b0;
    endtask

    logic [15:0] counter_addr [$];

    initial begin
        #200000;
        $display("UNIT FAIL watchdog");
        $finish;
    end

    initial begin
        logic [31:0] data;
        bit          addr_error;
        bit          rejected;

        model_reset();
        for (int a = 16'h44; a <= 16'h80; a++) begin
            if (is_counter(16'(a))) counter_addr.push_back(16'(a));
        end

        // Reset values
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        @(negedge clk);
        check_outputs();
        read_all();

        // Writes to every writable register, then every read
        write_register(16'h0001, 32'hFFFF_FFFF);
        check_outputs();
        write_register(16'h0001, $urandom);
        write_register(16'h0002, $urandom);
        for (int s = 0; s < 16; s++) begin
            data = $urandom;
            data[19:16] = 4'(9 + $urandom_range(0, 7));
            data[13:12] = 2'd1;
            write_register(16'h0010 + 16'(s), data);
        end
        for (int i = 0; i < 16; i++) begin
            write_register(16'h0020 + 16'(i), $urandom);
        end
        check_outputs();
        read_all();

        // A written value reaches the outputs in the next cycle, not in the write cycle itself
        @(negedge clk);
        reg_write = 1'b1;
        reg_addr = 16'h0001;
        reg_wdata = 32'h1234_0001 ^ 32'(model_control);
        model_write(16'h0001, reg_wdata, addr_error, rejected);
        if (cfg_enable === model_control[0]) fail("CONTROL applied too early");
        @(negedge clk);
        reg_write = 1'b0;
        check_outputs();

        // Read-only and unlisted addresses
        write_register(16'h0000, 32'hFFFF_FFFF);
        write_register(16'h0003, 32'hFFFF_FFFF);
        for (int l = 0; l < 4; l++) write_register(16'h0040 + 16'(l), $urandom);
        write_register(16'h0004, $urandom);
        write_register(16'h0030, $urandom);
        write_register(16'h0081, $urandom);
        write_register(16'h0101, $urandom);
        write_register(16'h1001, $urandom);
        write_register(16'hFFFF, $urandom);
        for (int s = NS; s < 16; s++) begin
            write_register(16'h0010 + 16'(s), 32'h000D_0000);
            write_register(16'h0050 + 16'(s), 0);
        end
        check_outputs();
        read_all();

        // Stream configuration rule over every width code and stride
        for (int code = 0; code < 16; code++) begin
            for (int stride = 0; stride < 4; stride++) begin
                data = $urandom;
                data[19:16] = 4'(code);
                data[13:12] = 2'(stride);
                write_register(16'h0010 + 16'($urandom_range(0, NS - 1)), data);
            end
        end
        check_outputs();
        read_all();

        // Status and lane drop inputs
        stat_expected_tag = 8'hA5;
        stat_expected_valid = 1'b1;
        stat_busy = 1'b0;
        lane_drop_count = {$urandom, $urandom};
        read_register(16'h0003);
        stat_expected_valid = 1'b0;
        stat_busy = 1'b1;
        read_register(16'h0003);
        for (int l = 0; l < 4; l++) read_register(16'h0040 + 16'(l));

        // Every counter counts its own events only
        foreach (counter_addr[k]) begin
            for (int n = 0; n <= k % 5 + 1; n++) begin
                @(negedge clk);
                set_event(counter_addr[k], 1'b1);
                model_count[counter_addr[k][7:0]]++;
                @(negedge clk);
                clear_events();
                repeat (n % 2) @(negedge clk);
            end
        end
        read_all();

        // All counters at once, back to back
        repeat (3) begin
            @(negedge clk);
            foreach (counter_addr[k]) begin
                set_event(counter_addr[k], 1'b1);
                model_count[counter_addr[k][7:0]]++;
            end
        end
        @(negedge clk);
        clear_events();
        read_all();

        // Clearing write and event in the same cycle: the write wins
        foreach (counter_addr[k]) begin
            @(negedge clk);
            reg_write = 1'b1;
            reg_addr = counter_addr[k];
            reg_wdata = $urandom;
            set_event(counter_addr[k], 1'b1);
            model_count[counter_addr[k][7:0]] = 0;
            @(negedge clk);
            reg_write = 1'b0;
            clear_events();
            if (reg_addr_error !== 1'b0) fail("counter clear flagged");
            read_register(counter_addr[k]);

            // An event in the cycle after the clear counts
            @(negedge clk);
            reg_write = 1'b1;
            reg_addr = counter_addr[k];
            @(negedge clk);
            reg_write = 1'b0;
            set_event(counter_addr[k], 1'b1);
            model_count[counter_addr[k][7:0]] = 1;
            @(negedge clk);
            clear_events();
            read_register(counter_addr[k]);
        end

        // An event on another counter during a clear is kept
        @(negedge clk);
        reg_write = 1'b1;
        reg_addr = 16'h0050;
        set_event(16'h0051, 1'b1);
        set_event(16'h0044, 1'b1);
        model_count[8'h50] = 0;
        model_count[8'h51]++;
        model_count[8'h44]++;
        @(negedge clk);
        reg_write = 1'b0;
        clear_events();
        read_all();

        // Saturation at 0xFFFF
        @(negedge clk);
        set_event(16'h0062, 1'b1);
        set_event(16'h0080, 1'b1);
        repeat (65540) @(negedge clk);
        clear_events();
        model_count[8'h62] = 65535;
        model_count[8'h80] = 65535;
        read_register(16'h0062);
        read_register(16'h0080);
        write_register(16'h0080, 0);
        read_register(16'h0080);

        // Reset puts every register back
        @(negedge clk);
        rst_n = 1'b0;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        model_reset();
        check_outputs();
        read_all();

        // Random traffic
        repeat (3000) begin
            logic [15:0] a;
            a = 16'($urandom_range(0, 16'h008F));
            if ($urandom_range(0, 20) == 0) a = 16'($urandom);
            if ($urandom_range(0, 1) == 0) begin
                data = $urandom;
                if ($urandom_range(0, 1) == 0) data[19:16] = 4'(13 + $urandom_range(0, 2));
                write_register(a, data);
            end else begin
                read_register(a);
            end
        end
        check_outputs();

        if (errors == 0) begin
            $display("UNIT PASS");
        end else begin
            $display("UNIT FAIL (%0d errors)", errors);
        end
        $finish;
    end

endmodule
