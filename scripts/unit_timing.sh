#!/bin/bash
# Quick SS-corner timing of one unit: yosys mapping to ASAP7 RVT/LVT, then OpenSTA at 1000 ps on clk.
# Usage: scripts/unit_timing.sh TOP FILE... (run from the repository root; PERIOD_PS overrides the clock)
set -euo pipefail
top=$1
shift
period=${PERIOD_PS:-1000}
work=build/unit_timing/$top
mkdir -p "$work"
libdir=$FLOW_HOME/platforms/asap7/lib/NLDM

# Uncompressed copies of the slow libraries
libs=()
for vt in R L; do
    for group in AO INVBUF OA SIMPLE; do
        src=$(ls $libdir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz)
        dst=$work/$(basename "${src%.gz}")
        [ -f "$dst" ] || gunzip -c "$src" > "$dst"
        libs+=("$dst")
    done
    libs+=("$(ls $libdir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib)")
done
macro_libs=()
for macro in fakeram_256x64 fakeregfile_64x64 fakeregfile_32x46 fakeregfile_128x64; do
    macro_libs+=("$libdir/$macro.lib")
done

# Synthesis
{
    for lib in "${libs[@]}" "${macro_libs[@]}"; do
        echo "read_liberty -lib $lib"
    done
    echo "read_slang --top $top $* rtl/clock_gate.sv rtl/sync_cell.sv rtl/reset_sync.sv rtl/ram_256x64.sv rtl/regfile_64x64.sv rtl/regfile_32x46.sv rtl/regfile_128x64.sv rtl/clock_mux.sv"
    echo "synth -flatten -top $top"
    echo "dfflibmap -dont_use *DFFHQx4* -liberty ${libs[4]}"
    echo "abc -D $period $(printf -- '-liberty %s ' "${libs[@]}") -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7*"
    echo "opt_clean"
    echo "hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L"
    echo "stat $(printf -- '-liberty %s ' "${libs[@]}")"
    echo "write_verilog -noattr $work/netlist.v"
} > "$work/synth.ys"
yosys -q -l "$work/synth.log" -s "$work/synth.ys" > /dev/null
grep -A3 "Chip area" "$work/synth.log" | head -2
grep -E "Number of cells|cells$" "$work/synth.log" | tail -1

# Timing
{
    for lib in "${libs[@]}" "${macro_libs[@]}"; do
        echo "read_liberty $lib"
    done
    echo "read_verilog $work/netlist.v"
    echo "link_design $top"
    echo "create_clock -name clk -period $period [get_ports clk]"
    echo "set_input_delay 0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]"
    echo "set_output_delay 0 -clock clk [all_outputs]"
    echo "report_checks -path_delay max -group_path_count 3 -format end"
    echo "report_checks -path_delay max -fields {fanout} -digits 0"
    echo "report_wns"
    echo "exit"
} > "$work/sta.tcl"
sta -no_init -no_splash -exit "$work/sta.tcl" > "$work/sta.log" 2>&1 || { tail -20 "$work/sta.log"; exit 1; }
grep -v "^Warning" "$work/sta.log"
