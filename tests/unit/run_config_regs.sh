#!/bin/bash
# Build and run the config_regs unit testbench at 16 and 12 streams; pass a build folder.
set -euo pipefail
build=${1:?build folder}
mkdir -p "$build"
for streams in 16 12; do
    verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module config_regs_tb \
        -GNUM_STREAMS=$streams -Mdir "$build/config_regs_$streams" -o sim \
        rtl/config_regs.sv rtl/config_register.sv rtl/event_counter.sv rtl/clock_gate.sv \
        tests/unit/cells/ICGx1_ASAP7_75t_R.sv tests/unit/config_regs_tb.sv > "$build/config_regs_$streams.build.log" 2>&1
    "$build/config_regs_$streams/sim" +verilator+quiet | grep -v '^- ' > "$build/config_regs_$streams.log"
    tail -3 "$build/config_regs_$streams.log"
    [ "$(tail -1 "$build/config_regs_$streams.log")" = "UNIT PASS" ]
done
