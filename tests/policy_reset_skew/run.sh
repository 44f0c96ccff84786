#!/bin/bash
# Policy table reset an edge early and late at a POLICY_CMD commit, in the sign-off bench
# usage: tests/policy_reset_skew/run.sh [RTL folder]   (BUILD sets the build folder, JOBS the compile threads)
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$(cd "${1:-$root/rtl}" && pwd) || { echo "POLICY RESET SKEW FAIL: no RTL folder ${1:-}"; exit 1; }
build=${BUILD:-$root/build/tests/policy_reset_skew}
jobs=${JOBS:-4}
seeds="4 9"
start=$(date +%s)

verdict() {
  echo "POLICY RESET SKEW $1 ($(( $(date +%s) - start )) s, RTL $rtl)"
  exit "$2"
}

# tools
command -v verilator > /dev/null || verdict "FAIL: verilator not on PATH" 1
command -v python3 > /dev/null || verdict "FAIL: python3 not on PATH" 1
version=$(verilator --version | awk '{print $2}')
[ "${version%%.*}" = 5 ] || verdict "FAIL: Verilator 5 needed, found $version" 1

# sources as the sign-off bench takes them, the design's from the RTL folder
mapfile -t sources < <(python3 - "$root" "$rtl" <<'PY'
import json, os, sys
root, rtl = sys.argv[1:3]
design = json.load(open(os.path.join(root, "designs/smilax_shp.json")))
for name in design["files"]:
    print(os.path.join(rtl, os.path.basename(name)) if name.startswith("rtl/") else os.path.join(root, name))
for name in design["bench"]["files"]:
    print(os.path.join(root, name))
PY
)
[ ${#sources[@]} -gt 0 ] || verdict "FAIL: no sources from designs/smilax_shp.json" 1
for file in "${sources[@]}"; do
  [ -f "$file" ] || verdict "FAIL: missing source $file" 1
done

# build
# The bench's test list compiles into one coroutine of about 400,000 lines,
# which takes gcc about four and a half minutes at -O0 and longer with
# optimization; the simulation runs for under a second.
mkdir -p "$build"
if ! timeout 600 verilator --binary --timing -j "$jobs" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique -DFUNCTIONAL -DUNIT_DELAY= --output-groups "$jobs" \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --top-module policy_reset_skew_tb -Mdir "$build/obj" -o sim \
    "${sources[@]}" "$root/tests/policy_reset_skew/policy_reset_skew_tb.sv" > "$build/build.log" 2>&1; then
  tail -5 "$build/build.log"
  verdict "FAIL: build failed or timed out (see $build/build.log)" 1
fi

# simulation, one run a seed
rounds=0
for seed in $seeds; do
  log=$build/sim_seed$seed.log
  timeout 120 "$build/obj/sim" +verilator+seed+1 +test=policy_reset_skew +seed=$seed > "$log" 2>&1
  status=$?
  grep 'POLICY_CMD write of\|BENCH FAIL' "$log" | sed "s/^/seed $seed: /"
  [ $status = 124 ] && verdict "FAIL: seed $seed timed out (see $log)" 1
  grep -q 'BENCH FAIL\|%Error' "$log" && verdict "FAIL: seed $seed (see $log)" 1
  [ $status = 0 ] || verdict "FAIL: seed $seed exited with $status (see $log)" 1
  grep -q '^BENCH PASS$' "$log" || verdict "FAIL: seed $seed ended without BENCH PASS (see $log)" 1
  grep -q '^SKEWS 4$' "$log" || verdict "FAIL: seed $seed did not skew four commits (see $log)" 1
  count=$(grep -c 'POLICY_CMD write of' "$log")
  [ "$count" = 4 ] || verdict "FAIL: seed $seed ran $count rounds, expected 4 (see $log)" 1
  rounds=$(( rounds + count ))
done
verdict "PASS: $rounds rounds, seeds $seeds" 0
