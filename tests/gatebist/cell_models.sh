#!/usr/bin/env bash
set -u -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

fail() {
  echo "cell models: $1"
  exit 1
}

# OPTIONS
out=
start=random
while [ $# -gt 0 ]; do
  case "$1" in
    --out)
      [ $# -ge 2 ] || fail "--out needs a folder"
      out=$2
      shift 2
      ;;
    --start)
      [ $# -ge 2 ] || fail "--start needs random or x"
      start=$2
      shift 2
      ;;
    *)
      fail "unknown option $1"
      ;;
  esac
done
[ -n "$out" ] || fail "no --out folder"

# TOOLS AND FILES
for tool in iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || fail "missing tool $tool"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
kit_verilog=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
for file in "$liberty" "$kit_verilog/sg13g2_stdcell.v" "$kit_verilog/sg13g2_udp.v" tests/gatebist/liberty_cells.py; do
  [ -f "$file" ] || fail "missing file $file"
done

# MODELS
# The models are compared with the kit's own Verilog models on random vectors before any use.
mkdir -p "$out/cells"
python3 tests/gatebist/liberty_cells.py "$liberty" "$out/cells.v" --start "$start" || fail "cell models not generated"
python3 tests/gatebist/liberty_cells.py "$liberty" "$out/cells/models.v" --start "$start" --prefix model_ \
  --compare "$out/cells/cell_compare_tb.v" > /dev/null || fail "cell comparison bench not generated"
iverilog -g2012 -s cell_compare_tb -o "$out/cells/compare.vvp" "$out/cells/cell_compare_tb.v" \
  "$out/cells/models.v" "$kit_verilog/sg13g2_stdcell.v" "$kit_verilog/sg13g2_udp.v" > "$out/cells/compile.log" 2>&1 \
  || fail "cell comparison does not compile, see $out/cells/compile.log"

# Icarus cannot build the edge-sensitive timing paths of some kit cells, which a zero-delay
# comparison does not use.
grep -v 'sorry: ifnone with an edge-sensitive path is not supported' "$out/cells/compile.log" | grep -q . \
  && fail "cell comparison compiler messages, see $out/cells/compile.log"
timeout 120 vvp -n "$out/cells/compare.vvp" > "$out/cells/compare.log" 2>&1 || fail "cell comparison did not finish"
grep -E '^CELLS (MISMATCH|UNCHECKED)' "$out/cells/compare.log" | head -n 10
grep -q '^CELLS [0-9]* outputs, 0 mismatches$' "$out/cells/compare.log" \
  && ! grep -q '^CELLS UNCHECKED' "$out/cells/compare.log" \
  || fail "cell models differ from the kit's, see $out/cells/compare.log"
echo "cell models: $(grep '^CELLS [0-9]* outputs' "$out/cells/compare.log" | cut -d' ' -f2-) against the kit's cell models"
