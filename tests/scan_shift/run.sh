#!/usr/bin/env bash
# Scan shift simulation of both levels from their stitched databases
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/scan_shift
stage=6_final
if [[ ${1:-} == --placed ]]; then
  stage=3_place
fi
slice_db=${SLICE_DB:-$root/build/shaper_slice/results/asap7/shaper_slice/base/$stage.odb}
top_db=${TOP_DB:-$root/build/smilax_shp/results/asap7/smilax_shp/base/$stage.odb}
out=${SCAN_OUT:-$root/build/tests/scan_shift}
jobs=${SCAN_JOBS:-2}
levels=${SCAN_LEVELS:-shaper_slice smilax_shp}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
mkdir -p "$out"

databases=("$slice_db")
[[ $levels == *smilax_shp* ]] && databases+=("$top_db")
for database in "${databases[@]}"; do
  if [[ ! -r $database ]]; then
    echo "SCAN FAIL: cannot read $database"
    exit 1
  fi
done

# cell models from the slow Liberty files
libraries=""
for part in AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz \
    SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz; do
  for flavor in LVT RVT SLVT; do
    libraries+="read_liberty -ignore_miss_func $platform/asap7sc7p5t_$(printf "$part" "$flavor"); "
  done
done
yosys -q -l "$out/cells.log" -p "$libraries write_verilog -noattr $out/cells.v"

# netlists and chains, found by tracing each database
for level in $levels; do
  database=$slice_db
  [[ $level == smilax_shp ]] && database=$top_db
  SCAN_DB=$database SCAN_NETLIST=$out/$level.v \
    openroad -no_init -no_splash -exit "$here/netlist.tcl" > "$out/${level}_netlist.log" 2>&1 \
    || { echo "SCAN FAIL: no netlist from $database, see $out/${level}_netlist.log"; exit 1; }
done
python3 "$here/chains.py" shaper_slice "$slice_db" "$out/shaper_slice_chains.json" > "$out/shaper_slice_chains.log" 2>&1 \
  || { tail -1 "$out/shaper_slice_chains.log"; echo "SCAN FAIL: shaper_slice chains not traced"; exit 1; }
if [[ $levels == *smilax_shp* ]]; then
  python3 "$here/chains.py" smilax_shp "$top_db" "$slice_db" "$out/smilax_shp_chains.json" > "$out/smilax_shp_chains.log" 2>&1 \
    || { tail -1 "$out/smilax_shp_chains.log"; echo "SCAN FAIL: smilax_shp chains not traced"; exit 1; }
fi

status=0
for level in $levels; do
  work=$out/$level
  mkdir -p "$work"
  python3 - "$out/${level}_chains.json" "$work/chains.svh" <<'PY'
import json, sys
chains = sorted(json.load(open(sys.argv[1])), key=lambda chain: chain["port"])
if [chain["port"] for chain in chains] != list(range(len(chains))):
    sys.exit("SCAN FAIL: the traced chains do not cover every scan port")
lengths = ", ".join(str(chain["length"]) for chain in chains)
inverts = ", ".join(str(chain["inversions"] % 2) for chain in chains)
with open(sys.argv[2], "w") as out:
    out.write(f"localparam int PORTS = {len(chains)};\n")
    out.write(f"localparam int LENGTH [PORTS] = '{{{lengths}}};\n")
    out.write(f"localparam bit INVERT [PORTS] = '{{{inverts}}};\n")
PY
  netlists=("$out/shaper_slice.v")
  defines=()
  if [[ $level == smilax_shp ]]; then
    netlists+=("$out/smilax_shp.v")
    defines=(+define+SCAN_TOP)
  fi

  start=$(date +%s)
  verilator --binary --timing -j "$jobs" --top-module scan_shift_tb --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-MULTIDRIVEN -Wno-PINMISSING -CFLAGS -O1 --Mdir "$work/obj" -I"$work" "${defines[@]}" \
    "$out/cells.v" "$root/tb/models/fakeram_256x64.v" "$root/tb/models/fakeram7_256x32.v" \
    "$root/tb/models/fakeram7_2048x39.v" "${netlists[@]}" "$here/scan_shift_tb.sv" \
    > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; echo "SCAN FAIL: $level does not build"; exit 1; }
  "$work/obj/Vscan_shift_tb" > "$work/sim.log" 2>&1 || true
  echo "$level: $(grep '^SCAN [0-9]' "$work/sim.log" || echo 'no summary'), $(( $(date +%s) - start )) s"
  grep '^SCAN FAIL' "$work/sim.log" | head -5 || true
  if ! grep -q '^SCAN PASS$' "$work/sim.log" || grep -q '^SCAN FAIL' "$work/sim.log"; then
    status=1
  fi
done

if [[ $status -ne 0 ]]; then
  echo "SCAN FAIL: see $out/*/sim.log"
  exit 1
fi
echo "SCAN PASS: every chain of $levels shifts its pattern through"
