#!/usr/bin/env bash
set -u -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=${FOURSTATE_OUT:-build/fourstate}
bench=tests/fourstate/pos_top_xcheck_tb.sv

fail() {
  echo "fourstate: $1"
  echo "fourstate: 0 passed, 1 failed"
  exit 1
}

# OPTIONS
# --replace FILE puts FILE in place of the RTL file of the same name, for the self-test.
replacements=(${FOURSTATE_REPLACE:-})
while [ $# -gt 0 ]; do
  case "$1" in
    --replace)
      [ $# -ge 2 ] || fail "--replace needs a file"
      replacements+=("$2")
      shift 2
      ;;
    *)
      fail "unknown option $1"
      ;;
  esac
done

# TOOLS AND KIT
for tool in iverilog vvp python3 patch awk timeout; do
  command -v "$tool" > /dev/null || fail "missing tool $tool"
done
# Icarus 12 cannot elaborate the constant functions of the CRC units.
icarus_version=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p' | head -n 1)
[ "${icarus_version:-0}" -ge 13 ] || fail "Icarus $(command -v iverilog) is version ${icarus_version:-unknown}, 13 or later is needed"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
for file in "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" "$bench" tests/fourstate/icarus.patch \
    tb/RM_IHPSG13_2P_256x32_c2_bm_bist.sv tb/RM_IHPSG13_2P_256x16_c2_bm_bist.sv; do
  [ -f "$file" ] || fail "missing file $file"
done

rm -rf "$out/src"
mkdir -p "$out/src/rtl"

# RTL IN DESIGN ORDER
mapfile -t rtl_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') \
  || fail "cannot read design.json"
[ ${#rtl_files[@]} -gt 0 ] || fail "design.json names no RTL"
for replacement in "${replacements[@]}"; do
  [ -f "$replacement" ] || fail "missing replacement $replacement"
  printf '%s\n' "${rtl_files[@]}" | grep -qx "rtl/$(basename "$replacement")" \
    || fail "$replacement replaces no RTL file"
done

sources=()
for file in "${rtl_files[@]}"; do
  [ -f "$file" ] || fail "missing file $file"
  source_file=$file
  for replacement in "${replacements[@]}"; do
    if [ "$(basename "$replacement")" = "$(basename "$file")" ]; then
      source_file=$replacement
      echo "fourstate: $file replaced by $replacement"
    fi
  done
  cp "$source_file" "$out/src/rtl/$(basename "$file")"
  sources+=("$out/src/rtl/$(basename "$file")")
done

# Icarus 13 rejects packed-array parameters and whole unpacked-array assignments, so three files are
# simulated with those statements written out element by element. The patch must apply exactly.
patch -s -d "$out/src" -p1 --fuzz=0 --no-backup-if-mismatch --reject-file=- < tests/fourstate/icarus.patch \
  || fail "tests/fourstate/icarus.patch no longer applies to the RTL"

# Only the clock gate is taken from the kit's cell file, because Icarus refuses the edge-sensitive
# ifnone paths of other cells there. Icarus drives its timing-check delayed wires as copies of the
# clock and gate inputs, so the cell needs no delay annotation.
{
  echo '`timescale 1ns/10ps'
  awk '/^module sg13g2_slgcp_1 /,/^endmodule/' "$cells/sg13g2_stdcell.v"
} > "$out/src/sg13g2_slgcp_1.v"
grep -q '^endmodule' "$out/src/sg13g2_slgcp_1.v" || fail "sg13g2_slgcp_1 not found in the kit's cell models"

# COMPILE
iverilog -g2012 -s pos_top_xcheck_tb -o "$out/xcheck.vvp" \
  "${sources[@]}" \
  tb/RM_IHPSG13_2P_256x32_c2_bm_bist.sv tb/RM_IHPSG13_2P_256x16_c2_bm_bist.sv \
  "$out/src/sg13g2_slgcp_1.v" "$cells/sg13g2_udp.v" \
  "$bench" > "$out/compile.log" 2>&1
compile_status=$?
if [ $compile_status -ne 0 ]; then
  grep -v "^.*: sorry: constant selects" "$out/compile.log" | tail -n 20
  fail "compile error, see $out/compile.log"
fi

# SIMULATE
timeout 300 vvp -n "$out/xcheck.vvp" > "$out/xcheck.log" 2>&1
run_status=$?

passed=$(grep -c '^XCHECK PASS' "$out/xcheck.log")
failed=$(grep -c '^XCHECK FAIL' "$out/xcheck.log")
grep -E '^XCHECK (FAIL|clk|port)' "$out/xcheck.log"
if [ $run_status -ne 0 ]; then
  echo "fourstate: simulation ended with status $run_status, see $out/xcheck.log"
  failed=$((failed + 1))
fi
if ! grep -q '^XCHECK DONE' "$out/xcheck.log"; then
  echo "fourstate: the bench did not reach its result, see $out/xcheck.log"
  failed=$((failed + 1))
fi
if [ "$passed" -eq 0 ] && [ "$failed" -eq 0 ]; then
  failed=1
fi

echo "fourstate: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
