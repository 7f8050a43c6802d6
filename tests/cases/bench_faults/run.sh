#!/usr/bin/env bash
# Run one review test of the top-level testbench on a copy of the repository with one RTL fault applied
# Usage: tests/cases/bench_faults/run.sh PATCH [TEST]   (TEST defaults to the patch name, BUILD_DIR to build/bench_faults)
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
name=${1:?patch name, e.g. review_gap}
test=${2:-$name}
patch_file=$root/tests/cases/bench_faults/$name.patch
build_dir=$root/${BUILD_DIR:-build/bench_faults}
tree=$build_dir/tree_$name
out=$build_dir/signoff_$name

[ -f "$patch_file" ] || { echo "no patch $patch_file"; exit 2; }

# Scratch copy with the fault in its RTL
mkdir -p "$build_dir"
rm -rf "$tree"
rsync -a --exclude build "$root/" "$tree/"
patch -d "$tree" -p1 --forward --no-backup-if-mismatch < "$patch_file"

# One bench run only
python3 - "$tree/design.json" "$test" <<'PY'
import json
import sys
path, test = sys.argv[1], sys.argv[2]
with open(path) as f:
    design = json.load(f)
design["bench"]["plusargs"] = ["+test=" + test]
with open(path, "w") as f:
    json.dump(design, f, indent=2)
PY

cd "$tree"
signoff run signoff/barbtail_dpa.toml --only bench --out "$out" -j 2 > "$out.log" 2>&1 || true

# Verdict of the run and its first failed check
log=$out/bench/run.test=$test.log
if [ ! -f "$log" ]; then
    echo "$name: no run log, see $out.log"
    exit 2
fi
verdict=$(grep -E "BENCH (PASS|FAIL)" "$log" | tail -n 1)
echo "$name on test $test: ${verdict:-no verdict line}"
grep -m 1 " ERROR " "$log" || true
case "$verdict" in
    "BENCH FAIL"*) exit 1 ;;
    "BENCH PASS") exit 0 ;;
    *) exit 2 ;;
esac
