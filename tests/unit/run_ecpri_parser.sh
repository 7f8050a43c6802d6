#!/bin/bash
# Builds and runs the ecpri_parser unit testbench in the build folder given as argument
set -euo pipefail
out=${1:?build folder}/ecpri_parser_tb
sources="tests/unit/ecpri_parser_tb.sv rtl/ecpri_parser.sv rtl/section_unpack.sv rtl/mantissa_unpack.sv
    rtl/comb_select.sv rtl/fcs_check.sv rtl/crc32_step.sv"
verilator --binary --timing -j 4 -Wno-fatal --assert --top-module ecpri_parser_tb -Mdir "$out" $sources \
    > "$out.build.log" 2>&1 || { tail -30 "$out.build.log"; exit 1; }
"$out/Vecpri_parser_tb" +verilator+quiet | tee "$out.log"
grep -qx "UNIT PASS" "$out.log"
