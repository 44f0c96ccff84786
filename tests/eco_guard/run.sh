#!/usr/bin/env bash
# Guards of the ECO stages on ORFS's gcd: the reroute guard (FLW-0995) must
# stop the apply session with 30 neighbouring cells made wider and a short
# detailed route, and the neighbour guard (FLW-0993) and the patch guard
# (FLW-1016) must find a session that extracted parasitics before it would
# write its database.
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
  ECO_ROUND_SPEC="5_3_fillcell.odb 5_4_eco_1.odb repair {}" \
  FLOW_SCRIPTS="$root/flow/scripts" SDC_SOURCE="$flow_home/designs/asap7/gcd/constraint.sdc" \
  ECO_ROUTE_ITERATIONS=1 > "$out/eco_apply.log" 2>&1 || status=$?

line=$(grep -m1 'FLW-0995' "$out/eco_apply.log" || true)
if [[ $status -ne 0 && -n $line ]]; then
  echo "ok eco_route_guard: $line"
else
  echo "FAIL eco_route_guard: exit $status, FLW-0995 ${line:-not found}, see $out/eco_apply.log"
  exit 1
fi

status=0
"${orfs[@]}" run RUN_SCRIPT="$root/tests/eco_guard/patches.tcl" RUN_LOG_NAME_STEM=eco_guard_patches \
  FLOW_SCRIPTS="$root/flow/scripts" > "$out/patches.log" 2>&1 || status=$?
neighbours=$(grep -m1 'ERROR FLW-0993' "$out/patches.log" || true)
line=$(grep -m1 'FLW-1016' "$out/patches.log" || true)
if [[ -n $neighbours ]]; then
  echo "ok eco_neighbour_guard: $neighbours"
else
  echo "FAIL eco_neighbour_guard: FLW-0993 not found, see $out/patches.log"
  exit 1
fi
if [[ $status -ne 0 && -n $line ]]; then
  echo "ok eco_patch_guard: $line"
else
  echo "FAIL eco_patch_guard: exit $status, FLW-1016 ${line:-not found}, see $out/patches.log"
  exit 1
fi
