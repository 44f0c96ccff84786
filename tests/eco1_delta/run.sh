#!/usr/bin/env bash
# eco/delta_cells.py on a good netlist and on planted bad ones: each bad one
# must stop it, and the good one must give its cells and ports.
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cases=$root/tests/cases/eco1_delta
out=${ECO1_DELTA_TEST_OUT:-$root/build/tests/eco1_delta}
mkdir -p "$out"
status=0

python3 "$root/eco/delta_cells.py" "$cases/good.v" "$out/good.tcl" > "$out/good.log" 2>&1 \
  || { echo "ECO1 DELTA FAIL: the good netlist was refused"; cat "$out/good.log"; exit 1; }
grep -q "3 port bits, 2 cells, 0 assigns" "$out/good.log" \
  || { echo "ECO1 DELTA FAIL: the good netlist read wrong: $(cat "$out/good.log")"; status=1; }
grep -q '{u1} AND2x2_ASAP7_75t_R {A {a\[0\]} B {a\[1\]} Y {_1_}}' "$out/good.tcl" \
  || { echo "ECO1 DELTA FAIL: cell u1 not listed as written"; status=1; }

for bad in two_modules expression_assign unknown_statement; do
  if python3 "$root/eco/delta_cells.py" "$cases/$bad.v" "$out/$bad.tcl" > "$out/$bad.log" 2>&1; then
    echo "ECO1 DELTA FAIL: $bad.v was accepted"
    status=1
  else
    echo "refused $bad.v: $(tail -1 "$out/$bad.log")"
  fi
done
[[ $status == 0 ]] && echo "ECO1 DELTA PASS"
exit $status
