#!/usr/bin/env bash
# Guards of the ECO stages on ORFS's gcd: the reroute guard (FLW-0995) must
# stop the apply session with 30 neighbouring cells made wider and a short
# detailed route, and the neighbour guard (FLW-0993) and the patch guard
# (FLW-1016) must find a session that extracted parasitics before it would
# write its database. The hold round (mode hold of eco_round.tcl) must
# take gcd, with inputs that arrive 45 ps after the edge, from negative
# hold to at least 0 ps on its own extraction, routed clean, and its apply
# session must stop (FLW-0991) on a hold line whose pin is not a load of the
# net it names.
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

# the hold round, on the routed gcd with constraints of its own
hold=(ECO_ROUND_SPEC="5_3_fillcell.odb 5_4_eco_hold.odb hold {BUFx2_ASAP7_75t_R 3 0}"
  FLOW_SCRIPTS="$root/flow/scripts" SDC_SOURCE="$root/tests/cases/eco_hold/gcd.sdc"
  CORNERS="slow fast" SLOW_LIB_FILES='$(WC_NLDM_LIB_FILES)' FAST_LIB_FILES='$(BC_NLDM_LIB_FILES)'
  ECO_HOLD_MARGIN=0 ECO_SETUP_MARGIN=5 ECO_SETUP_ITERATIONS=10 ECO_ROUTE_ITERATIONS=10)
if ! "${orfs[@]}" run RUN_SCRIPT="$root/flow/scripts/eco_choose.tcl" ECO_ROUND=4 RUN_LOG_NAME_STEM=eco_guard_hold_choose \
    "${hold[@]}" > "$out/hold_choose.log" 2>&1; then
  echo "FAIL eco_hold_round: the choose session stopped, see $out/hold_choose.log"
  exit 1
fi
results="$out/results/asap7/gcd/base"
before=$(awk '/^ECO before/ {f = 1} f && /^worst slack min/ {print $4; exit}' "$out/hold_choose.log")
lines=$(grep -c '^hold ' "$results/5_4_eco_changes_4.txt" || true)
status=0
"${orfs[@]}" run RUN_SCRIPT="$root/flow/scripts/eco_apply.tcl" ECO_ROUND=4 RUN_LOG_NAME_STEM=eco_guard_hold_apply \
  "${hold[@]}" > "$out/hold_apply.log" 2>&1 || status=$?
after=$(awk '/^ECO round 4 applied/ {f = 1} f && /^worst slack min/ {print $4; exit}' "$out/hold_apply.log")
summary=$(grep -m1 'FLW-0994' "$out/hold_apply.log" || true)
if [[ $status -eq 0 && -n $before && -n $after && -n $summary && $lines -gt 0 ]] \
    && awk -v b="$before" -v a="$after" 'BEGIN {exit !(b < 0 && a >= 0)}'; then
  echo "ok eco_hold_round: hold $before ps before, $after ps after $lines hold lines; $summary"
else
  echo "FAIL eco_hold_round: exit $status, hold ${before:-unread} ps before and ${after:-unread} after, $lines hold lines, see $out/hold_apply.log"
  exit 1
fi

# a hold line whose pin hangs on another net
first=$(grep -m1 '^hold ' "$results/5_4_eco_changes_4.txt")
other=$(grep -m2 '^hold ' "$results/5_4_eco_changes_4.txt" | tail -n 1 | cut -d' ' -f2)
{ echo "# planted by tests/eco_guard/run.sh: the first hold line with the second one's net"
  echo "$first" | awk -v n="$other" '{$2 = n; print}'; } > "$results/5_4_eco_changes_5.txt"
status=0
"${orfs[@]}" run RUN_SCRIPT="$root/flow/scripts/eco_apply.tcl" ECO_ROUND=5 RUN_LOG_NAME_STEM=eco_guard_hold_bad \
  "${hold[@]}" ECO_ROUND_SPEC="5_3_fillcell.odb 5_4_eco_bad.odb hold {BUFx2_ASAP7_75t_R 3 0}" \
  > "$out/hold_bad.log" 2>&1 || status=$?
line=$(grep -m1 'ERROR FLW-0991' "$out/hold_bad.log" || true)
if [[ $status -ne 0 && -n $line && $first != "" && $other != "" ]]; then
  echo "ok eco_hold_line_guard: $line"
else
  echo "FAIL eco_hold_line_guard: exit $status, FLW-0991 ${line:-not found}, see $out/hold_bad.log"
  exit 1
fi
