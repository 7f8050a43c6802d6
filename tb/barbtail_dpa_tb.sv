// Self-checking top-level testbench of barbtail_dpa
`timescale 1ns / 1ps

module barbtail_dpa_tb;

  // Ports
  logic         lane0_clk = 1'b0;
  logic         lane1_clk = 1'b0;
  logic         lane2_clk = 1'b0;
  logic         lane3_clk = 1'b0;
  logic [3:0]   lane_rst_n = 4'h0;
  logic [63:0]  lane_data [4];
  logic [3:0]   lane_valid = 4'h0;
  logic [3:0]   lane_sop = 4'h0;
  logic [3:0]   lane_eop = 4'h0;
  logic [2:0]   lane_empty [4];

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic [63:0]  cmd_data = 64'd0;
  logic         cmd_valid = 1'b0;
  logic         cmd_last = 1'b0;
  logic         cmd_ready;
  logic [63:0]  res_data;
  logic         res_valid;
  logic         res_last;
  logic         res_ready = 1'b0;

  logic         trace_clk = 1'b0;
  logic         trace_rst_n = 1'b0;
  logic [511:0] trace_in_data = 512'd0;
  logic         trace_in_valid = 1'b0;
  logic [511:0] trace_out_data;
  logic         trace_out_valid;

  logic         test_mode = 1'b0;
  logic [15:0]  scan_out;

  barbtail_dpa dut (
    .lane0_clk       (lane0_clk),
    .lane0_rst_n     (lane_rst_n[0]),
    .lane0_rx_data   (lane_data[0]),
    .lane0_rx_valid  (lane_valid[0]),
    .lane0_rx_sop    (lane_sop[0]),
    .lane0_rx_eop    (lane_eop[0]),
    .lane0_rx_empty  (lane_empty[0]),
    .lane1_clk       (lane1_clk),
    .lane1_rst_n     (lane_rst_n[1]),
    .lane1_rx_data   (lane_data[1]),
    .lane1_rx_valid  (lane_valid[1]),
    .lane1_rx_sop    (lane_sop[1]),
    .lane1_rx_eop    (lane_eop[1]),
    .lane1_rx_empty  (lane_empty[1]),
    .lane2_clk       (lane2_clk),
    .lane2_rst_n     (lane_rst_n[2]),
    .lane2_rx_data   (lane_data[2]),
    .lane2_rx_valid  (lane_valid[2]),
    .lane2_rx_sop    (lane_sop[2]),
    .lane2_rx_eop    (lane_eop[2]),
    .lane2_rx_empty  (lane_empty[2]),
    .lane3_clk       (lane3_clk),
    .lane3_rst_n     (lane_rst_n[3]),
    .lane3_rx_data   (lane_data[3]),
    .lane3_rx_valid  (lane_valid[3]),
    .lane3_rx_sop    (lane_sop[3]),
    .lane3_rx_eop    (lane_eop[3]),
    .lane3_rx_empty  (lane_empty[3]),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .cmd_data        (cmd_data),
    .cmd_valid       (cmd_valid),
    .cmd_last        (cmd_last),
    .cmd_ready       (cmd_ready),
    .res_data        (res_data),
    .res_valid       (res_valid),
    .res_last        (res_last),
    .res_ready       (res_ready),
    .trace_clk       (trace_clk),
    .trace_rst_n     (trace_rst_n),
    .trace_in_data   (trace_in_data),
    .trace_in_valid  (trace_in_valid),
    .trace_out_data  (trace_out_data),
    .trace_out_valid (trace_out_valid),
    .test_mode       (test_mode),
    .scan_en         (1'b0),
    .scan_in         (16'd0),
    .scan_out        (scan_out)
  );

  string test_name = "";
  real   watchdog_us = 150.0;
  real   test_start_ns = 0.0;

  `include "tb/bench_checks.svh"
  `include "tb/bench_clocks.svh"
  `include "tb/bench_lanes.svh"
  `include "tb/bench_host.svh"
  `include "tb/bench_trace.svh"
  `include "tb/bench_traffic.svh"
  `include "tb/bench_tests.svh"
  `include "tb/bench_review.svh"
  `include "tb/bench_analysis_faults.svh"
  `include "tb/bench_port_faults.svh"
  `include "tb/bench_resync.svh"

  // Test selection
  // +test may name several tests separated by commas, which then run one after another in this order.
  initial begin
    string names [$];
    int    start;

    for (int lane = 0; lane < 4; lane++) begin
      lane_data[lane] = 64'd0;
      lane_empty[lane] = 3'd0;
    end
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    start = 0;
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        names.push_back(test_name.substr(start, i - 1));
        start = i + 1;
      end
    test_mode = (test_name == "scan_clock");
    load_cases();
    $display("bench: test %s, core period %0.3f ns", test_name, core_period_ns);

    fork
      run_watchdog();
    join_none

    foreach (names[i]) begin
      if (i > 0)
        begin_test();
      run_test(names[i]);
      end_test();
    end

    finish_run();
  end

  task automatic run_test(string name);
    int failures_before;
    current_test = name;
    test_start_ns = $realtime;
    failures_before = failure_count;
    case (name)
      "workload":               test_workload();
      "reset_lane":             test_reset_lane();
      "reset_core":             test_reset_core();
      "reset_trace":            test_reset_trace();
      "skew":                   test_skew();
      "lane_stop":              test_lane_stop();
      "restart":                test_restart();
      "bad_fcs":                test_bad_fcs();
      "commands":               test_commands();
      "buffer_full":            test_buffer_full();
      "scan_clock":             test_scan_clock();
      "review_gap":             test_review_gap();
      "review_skew":            test_review_skew();
      "review_half_bin":        test_review_half_bin();
      "review_bad_reference":   test_review_bad_reference();
      "review_lane_reset_live": test_review_lane_reset_live();
      "review_result_stall":    test_review_result_stall();
      "review_timeout_start":   test_review_timeout_start();
      "review_complete_write":  test_review_complete_write();
      "spill_full_bank":        test_spill_full_bank();
      "disable_in_slot":        test_disable_in_slot();
      "reenable_in_slot":       test_reenable_in_slot();
      "errored_first_record":   test_errored_first_record();
      "reset_ports":            test_reset_ports();
      "short_frames":           test_short_frames();
      "frame_ends_in_tag":      test_frame_ends_in_tag();
      "late_before_timeout":    test_late_before_timeout();
      default:                  check(1'b0, $sformatf("unknown test name %s", name));
    endcase
    $display("bench: test %s %s, %0d failed checks", name, failure_count == failures_before ? "passed" : "FAILED",
             failure_count - failures_before);
  endtask

  // The limit is read every microsecond and counts from the start of the current test
  task automatic run_watchdog();
    while ($realtime - test_start_ns < watchdog_us * 1000.0)
      #1000;
    $display("BENCH FAIL watchdog: test %s still running after %0.1f us", current_test, watchdog_us);
    $error("watchdog expired");
    $finish;
  endtask

endmodule
