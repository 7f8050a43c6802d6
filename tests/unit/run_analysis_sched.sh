#!/bin/bash
# Build and run the analysis_sched unit testbench; pass a build folder.
set -euo pipefail
build=${1:?build folder}
mkdir -p "$build"
verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module analysis_sched_tb \
    -Mdir "$build/analysis_sched" -o sim \
    rtl/analysis_sched.sv tests/unit/analysis_sched_tb.sv \
    > "$build/analysis_sched.build.log" 2>&1 \
    || { tail -30 "$build/analysis_sched.build.log"; exit 1; }
"$build/analysis_sched/sim" +verilator+quiet | grep -v '^- ' > "$build/analysis_sched.log"
tail -3 "$build/analysis_sched.log"
[ "$(tail -1 "$build/analysis_sched.log")" = "UNIT PASS" ]
