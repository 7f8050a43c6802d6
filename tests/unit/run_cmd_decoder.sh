#!/bin/bash
# Build and run the command path unit testbench (cmd_decoder, config_regs, result_tx); pass a build folder.
set -euo pipefail
build=${1:?build folder}
mkdir -p "$build"
verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module cmd_decoder_tb \
    -Mdir "$build/cmd_decoder" -o sim \
    rtl/cmd_decoder.sv rtl/word_queue.sv rtl/config_regs.sv rtl/config_register.sv rtl/event_counter.sv \
    rtl/result_tx.sv rtl/clock_gate.sv tests/unit/cells/ICGx1_ASAP7_75t_R.sv tests/unit/cmd_decoder_tb.sv \
    > "$build/cmd_decoder.build.log" 2>&1
"$build/cmd_decoder/sim" +verilator+quiet | grep -v '^- ' > "$build/cmd_decoder.log"
tail -3 "$build/cmd_decoder.log"
[ "$(tail -1 "$build/cmd_decoder.log")" = "UNIT PASS" ]
