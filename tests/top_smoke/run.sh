#!/bin/bash
# Builds and runs the top smoke test with Verilator.
# SLICE and RESET_SYNC select other sources for those two modules.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/top_smoke}
slice=${SLICE:-$root/rtl/shaper_slice.sv}
reset_sync=${RESET_SYNC:-$root/rtl/reset_sync.sv}
slice_files=${SLICE_FILES:-$(ls "$root"/rtl/*.sv | grep -v -e smilax_shp.sv -e ctl_bridge.sv -e csr_block.sv -e policy_table.sv -e rate_engine.sv -e update_dispatch.sv -e qm_port.sv -e link_port.sv -e shaper_slice.sv -e reset_sync.sv || true)}

for file in "$slice" "$reset_sync"; do
  if [ ! -f "$file" ]; then
    echo "missing source: $file"
    exit 1
  fi
done

mkdir -p "$build"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module top_smoke_tb -Mdir "$build" -o top_smoke \
  -I"$root/rtl" \
  "$root/tests/top_smoke/top_smoke_tb.sv" \
  "$root"/rtl/smilax_shp.sv "$root"/rtl/ctl_bridge.sv "$root"/rtl/csr_block.sv \
  "$root"/rtl/policy_table.sv "$root"/rtl/rate_engine.sv "$root"/rtl/update_dispatch.sv \
  "$root"/rtl/qm_port.sv "$root"/rtl/link_port.sv \
  $slice_files "$slice" "$reset_sync" \
  "$root"/tb/models/*.v > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }

"$build/top_smoke" | tee "$build/run.log"
grep -q "^[0-9]* passed, 0 failed$" "$build/run.log"
