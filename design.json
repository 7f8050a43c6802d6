{
  "top": "barbtail_dpa",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_cell.sv",
    "rtl/ram_256x64.sv",
    "rtl/regfile_64x64.sv",
    "rtl/regfile_32x46.sv",
    "rtl/regfile_128x64.sv",
    "rtl/barbtail_dpa.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "lane0_clk", "period_ns": 2.5597, "target_ns": 2.5597},
    {"port": "lane1_clk", "period_ns": 2.5597, "target_ns": 2.5597},
    {"port": "lane2_clk", "period_ns": 2.5597, "target_ns": 2.5597},
    {"port": "lane3_clk", "period_ns": 2.5597, "target_ns": 2.5597},
    {"port": "trace_clk", "period_ns": 2.0, "target_ns": 2.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "lane0_rst_n", "active": "low", "sync": false},
    {"port": "lane1_rst_n", "active": "low", "sync": false},
    {"port": "lane2_rst_n", "active": "low", "sync": false},
    {"port": "lane3_rst_n", "active": "low", "sync": false},
    {"port": "trace_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "barbtail_dpa_tb",
    "files": ["tb/barbtail_dpa_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/plan.rst",
  "model": "model/dpa_model.py",
  "macros": ["fakeram_256x64", "fakeregfile_64x64", "fakeregfile_32x46", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_symbol_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
