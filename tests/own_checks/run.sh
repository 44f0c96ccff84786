#!/usr/bin/env bash
# Each of the project's own checks must fail on a bad input
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cases=$root/tests/cases/own_checks
out=${SELFTEST_OUT:-$root/build/tests/own_checks}
slice=$root/build/shaper_slice/results/asap7/shaper_slice/base
top=$root/build/smilax_shp/results/asap7/smilax_shp/base
mkdir -p "$out"
cd "$root"

passed=0
failed=0

# expect NAME STATUS PATTERN COMMAND...: the command must exit with STATUS
# and print a line that matches PATTERN.
expect() {
  local name=$1 status=$2 pattern=$3
  shift 3
  local log=$out/$name.log
  "$@" > "$log" 2>&1
  local actual=$?
  if [[ $actual -eq $status ]] && grep -Eq "$pattern" "$log"; then
    echo "ok   $name: $(grep -E "$pattern" "$log" | head -1)"
    passed=$((passed + 1))
  else
    echo "FAIL $name: exit $actual, expected $status with /$pattern/, see $log"
    failed=$((failed + 1))
  fi
}

for database in "$slice/1_synth.odb" "$slice/2_1_floorplan.odb" "$slice/3_place.odb" "$top/3_place.odb"; do
  if [[ ! -r $database ]]; then
    echo "FAIL: no database $database; run make slice_place top_place first"
    exit 1
  fi
done

# bad databases, each a placed one with one planted fault
for fault in slvt pin_west wire_m7 wire_m3 chain_cut chain_short square enable_cut; do
  python3 "$cases/perturb.py" "$fault" "$slice/3_place.odb" "$out/$fault.odb" > "$out/perturb_$fault.log" 2>&1 \
    || { echo "FAIL: cannot plant $fault"; exit 1; }
done
python3 "$cases/perturb.py" synth_shrink "$slice/1_synth.odb" "$out/synth_shrink.odb" > "$out/perturb_synth.log" 2>&1 \
  || { echo "FAIL: cannot plant synth_shrink"; exit 1; }
for fault in channel_wide no_m9 slice_chain_open; do
  python3 "$cases/perturb.py" "$fault" "$top/3_place.odb" "$out/$fault.odb" > "$out/perturb_$fault.log" 2>&1 \
    || { echo "FAIL: cannot plant $fault"; exit 1; }
done

# layout and scan targets
stages=(--synth "$slice/1_synth.odb" --floorplan "$slice/2_1_floorplan.odb")
expect targets_slice_good 0 '^PASS shaper_slice' python3 scripts/check_targets.py shaper_slice "$slice/3_place.odb" --placed
expect targets_top_good 0 '^PASS smilax_shp' python3 scripts/check_targets.py smilax_shp "$top/3_place.odb" --placed
expect targets_missing 1 'no database' python3 scripts/check_targets.py shaper_slice "$out/none.odb" --placed
expect targets_unrouted 1 'no signal net is routed' python3 scripts/check_targets.py shaper_slice "$slice/3_place.odb"
expect targets_slvt 1 'FAIL shaper_slice: SLVT' \
  python3 scripts/check_targets.py shaper_slice "$out/slvt.odb" --placed "${stages[@]}"
expect targets_pin_edges 1 'at most two adjacent edges' \
  python3 scripts/check_targets.py shaper_slice "$out/pin_west.odb" --placed "${stages[@]}"
expect targets_wire_m7 1 'routed on M7, above M6' \
  python3 scripts/check_targets.py shaper_slice "$out/wire_m7.odb" --placed "${stages[@]}"
expect targets_wire_m3 0 '^PASS shaper_slice' \
  python3 scripts/check_targets.py shaper_slice "$out/wire_m3.odb" --placed "${stages[@]}"
expect targets_chain_cut 1 'scan chain 3 is broken' \
  python3 scripts/check_targets.py shaper_slice "$out/chain_cut.odb" --placed "${stages[@]}"
