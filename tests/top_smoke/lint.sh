#!/bin/bash
# Lints the top with every RTL file and the SRAM models; any warning fails.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
verilator --lint-only -Wall --top-module smilax_shp rtl/*.sv tb/models/*.v
echo "lint clean"
