#!/bin/bash
# Scan shift simulation of the gate-level netlist through every chain
# Usage: scripts/scan_shift.sh [--netlist FILE] [--out DIR] [--break cut|swap|sync-end]
set -uo pipefail
cd "$(dirname "$0")/.."

netlist=build/flow/results/asap7/barbtail_dpa/base/6_final.v
out=build/checks/scan_shift
break_kind=""
while [ $# -gt 0 ]; do
    case $1 in
        --netlist) netlist=$2; shift 2 ;;
        --out) out=$2; shift 2 ;;
        --break) break_kind=$2; shift 2 ;;
        *) echo "scan_shift: unknown option $1"; exit 2 ;;
    esac
done

fail() {
    echo "SCAN_SHIFT FAIL: $*"
    exit 1
}

for tool in yosys verilator python3; do
    command -v $tool > /dev/null || fail "$tool not found"
done
[ -f "$netlist" ] || fail "no netlist $netlist"
mkdir -p "$out/cells"

# Cell models
# Yosys turns the Liberty functions into modules. It leaves out the clock gate,
# whose model is written here, and cells without pins get empty modules.
platform=/opt/orfs/flow/platforms/asap7/lib/NLDM
libraries=${SCAN_LIBS:-$(ls $platform/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{L,R,SL}VT_SS_nldm_2*.lib* | grep -v 250407)}
commands=""
for library in $libraries; do
    case $(basename $library) in
        asap7sc7p5t_*) commands="$commands read_liberty -ignore_miss_func -ignore_miss_dir $library;" ;;
    esac
done
yosys -q -p "$commands write_verilog -noattr $out/cells/cells.v" > "$out/cells/yosys.log" 2>&1 \
    || fail "yosys could not read the Liberty files (log $out/cells/yosys.log)"

used=$(grep -oE "^\s*[A-Za-z0-9_]+_ASAP7_75t_[A-Z]+\s" "$netlist" | tr -d ' ' | sort -u)
: > "$out/cells/extra.v"
for cell in $used; do
    grep -q "^module $cell(" "$out/cells/cells.v" && continue
    case $cell in
        ICG*)
            cat >> "$out/cells/extra.v" <<EOF
module $cell (input CLK, input ENA, input SE, output GCLK);
  reg enable_latched;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
EOF
            ;;
        *)
            echo "module $cell (); endmodule" >> "$out/cells/extra.v"
            ;;
    esac
done
models="$out/cells/cells.v $out/cells/extra.v macros/fakeram_256x64.sv macros/fakeregfile_64x64.sv
    macros/fakeregfile_32x46.sv macros/fakeregfile_128x64.sv"

# Bad copy
if [ -n "$break_kind" ]; then
    python3 scripts/scan_shift_trace.py "$netlist" --models $models --break "$break_kind" \
        --broken "$out/broken.v" || fail "could not write the bad copy"
    netlist=$out/broken.v
fi

# Chains from the netlist
python3 scripts/scan_shift_trace.py "$netlist" --models $models --plusargs "$out/chains.args" \
    --chains "$out/chains.txt" | tee "$out/trace.log"
trace_status=${PIPESTATUS[0]}
[ -s "$out/chains.args" ] || fail "the chains could not be traced"

# Simulation
verilator --binary --timing -j 4 -O1 -Wno-fatal -Wno-lint -Wno-style --top-module scan_shift_tb \
    -Mdir "$out/obj" tests/checks/scan_shift_tb.sv "$netlist" $models > "$out/build.log" 2>&1 \
    || { tail -20 "$out/build.log"; fail "verilator could not build the netlist (log $out/build.log)"; }
timeout 3600 "$out/obj/Vscan_shift_tb" +verilator+rand+reset+2 +verilator+seed+7 $(cat "$out/chains.args") \
    > "$out/sim.log" 2>&1
sim_status=$?
grep -E "^(scan_shift|SCAN_SHIFT)" "$out/sim.log"
[ $sim_status -eq 0 ] || fail "simulation ended with status $sim_status (log $out/sim.log)"
grep -q "^SCAN_SHIFT PASS" "$out/sim.log" || exit 1
[ "$trace_status" -eq 0 ] || fail "chain structure, see the lines above"