expect targets_balance 1 'more than 10% over the shortest' \
  python3 scripts/check_targets.py shaper_slice "$out/chain_short.odb" --placed "${stages[@]}"
expect targets_aspect 1 'outline 1.000:1' \
  python3 scripts/check_targets.py shaper_slice "$out/square.odb" --placed "${stages[@]}"
expect targets_utilization 1 'starting utilization .* target 53%' \
  python3 scripts/check_targets.py shaper_slice "$slice/3_place.odb" --placed --synth "$out/synth_shrink.odb"
expect targets_channel 1 'channel 16.96 um' python3 scripts/check_targets.py smilax_shp "$out/channel_wide.odb" --placed
expect targets_power_m9 1 'VDD has no straps on M9' python3 scripts/check_targets.py smilax_shp "$out/no_m9.odb" --placed
expect targets_slice_chain 1 'scan port 23 is not joined' \
  python3 scripts/check_targets.py smilax_shp "$out/slice_chain_open.odb" --placed

# IR split
expect ir_good 0 '^PASS ir_split' python3 scripts/check_ir_split.py "$cases/ir_slice_good.json" "$cases/ir_top_good.json"
expect ir_slice_over 1 'VDD drops 1.120% in shaper_slice' \
  python3 scripts/check_ir_split.py "$cases/ir_slice_over.json" "$cases/ir_top_good.json"
expect ir_top_over 1 'across both levels, limit 3.0%' \
  python3 scripts/check_ir_split.py "$cases/ir_slice_good.json" "$cases/ir_top_over.json"
expect ir_one_rail 1 'VSS is measured at one level only' \
  python3 scripts/check_ir_split.py "$cases/ir_slice_good.json" "$cases/ir_top_one_rail.json"
expect ir_unmeasured 1 'drop/VSS was not measured' \
  python3 scripts/check_ir_split.py "$cases/ir_slice_good.json" "$cases/ir_top_unmeasured.json"
expect ir_swapped 1 'not smilax_shp' python3 scripts/check_ir_split.py "$cases/ir_slice_good.json" "$cases/ir_slice_good.json"
expect ir_missing 1 'cannot read' python3 scripts/check_ir_split.py "$out/none.json" "$cases/ir_top_good.json"

# flat timing
expect flat_missing 1 'FLAT TIMING ERROR: no shaper_slice final netlist' \
  python3 scripts/flat_timing.py --slice-run "$out/none" --out "$out/flat_missing"
expect flat_tight 1 'FLAT TIMING FAIL: setup' \
  python3 scripts/flat_timing.py --placed --modes func --corners slow --sdc "$cases/flat_tight.sdc" --out "$out/flat_tight"
# Final-run folders whose slice parasitics hold a single net of another
# design, so that the slices stay unannotated. Ideal clocks, since the
# placed netlists have no clock tree.
for level in shaper_slice smilax_shp; do
  mkdir -p "$out/run_$level/layout" "$out/run_$level/parasitics"
  ln -sf "$out/flat_tight/views/$level.v" "$out/run_$level/layout/final.v"
done
for corner in SS FF; do
  ln -sf "$cases/units_top.spef" "$out/run_shaper_slice/parasitics/$corner.spef"
  ln -sf "$out/flat_tight/views/smilax_shp.spef" "$out/run_smilax_shp/parasitics/$corner.spef"
done
expect flat_unannotated 1 'drivers without parasitics' \
  python3 scripts/flat_timing.py --slice-run "$out/run_shaper_slice" --top-run "$out/run_smilax_shp" \
  --modes func --corners slow --clocks ideal --out "$out/flat_unannotated"

# scan shift: scan_en does not reach one flop, which the trace cannot see
expect scan_missing 1 'SCAN FAIL: cannot read' env SLICE_DB="$out/none.odb" tests/scan_shift/run.sh --placed
expect scan_enable_cut 1 'SCAN FAIL: chain 2' env SLICE_DB="$out/enable_cut.odb" SCAN_LEVELS=shaper_slice \
  SCAN_OUT="$out/scan_enable_cut" tests/scan_shift/run.sh --placed

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
