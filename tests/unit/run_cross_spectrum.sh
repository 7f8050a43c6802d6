#!/bin/bash
# Builds and runs the cross_spectrum unit testbench in the build folder given as argument
set -euo pipefail
build=${1:?build folder}
sources="tests/unit/cross_spectrum_tb.sv rtl/cross_spectrum.sv rtl/dsp_adder.sv rtl/dsp_compressor.sv
    rtl/dsp_booth_encode.sv rtl/dsp_booth_rows.sv rtl/dsp_saturate.sv"
python3 tests/unit/ifft_model.py "$build/vectors" > /dev/null
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module cross_spectrum_tb \
    -Mdir "$build/cross_spectrum_tb" $sources > "$build/cross_spectrum_tb.log" 2>&1 || { tail -30 "$build/cross_spectrum_tb.log"; exit 1; }
"$build/cross_spectrum_tb/Vcross_spectrum_tb" +vectors="$build/vectors" | tee "$build/cross_spectrum_run.log"
grep -qx "UNIT PASS" "$build/cross_spectrum_run.log"

# four-state
iverilog -g2012 -s cross_spectrum_tb -o "$build/cross_spectrum_tb.vvp" $sources
vvp -n "$build/cross_spectrum_tb.vvp" +vectors="$build/vectors" | grep -v readmemh | tee "$build/cross_spectrum_icarus.log"
grep -qx "UNIT PASS" "$build/cross_spectrum_icarus.log"
