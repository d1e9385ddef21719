#!/bin/bash
# The feed-point check on the committed table must pass, and fail on a table with one point moved
# by 1.28 um, on a log without its tap lines and on a missing table.
set -o pipefail
log=${1:-build/pos_top/pdn.log}
table=${2:-signoff/pos_top.sources.toml}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
check() {
  python3 "$(dirname "$0")/power_sources.py" --log "$1" --table "$2" > "$work/out" 2>&1
}

check "$log" "$table" || { cat "$work/out"; echo "FAIL selftest: the check fails on $table"; exit 1; }

python3 - "$table" "$work/moved.toml" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
match = re.search(r'sources\.VSS = \[\["TopMetal2", ([0-9.]+),', text)
moved = f'{float(match.group(1)) + 1.28:.2f}'
open(sys.argv[2], "w").write(text[:match.start(1)] + moved + text[match.end(1):])
PY
if check "$log" "$work/moved.toml" || ! grep -q "does not follow the taps" "$work/out"; then
  cat "$work/out"; echo "FAIL selftest: a point 1.28 um off its tap passes"; exit 1
fi
echo "selftest: a point off its tap fails: $(head -1 "$work/out")"

grep -v '^tap:' "$log" > "$work/pdn.log"
if check "$work/pdn.log" "$table" || ! grep -q "gives 0 VDD taps" "$work/out"; then
  cat "$work/out"; echo "FAIL selftest: a log without tap lines passes"; exit 1
fi
echo "selftest: a log without tap lines fails: $(cat "$work/out")"

if check "$log" "$work/none.toml" || ! grep -q "is missing" "$work/out"; then
  cat "$work/out"; echo "FAIL selftest: a missing table passes"; exit 1
fi
echo "selftest: a missing table fails: $(cat "$work/out")"
