#!/bin/bash
# Time-window unit run: the model at the window edges and the lowest exact
# rates, then the slice itself driven across 2^27, 2^28 and the 2^29 wrap.
# usage: tests/time_window/run.sh [RTL files...]   (MODEL_ONLY=1 skips the slice)
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=${BUILD:-build/slice_tb/time_window}
status=0

python3 model/slice_model.py --window --sweep || status=1

if [ "${MODEL_ONLY:-0}" = 1 ]; then
  exit $status
fi
if [ $# -gt 0 ]; then
  sources=("$@")
else
  sources=(rtl/*.sv tb/models/*.v)
fi
mkdir -p "$build"
if ! verilator --binary --timing -j 4 --top-module shaper_slice_tb -Wno-fatal -Wno-lint -Wno-style \
    tb/shaper_slice_tb.sv "${sources[@]}" --Mdir "$build/obj" -o sim > "$build/build.log" 2>&1; then
  echo "slice build failed (see $build/build.log)"
  exit 1
fi
start=$(date +%s)
"$build/obj/sim" +test=window +watchdog=700000000 +period_ns=1.12 > "$build/window.log" 2>&1
grep '^window' "$build/window.log"
last=$(grep -v '^- ' "$build/window.log" | grep -v '^$' | tail -1)
echo "slice window run: $last ($(( $(date +%s) - start )) s)"
if [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$build/window.log"; then
  grep -m3 'BENCH FAIL' "$build/window.log"
  status=1
fi
exit $status
