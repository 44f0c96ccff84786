#!/bin/bash
# Build and run the slice smoke test with Verilator
set -e
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=${BUILD:-$ROOT/build/slice_rtl/smoke}
mkdir -p "$BUILD"
FILES="shaper_slice event_in update_in profile_table session_store session_bank length_scaler finish_time wheel grant_out sram_256x64 sram_256x32 reset_sync"
SOURCES=""
for f in $FILES; do SOURCES="$SOURCES $ROOT/rtl/$f.sv"; done
# the wheel size is a parameter of the test (default 1,024 slots)
SLOTS=${1:-1024}
BUILD=$BUILD/w$SLOTS
mkdir -p "$BUILD"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --assert \
  --top-module slice_smoke_tb -GW=$SLOTS -Mdir "$BUILD" \
  "$ROOT/tests/slice_smoke/slice_smoke_tb.sv" $SOURCES \
  "$ROOT/tb/models/fakeram_256x64.v" "$ROOT/tb/models/fakeram7_256x32.v" > "$BUILD/build.log" 2>&1 \
  || { tail -30 "$BUILD/build.log"; exit 1; }
"$BUILD/Vslice_smoke_tb"
