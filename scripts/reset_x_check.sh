#!/bin/bash
# Four-state reset check of the RTL in Icarus
# Usage: scripts/reset_x_check.sh [--out DIR] [--skip-reset PORT] [--cycles N]
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/checks/reset_x
skip=""
cycles=200
while [ $# -gt 0 ]; do
    case $1 in
        --out) out=$2; shift 2 ;;
        --skip-reset) skip=$2; shift 2 ;;
        --cycles) cycles=$2; shift 2 ;;
        *) echo "reset_x_check: unknown option $1"; exit 2 ;;
    esac
done
mkdir -p "$out"

if ! command -v iverilog > /dev/null || ! command -v vvp > /dev/null; then
    echo "RESET_X FAIL: iverilog or vvp not found"
    exit 1
fi

# Sources
# The clock gate wraps a kit cell, for which the unit testbenches keep a model.
rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") || {
    echo "RESET_X FAIL: cannot read the file list from design.json"
    exit 1
}
sources="tests/checks/reset_x_tb.sv $rtl macros/*.sv tests/unit/cells/ICGx1_ASAP7_75t_R.sv"

# Build
iverilog -g2012 -o "$out/reset_x.vvp" -s reset_x_tb $sources > "$out/build.log" 2>&1
status=$?
# Icarus widens the sensitivity of some always_comb blocks and says "sorry". That
# changes no result, so it is counted, while any other "sorry" or error fails.
widened=$(grep -c "constant selects in always_\* processes are not fully supported" "$out/build.log")
unsupported=$(grep -i "sorry\|error" "$out/build.log" | grep -v "constant selects in always_\* processes")
if [ $status -ne 0 ] || [ -n "$unsupported" ]; then
    echo "RESET_X FAIL: Icarus cannot build the RTL (log $out/build.log)"
    echo "$unsupported" | sort -u | head -20
    exit 1
fi
if [ "$widened" -gt 0 ]; then
    echo "reset_x: Icarus widened the sensitivity of $(grep "constant selects in always_" "$out/build.log" \
        | cut -d: -f1,2 | sort -u | wc -l) always_comb statements in" \
        $(grep "constant selects in always_" "$out/build.log" | cut -d: -f1 | sort -u)
fi

# Run
plusargs="+cycles=$cycles"
[ -n "$skip" ] && plusargs="$plusargs +skip_reset=$skip"
timeout 1800 vvp -n "$out/reset_x.vvp" $plusargs > "$out/sim.log" 2>&1
status=$?
grep -E "^(reset_x|X |RESET_X)" "$out/sim.log"
if [ $status -ne 0 ]; then
    echo "RESET_X FAIL: simulation ended with status $status (log $out/sim.log)"
    exit 1
fi
grep -qx "RESET_X PASS" "$out/sim.log"
