#!/bin/bash
# Builds and runs the ifft256 unit testbench in the build folder given as argument
set -euo pipefail
build=${1:?build folder}
sources="tests/unit/ifft256_tb.sv rtl/ifft256.sv rtl/ifft_butterfly.sv rtl/ifft_twiddle.sv rtl/ifft_twiddle_rom.sv
    rtl/ifft_frame_counter.sv rtl/ifft_delay_flops.sv rtl/ifft_delay_macro.sv rtl/dsp_adder.sv rtl/dsp_compressor.sv
    rtl/dsp_booth_encode.sv rtl/dsp_booth_rows.sv rtl/dsp_saturate.sv rtl/regfile_64x64.sv rtl/regfile_32x46.sv
    macros/fakeregfile_64x64.sv macros/fakeregfile_32x46.sv"
python3 tests/unit/ifft_model.py "$build/vectors"
verilator --binary --timing --assert --x-initial unique -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module ifft256_tb \
    -Mdir "$build/ifft256_tb" $sources > "$build/ifft256_tb.log" 2>&1 || { tail -30 "$build/ifft256_tb.log"; exit 1; }

# from zeros, from random register and memory contents, and four-state
"$build/ifft256_tb/Vifft256_tb" +vectors="$build/vectors" | tee "$build/ifft256_run.log"
grep -qx "UNIT PASS" "$build/ifft256_run.log"
"$build/ifft256_tb/Vifft256_tb" +vectors="$build/vectors" +verilator+rand+reset+2 +verilator+seed+7 | tee "$build/ifft256_random.log"
grep -qx "UNIT PASS" "$build/ifft256_random.log"
iverilog -g2012 -s ifft256_tb -o "$build/ifft256_tb.vvp" $sources
vvp -n "$build/ifft256_tb.vvp" +vectors="$build/vectors" | grep -v readmemh | tee "$build/ifft256_icarus.log"
grep -qx "UNIT PASS" "$build/ifft256_icarus.log"
