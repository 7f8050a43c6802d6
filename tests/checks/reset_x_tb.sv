// Four-state reset check of barbtail_dpa: control outputs must be known after every reset
`timescale 1ns / 1ps

module reset_x_tb;

  logic         lane0_clk = 1'b0;
  logic         lane1_clk = 1'b0;
  logic         lane2_clk = 1'b0;
  logic         lane3_clk = 1'b0;
  logic         core_clk = 1'b0;
  logic         trace_clk = 1'b0;
  logic         lane0_rst_n;
  logic         lane1_rst_n;
  logic         lane2_rst_n;
  logic         lane3_rst_n;
  logic         core_rst_n;
  logic         trace_rst_n;

  // Inputs that the interface specification ignores stay unknown
  logic [3:0][63:0] lane_data = 'x;
  logic [3:0]       lane_valid = '0;
  logic [3:0]       lane_sop = 'x;
  logic [3:0]       lane_eop = 'x;
  logic [3:0][2:0]  lane_empty = 'x;
  logic [63:0]      cmd_data = 'x;
  logic             cmd_valid = 1'b0;
  logic             cmd_last = 1'bx;
  logic             res_ready = 1'b1;
  logic [511:0]     trace_in_data = 'x;
  logic             trace_in_valid = 1'b0;
  logic [15:0]      scan_in = 'x;

  logic         cmd_ready;
  logic [63:0]  res_data;
  logic         res_valid;
  logic         res_last;
  logic [511:0] trace_out_data;
  logic         trace_out_valid;
  logic [15:0]  scan_out;

  barbtail_dpa dut (
    .lane0_clk      (lane0_clk),
    .lane0_rst_n    (lane0_rst_n),
    .lane0_rx_data  (lane_data[0]),
    .lane0_rx_valid (lane_valid[0]),
    .lane0_rx_sop   (lane_sop[0]),
    .lane0_rx_eop   (lane_eop[0]),
    .lane0_rx_empty (lane_empty[0]),
    .lane1_clk      (lane1_clk),
    .lane1_rst_n    (lane1_rst_n),
    .lane1_rx_data  (lane_data[1]),
    .lane1_rx_valid (lane_valid[1]),
    .lane1_rx_sop   (lane_sop[1]),
    .lane1_rx_eop   (lane_eop[1]),
    .lane1_rx_empty (lane_empty[1]),
    .lane2_clk      (lane2_clk),
    .lane2_rst_n    (lane2_rst_n),
    .lane2_rx_data  (lane_data[2]),
    .lane2_rx_valid (lane_valid[2]),
    .lane2_rx_sop   (lane_sop[2]),
    .lane2_rx_eop   (lane_eop[2]),
    .lane2_rx_empty (lane_empty[2]),
    .lane3_clk      (lane3_clk),
    .lane3_rst_n    (lane3_rst_n),
    .lane3_rx_data  (lane_data[3]),
    .lane3_rx_valid (lane_valid[3]),
    .lane3_rx_sop   (lane_sop[3]),
    .lane3_rx_eop   (lane_eop[3]),
    .lane3_rx_empty (lane_empty[3]),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .cmd_data       (cmd_data),
    .cmd_valid      (cmd_valid),
    .cmd_last       (cmd_last),
    .cmd_ready      (cmd_ready),
    .res_data       (res_data),
    .res_valid      (res_valid),
    .res_last       (res_last),
    .res_ready      (res_ready),
    .trace_clk      (trace_clk),
    .trace_rst_n    (trace_rst_n),
    .trace_in_data  (trace_in_data),
    .trace_in_valid (trace_in_valid),
    .trace_out_data (trace_out_data),
    .trace_out_valid(trace_out_valid),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Clocks
  // The lane clocks differ slightly in period and phase, since they are asynchronous
  always #0.5 core_clk = ~core_clk;
  initial begin
    #0.37;
    forever #1.0 trace_clk = ~trace_clk;
  end
  initial begin
    #0.11;
    forever #1.2798 lane0_clk = ~lane0_clk;
  end
  initial begin
    #0.93;
    forever #1.2801 lane1_clk = ~lane1_clk;
  end
  initial begin
    #0.52;
    forever #1.2799 lane2_clk = ~lane2_clk;
  end
  initial begin
    #1.71;
    forever #1.2802 lane3_clk = ~lane3_clk;
  end

  // Reset controls
  // A reset named by +skip_reset= is never asserted, to show what an unreset domain gives.
  // Its port goes straight from unknown to 1, because a step through 0 would reset
  // the synchronizer.
  string reset_names [6] = '{"lane0_rst_n", "lane1_rst_n", "lane2_rst_n", "lane3_rst_n", "core_rst_n", "trace_rst_n"};
  logic [5:0] reset_n;
  logic [5:0] skipped;
  string skip_name;

  assign lane0_rst_n = reset_n[0] | skipped[0];
  assign lane1_rst_n = reset_n[1] | skipped[1];
  assign lane2_rst_n = reset_n[2] | skipped[2];
  assign lane3_rst_n = reset_n[3] | skipped[3];
  assign core_rst_n  = reset_n[4] | skipped[4];
  assign trace_rst_n = reset_n[5] | skipped[5];

  // Output monitor
  int    check_cycles = 200;
  bit    checking = 1'b0;
  string phase_name = "start-up";
  int    x_events = 0;
  int    cycles_checked = 0;
  int    x_count [5] = '{0, 0, 0, 0, 0};
  string output_names [5] = '{"cmd_ready", "res_valid", "res_last", "trace_out_valid", "scan_out"};

  function automatic logic [4:0] unknown_outputs();
    return {$isunknown(scan_out), $isunknown(trace_out_valid), $isunknown(res_last),
            $isunknown(res_valid), $isunknown(cmd_ready)};
  endfunction

  task automatic report_unknown();
    logic [4:0] unknown;
    string      value;
    unknown = unknown_outputs();
    for (int index = 0; index < 5; index++) begin
      if (unknown[index]) begin
        case (index)
          0: value = $sformatf("%b", cmd_ready);
          1: value = $sformatf("%b", res_valid);
          2: value = $sformatf("%b", res_last);
          3: value = $sformatf("%b", trace_out_valid);
          default: value = $sformatf("%b", scan_out);
        endcase
        if (x_count[index] < 3)
          $display("X %s is %s at %0.3f ns, %s", output_names[index], value, $realtime, phase_name);
        x_count[index]++;
        x_events++;
      end
    end
  endtask

  always @(cmd_ready or res_valid or res_last or trace_out_valid or scan_out) begin
    if (checking)
      report_unknown();
  end

  always @(negedge core_clk) begin
    if (checking) begin
      cycles_checked++;
      report_unknown();
    end
  end

  task automatic check_window(string name);
    phase_name = name;
    checking = 1'b1;
    report_unknown();
    repeat (check_cycles) @(posedge core_clk);
    checking = 1'b0;
  endtask

  // Sequence
  initial begin
    skipped = '0;
    if ($value$plusargs("skip_reset=%s", skip_name)) begin
      for (int index = 0; index < 6; index++)
        if (reset_names[index] == skip_name)
          skipped[index] = 1'b1;
      if (skipped == '0) begin
        $display("RESET_X FAIL: no reset port named %s", skip_name);
        $finish;
      end
      $display("reset_x: %s is never asserted", skip_name);
    end
    reset_n = '0;
    void'($value$plusargs("cycles=%d", check_cycles));

    // Every reset together, released one domain at a time
    #40;
    reset_n[5] = 1'b1;
    #1.3;
    reset_n[0] = 1'b1;
    #0.7;
    reset_n[2] = 1'b1;
    #2.9;
    reset_n[1] = 1'b1;
    #1.1;
    reset_n[3] = 1'b1;
    #3.2;
    reset_n[4] = 1'b1;
    check_window("after the reset of every domain");

    // Each reset alone, with the other domains running
    for (int index = 0; index < 6; index++) begin
      if (skipped[index])
        continue;
      #3.3;
      reset_n[index] = 1'b0;
      #12.7;
      reset_n[index] = 1'b1;
      check_window({"after ", reset_names[index], " alone"});
    end

    $display("reset_x: %0d core cycles checked in %0d windows of %0d", cycles_checked,
             7 - $countones(skipped), check_cycles);
    for (int index = 0; index < 5; index++)
      $display("reset_x: %-16s %0d unknown samples", output_names[index], x_count[index]);
    if (x_events == 0)
      $display("RESET_X PASS");
    else
      $display("RESET_X FAIL: %0d unknown samples", x_events);
    $finish;
  end

endmodule
