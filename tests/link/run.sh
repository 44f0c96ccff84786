#!/bin/bash
# Builds and runs the update link bench on the project's RTL.
# Usage: run.sh [NAME SEND_DEPTH PORT_DEPTH [plusargs...]]
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
name=${1:-good}
send_depth=${2:-4}
port_depth=${3:-4}
shift $(( $# < 3 ? $# : 3 ))
build=${BUILD_DIR:-$root/build/link_unit}/$name
mkdir -p "$build"
verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
  -GSEND_DEPTH=$send_depth -GPORT_DEPTH=$port_depth \
  --top-module link_unit_tb -Mdir "$build" -o link_unit \
  "$here/link_unit_tb.sv" "$root/rtl/update_dispatch.sv" "$root/rtl/link_send.sv" "$root/rtl/link_port.sv" \
  > "$build/build.log" 2>&1 || { tail -n 30 "$build/build.log"; exit 1; }
"$build/link_unit" "$@"
