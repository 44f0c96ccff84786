#!/bin/bash
# Slice runs across the wrap of now and across bit 15 of the slot count, checked against the model
# usage: tests/time_wrap/run.sh [RTL folder]   (BUILD sets the build folder)
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$(cd "${1:-$root/rtl}" && pwd) || { echo "TIME WRAP FAIL: no RTL folder ${1:-}"; exit 1; }
build=${BUILD:-$root/build/tests/time_wrap}
start=$(date +%s)

verdict() {
  echo "TIME WRAP $1 ($(( $(date +%s) - start )) s, RTL $rtl)"
  exit "$2"
}

# tools
command -v verilator > /dev/null || verdict "FAIL: verilator not on PATH" 1
command -v python3 > /dev/null || verdict "FAIL: python3 not on PATH" 1
version=$(verilator --version | awk '{print $2}')
[ "${version%%.*}" = 5 ] || verdict "FAIL: Verilator 5 needed, found $version" 1

# build
units="shaper_slice event_in update_in profile_table session_store session_bank length_scaler finish_time wheel
       grant_out sram_256x64 sram_256x32 reset_sync"
sources=()
for unit in $units; do
  sources+=("$rtl/$unit.sv")
done
mkdir -p "$build"
rm -f "$build/time_wrap.trace"
if ! timeout 150 verilator --binary --timing -j 1 -Wno-fatal -Wno-lint -Wno-style --assert \
    --top-module time_wrap_tb -Mdir "$build/obj" -o sim \
    "$root/tests/time_wrap/time_wrap_tb.sv" "${sources[@]}" \
    "$root/tb/models/fakeram_256x64.v" "$root/tb/models/fakeram7_256x32.v" > "$build/build.log" 2>&1; then
  tail -5 "$build/build.log"
  verdict "FAIL: build failed or timed out (see $build/build.log)" 1
fi

# simulation
timeout 60 "$build/obj/sim" +trace="$build/time_wrap.trace" > "$build/sim.log" 2>&1
status=$?
[ $status = 124 ] && verdict "FAIL: simulation timed out (see $build/sim.log)" 1
[ $status = 0 ] || verdict "FAIL: simulation exited with $status (see $build/sim.log)" 1
if grep -q 'TIME WRAP FAIL\|%Error\|%Warning' "$build/sim.log"; then
  grep -m5 'TIME WRAP FAIL\|%Error\|%Warning' "$build/sim.log"
  verdict "FAIL: the bench or an RTL assertion reported an error (see $build/sim.log)" 1
fi

# comparison with the model
python3 "$root/tests/time_wrap/check.py" "$build/time_wrap.trace" | tee "$build/check.log"
[ "${PIPESTATUS[0]}" = 0 ] || verdict "FAIL: grants or flags differ from the model (see $build/check.log)" 1
verdict "PASS: $(grep -c ' pass,' "$build/check.log") cases" 0
