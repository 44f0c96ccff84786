#!/usr/bin/env bash
# The ECO's reroute guard (FLW-0995) must stop the stage on ORFS's gcd with
# 30 neighbouring cells made wider and a short detailed route.
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${ECO_GUARD_OUT:-$root/build/tests/eco_guard}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
mkdir -p "$out"
orfs=(make --no-print-directory -j1 -C "$flow_home" DESIGN_CONFIG="$flow_home/designs/asap7/gcd/config.mk"
  WORK_HOME="$out" NUM_CORES=4 TMPDIR=/tmp)

# routed and filled gcd
if ! "${orfs[@]}" route > "$out/route.log" 2>&1; then
  echo "FAIL eco_route_guard: gcd did not route, see $out/route.log"
  exit 1
fi

# change list from the routed database
if ! "${orfs[@]}" run RUN_SCRIPT="$root/tests/eco_guard/plant.tcl" RUN_LOG_NAME_STEM=eco_guard_plant \
    > "$out/plant.log" 2>&1; then
  echo "FAIL eco_route_guard: no change list, see $out/plant.log"
  exit 1
fi
grep '^planted' "$out/plant.log"

# The slice's settings that gcd lacks go on the command line. One
# iteration of the reroute leaves violations around the wider cells.
status=0
"${orfs[@]}" run RUN_SCRIPT="$root/flow/scripts/eco_apply.tcl" ECO_ROUND=1 RUN_LOG_NAME_STEM=5_4_eco_apply_1 \
  FLOW_SCRIPTS="$root/flow/scripts" SDC_SOURCE="$flow_home/designs/asap7/gcd/constraint.sdc" \
  ECO_ROUTE_ITERATIONS=1 > "$out/eco_apply.log" 2>&1 || status=$?

line=$(grep -m1 'FLW-0995' "$out/eco_apply.log" || true)
if [[ $status -ne 0 && -n $line ]]; then
  echo "ok eco_route_guard: $line"
else
  echo "FAIL eco_route_guard: exit $status, FLW-0995 ${line:-not found}, see $out/eco_apply.log"
  exit 1
fi
