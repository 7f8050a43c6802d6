#!/bin/bash
# Build and run the result_tx unit testbench; pass a build folder.
set -euo pipefail
build=${1:?build folder}
mkdir -p "$build"
verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module result_tx_tb \
    -Mdir "$build/result_tx" -o sim \
    rtl/result_tx.sv rtl/clock_gate.sv tests/unit/cells/ICGx1_ASAP7_75t_R.sv tests/unit/result_tx_tb.sv \
    > "$build/result_tx.build.log" 2>&1
"$build/result_tx/sim" +verilator+quiet | grep -v '^- ' > "$build/result_tx.log"
tail -3 "$build/result_tx.log"
[ "$(tail -1 "$build/result_tx.log")" = "UNIT PASS" ]
