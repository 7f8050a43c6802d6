#!/bin/bash
# Build and run the trace_pipe unit testbench; pass a build folder.
set -euo pipefail
build=${1:?build folder}
mkdir -p "$build"
verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module trace_pipe_tb \
    -Mdir "$build/trace_pipe" -o sim \
    rtl/trace_pipe.sv rtl/clock_gate.sv tests/unit/cells/ICGx1_ASAP7_75t_R.sv tests/unit/trace_pipe_tb.sv \
    > "$build/trace_pipe.build.log" 2>&1
"$build/trace_pipe/sim" +verilator+quiet | grep -v '^- ' > "$build/trace_pipe.log"
tail -3 "$build/trace_pipe.log"
[ "$(tail -1 "$build/trace_pipe.log")" = "UNIT PASS" ]
