// Clocks

  real core_period_ns = 1.0;
  real trace_period_ns = 2.0;
  real lane_period_ns [4] = '{2.56, 2.56, 2.56, 2.56};
  real lane_phase_ns [4] = '{0.31, 1.17, 0.83, 2.05};
  bit  lane_clock_run [4] = '{1'b1, 1'b1, 1'b1, 1'b1};
  bit  core_clock_run = 1'b1;
  bit  trace_clock_run = 1'b1;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 1.0;
    #(core_period_ns / 2.0);
    forever begin
      if (!core_clk && !core_clock_run)
        wait (core_clock_run);
      core_clk = ~core_clk;
      #(core_period_ns / 2.0);
    end
  end

  initial begin
    #0.4;
    forever begin
      if (!trace_clk && !trace_clock_run)
        wait (trace_clock_run);
      trace_clk = ~trace_clk;
      #(trace_period_ns / 2.0);
    end
  end

  // Lane edges are placed on absolute times so that a +-100 ppm period keeps its mean frequency
  // although the delays round to 1 ps.
  task automatic lane_clock(int lane);
    realtime start;
    realtime edge_time;
    longint  half_cycles;
    start = $realtime + lane_phase_ns[lane];
    half_cycles = 0;
    forever begin
      half_cycles++;
      edge_time = start + half_cycles * lane_period_ns[lane] / 2.0;
      if (edge_time > $realtime)
        #(edge_time - $realtime);
      if (!lane_clock_run[lane]) begin
        wait (lane_clock_run[lane]);
        start = $realtime;
        half_cycles = 0;
        continue;
      end
      case (lane)
        0: lane0_clk = ~lane0_clk;
        1: lane1_clk = ~lane1_clk;
        2: lane2_clk = ~lane2_clk;
        default: lane3_clk = ~lane3_clk;
      endcase
    end
  endtask

  initial begin
    fork
      lane_clock(0);
      lane_clock(1);
      lane_clock(2);
      lane_clock(3);
    join_none
  end

  // In test mode every lane and the trace pipeline run on core_clk, so the bench drives them from it
  wire trace_bench_clk = test_mode ? core_clk : trace_clk;

  function automatic real trace_bench_period_ns();
    return test_mode ? core_period_ns : trace_period_ns;
  endfunction

  task automatic lane_negedge(int lane);
    if (test_mode) begin
      @(negedge core_clk);
      return;
    end
    case (lane)
      0: @(negedge lane0_clk);
      1: @(negedge lane1_clk);
      2: @(negedge lane2_clk);
      default: @(negedge lane3_clk);
    endcase
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  function automatic longint core_cycle_now();
    return longint'($realtime / core_period_ns);
  endfunction
