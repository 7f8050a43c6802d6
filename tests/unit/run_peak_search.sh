#!/bin/bash
# Builds and runs the peak_search unit testbench in the build folder given as argument
set -euo pipefail
out=${1:?build folder}/peak_search_tb
python3 tests/unit/peak_model.py "$1/vectors"
verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal --assert --top-module peak_search_tb -Mdir "$out" tests/unit/peak_search_tb.sv rtl/peak_search.sv rtl/magnitude_compress.sv rtl/sequential_divider.sv rtl/clock_gate.sv tests/unit/cells/ICGx1_ASAP7_75t_R.sv > "$out.build.log" 2>&1 || { tail -30 "$out.build.log"; exit 1; }
"$out/Vpeak_search_tb" +vectors="$1/vectors" +verilator+quiet | tee "$out.log"
grep -qx "UNIT PASS" "$out.log"
