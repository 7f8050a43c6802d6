// Trace bus driver and expected pipeline

  int   trace_words_in = 0;
  int   trace_words_checked = 0;
  int   trace_errors = 0;
  int   trace_valid_percent = 70;

  // Expected two-stage pipeline
  // The synchroniser holds the domain in reset for two edges after release, so words pass from the third.
  bit           trace_stage1_valid;
  bit           trace_stage2_valid;
  logic [511:0] trace_stage1_data;
  logic [511:0] trace_stage2_data;
  bit           trace_stage1_known;
  bit           trace_stage2_known;
  int           trace_edges_released;

  function automatic logic [511:0] trace_pattern();
    logic [511:0] value;
    for (int i = 0; i < 16; i++)
      value[32 * i +: 32] = $urandom;
    return value;
  endfunction

  initial begin
    trace_stage1_valid = 1'b0;
    trace_stage2_valid = 1'b0;
    trace_stage1_data = '0;
    trace_stage2_data = '0;
    trace_stage1_known = 1'b0;
    trace_stage2_known = 1'b0;
    trace_edges_released = 0;
    forever begin
      @(negedge trace_bench_clk);
      trace_in_valid = ($urandom_range(0, 99) < trace_valid_percent);
      if (trace_in_valid)
        trace_in_data = trace_pattern();
      else if ($urandom_range(0, 1) == 1)
        trace_in_data = trace_pattern();

      // Inputs are stable from here to the edge
      @(posedge trace_bench_clk);
      if (!trace_rst_n || trace_edges_released < 2) begin
        if (trace_rst_n)
          trace_edges_released++;
        trace_stage1_valid = 1'b0;
        trace_stage2_valid = 1'b0;
        trace_stage1_known = 1'b0;
        trace_stage2_known = 1'b0;
      end else begin
        if (trace_stage1_valid) begin
          trace_stage2_data = trace_stage1_data;
          trace_stage2_known = trace_stage1_known;
        end
        trace_stage2_valid = trace_stage1_valid;
        if (trace_in_valid) begin
          trace_stage1_data = trace_in_data;
          trace_stage1_known = 1'b1;
          trace_words_in++;
        end
        trace_stage1_valid = trace_in_valid;
      end
    end
  end

  // Reset assertion is asynchronous in the synchroniser, so the count starts again at once
  always @(negedge trace_rst_n)
    trace_edges_released = 0;

  initial begin
    forever begin
      @(posedge trace_bench_clk);
      #(trace_bench_period_ns() / 4.0);
      if (trace_out_valid !== trace_stage2_valid) begin
        trace_errors++;
        if (trace_errors <= 10)
          check_quiet(1'b0, $sformatf("trace_out_valid %b, expected %b", trace_out_valid, trace_stage2_valid));
      end else if (trace_stage2_known && trace_out_data !== trace_stage2_data) begin
        trace_errors++;
        if (trace_errors <= 10)
          check_quiet(1'b0, $sformatf("trace_out_data differs from the word offered two cycles earlier (valid %b)",
                                    trace_stage2_valid));
      end else if (trace_stage2_known) begin
        trace_words_checked++;
      end
    end
  end

  task automatic report_trace();
    check(trace_errors == 0 && trace_words_checked > 0,
          $sformatf("trace bus: %0d words in, %0d output cycles checked, %0d errors", trace_words_in,
                    trace_words_checked, trace_errors));
  endtask
