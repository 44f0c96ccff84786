#!/bin/bash
# Builds the slice with WHEEL_SLOTS at 768 and 1,536 and runs the bench on each.
# usage: tests/wheel_sizes/run.sh [RTL files...]   (default: rtl/*.sv and tb/models/*.v)
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=${BUILD:-build/slice_tb/wheel_sizes}
if [ $# -gt 0 ]; then
  sources=("$@")
else
  sources=(rtl/*.sv tb/models/*.v)
fi
runs=("workload" "rates" "hazards" "horizon" "equal_rate" "random +seed=3")
status=0
mkdir -p "$build"
for slots in 768 1536; do
  if ! verilator --binary --timing -j 4 --top-module wheel_sizes_tb -GWHEEL=$slots -Wno-fatal -Wno-lint -Wno-style \
      tb/shaper_slice_tb.sv tests/wheel_sizes/wheel_sizes_tb.sv "${sources[@]}" \
      --Mdir "$build/obj_$slots" -o sim > "$build/build_$slots.log" 2>&1; then
    echo "WHEEL_SLOTS=$slots: build failed (see $build/build_$slots.log)"
    status=1
    continue
  fi
  for run in "${runs[@]}"; do
    log="$build/$slots-${run// /_}.log"
    "$build/obj_$slots/sim" +test=$run +period_ns=1.12 > "$log" 2>&1
    last=$(grep -v '^- ' "$log" | grep -v '^$' | tail -1)
    if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
      echo "WHEEL_SLOTS=$slots $run: pass"
    else
      echo "WHEEL_SLOTS=$slots $run: FAIL $(grep -m1 'BENCH FAIL' "$log")"
      status=1
    fi
  done
done
exit $status
