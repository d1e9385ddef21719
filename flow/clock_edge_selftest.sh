#!/bin/bash
# The clock-edge check on copies of the clock-tree report's tables: as made it must pass, with one
# partition's edge made slower than the assumed one, or with a table missing, it must fail.
set -o pipefail
source=${1:-build/flat}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
check() {
  python3 "$(dirname "$0")/check_clock_edge.py" --dir "$work" > "$work/log" 2>&1
}

cp "$source"/clock_edge_*.txt "$work"/ || { echo "FAIL selftest: no clock edge tables in $source"; exit 1; }
check || { cat "$work/log"; echo "FAIL selftest: the check fails on the tables as made"; exit 1; }

awk '$1 == "u_port2" { $3 = sprintf("%.4f", $3 + 0.5) } { print }' "$source/clock_edge_flat_func_typ.txt" \
  > "$work/clock_edge_flat_func_typ.txt"
if check || ! grep -q "u_port2/.* slower than" "$work/log"; then
  cat "$work/log"; echo "FAIL selftest: a slower edge at u_port2 passes"; exit 1
fi
echo "selftest: a slower edge at u_port2 fails: $(grep -m1 'func typ: u_port2' "$work/log")"

cp "$source/clock_edge_flat_func_typ.txt" "$work"/
rm "$work/clock_edge_pos_port_shift_fast.txt"
if check || ! grep -q "is missing" "$work/log"; then
  cat "$work/log"; echo "FAIL selftest: a missing table passes"; exit 1
fi
echo "selftest: a missing table fails: $(cat "$work/log")"
