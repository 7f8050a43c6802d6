// Scan shift through every chain of the gate-level netlist, on core_clk alone
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 8192;

  logic        core_clk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  logic         cmd_ready;
  logic [63:0]  res_data;
  logic         res_valid;
  logic         res_last;
  logic [511:0] trace_out_data;
  logic         trace_out_valid;

  barbtail_dpa dut (
    .lane0_clk      (1'b0),
    .lane0_rst_n    (1'b1),
    .lane0_rx_data  (64'd0),
    .lane0_rx_valid (1'b0),
    .lane0_rx_sop   (1'b0),
    .lane0_rx_eop   (1'b0),
    .lane0_rx_empty (3'd0),
    .lane1_clk      (1'b0),
    .lane1_rst_n    (1'b1),
    .lane1_rx_data  (64'd0),
    .lane1_rx_valid (1'b0),
    .lane1_rx_sop   (1'b0),
    .lane1_rx_eop   (1'b0),
    .lane1_rx_empty (3'd0),
    .lane2_clk      (1'b0),
    .lane2_rst_n    (1'b1),
    .lane2_rx_data  (64'd0),
    .lane2_rx_valid (1'b0),
    .lane2_rx_sop   (1'b0),
    .lane2_rx_eop   (1'b0),
    .lane2_rx_empty (3'd0),
    .lane3_clk      (1'b0),
    .lane3_rst_n    (1'b1),
    .lane3_rx_data  (64'd0),
    .lane3_rx_valid (1'b0),
    .lane3_rx_sop   (1'b0),
    .lane3_rx_eop   (1'b0),
    .lane3_rx_empty (3'd0),
    .core_clk       (core_clk),
    .core_rst_n     (1'b1),
    .cmd_data       (64'd0),
    .cmd_valid      (1'b0),
    .cmd_last       (1'b0),
    .cmd_ready      (cmd_ready),
    .res_data       (res_data),
    .res_valid      (res_valid),
    .res_last       (res_last),
    .res_ready      (1'b0),
    .trace_clk      (1'b0),
    .trace_rst_n    (1'b1),
    .trace_in_data  (512'd0),
    .trace_in_valid (1'b0),
    .trace_out_data (trace_out_data),
    .trace_out_valid(trace_out_valid),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Shift clock, 100 MHz
  always #5 core_clk = ~core_clk;

  int   length [CHAINS];
  int   invert [CHAINS];
  int   cycles;
  logic pattern [CHAINS][MAX_CYCLES];
  logic observed [CHAINS][MAX_CYCLES];

  // Delay at which scan_out repeats scan_in, or -1
  function automatic int pattern_delay(int chain, int polarity);
    for (int delay = 0; delay < cycles - 64; delay++) begin
      bit same = 1'b1;
      for (int cycle = delay; cycle < cycles && same; cycle++)
        if (observed[chain][cycle] !== (pattern[chain][cycle - delay] ^ polarity[0]))
          same = 1'b0;
      if (same)
        return delay;
    end
    return -1;
  endfunction

  initial begin
    int longest;
    int failures;
    logic [31:0] state;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]))
        length[chain] = -1;
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain]))
        invert[chain] = 0;
      if (length[chain] > longest)
        longest = length[chain];
    end
    if (longest == 0)
      longest = 2048;
    cycles = longest + 256;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN_SHIFT FAIL: chains of %0d flops exceed the testbench's %0d cycles", longest, MAX_CYCLES);
      $finish;
    end

    // Patterns from a 32-bit xorshift, one seed per chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9e3779b9 ^ (chain * 32'h01000193);
      for (int cycle = 0; cycle < cycles; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][cycle] = state[0];
      end
    end

    // Shift: drive on the falling edge, sample just before it
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    // Compare after each chain's own length, with its inversion
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int errors;
      int found;
      errors = 0;
      if (length[chain] >= 0)
        for (int cycle = length[chain]; cycle < cycles; cycle++)
          if (observed[chain][cycle] !== (pattern[chain][cycle - length[chain]] ^ invert[chain][0]))
            errors++;
      if (length[chain] >= 0 && errors == 0 && invert[chain] != 0) begin
        $display("scan_shift: chain %2d passes, pattern after %0d cycles, inverted", chain, length[chain]);
      end else if (length[chain] >= 0 && errors == 0) begin
        $display("scan_shift: chain %2d passes, pattern after %0d cycles, not inverted", chain, length[chain]);
      end else begin
        found = pattern_delay(chain, invert[chain]);
        if (found < 0)
          found = pattern_delay(chain, 1 - invert[chain]);
        if (length[chain] < 0 && found < 0)
          $display("scan_shift: chain %2d FAILS, not traced to its scan_out, pattern never appears", chain);
        else if (length[chain] < 0)
          $display("scan_shift: chain %2d FAILS, not traced to its scan_out, pattern appears after %0d cycles",
                   chain, found);
        else if (found < 0)
          $display("scan_shift: chain %2d FAILS, expected after %0d cycles, %0d of %0d bits differ, pattern never appears",
                   chain, length[chain], errors, cycles - length[chain]);
        else
          $display("scan_shift: chain %2d FAILS, expected after %0d cycles, %0d bits differ, pattern appears after %0d cycles",
                   chain, length[chain], errors, found);
        failures++;
      end
    end
    if (failures == 0)
      $display("SCAN_SHIFT PASS: %0d chains, %0d shift cycles", CHAINS, cycles);
    else
      $display("SCAN_SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    $finish;
  end

endmodule
