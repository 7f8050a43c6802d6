#!/bin/bash
# Builds and runs the lane_path unit testbench in the build folder given as argument
set -euo pipefail
out=${1:?build folder}/lane_path_tb
sources="tests/unit/lane_path_tb.sv rtl/lane_path.sv rtl/lane_rx.sv rtl/lane_drain.sv rtl/reset_sync.sv
    rtl/sync_cell.sv rtl/regfile_64x64.sv macros/fakeregfile_64x64.sv"
verilator --binary --timing -j 4 -Wno-fatal --assert --top-module lane_path_tb -Mdir "$out" $sources \
    > "$out.build.log" 2>&1 || { tail -30 "$out.build.log"; exit 1; }
"$out/Vlane_path_tb" +verilator+quiet | tee "$out.log"
grep -qx "UNIT PASS" "$out.log"
