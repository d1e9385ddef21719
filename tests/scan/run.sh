#!/usr/bin/env bash
set -u -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
script=tests/scan/run.sh

fail() {
  echo "scan: $1"
  echo "scan: FAIL"
  exit 1
}

usage() {
  echo "usage: $script [--out DIR] pos_port [PARTITION_NETLIST]"
  echo "       $script [--out DIR] pos_top [TOP_NETLIST PARTITION_NETLIST]"
  echo "       $script --selftest [PARTITION_NETLIST]"
  exit 1
}

# OPTIONS
out=
selftest=0
while [ $# -gt 0 ]; do
  case "$1" in
    --out)
      [ $# -ge 2 ] || usage
      out=$2
      shift 2
      ;;
    --selftest)
      selftest=1
      shift
      ;;
    -*)
      usage
      ;;
    *)
      break
      ;;
  esac
done

# SELF-TEST
# The partition netlist must pass as given and fail once three of its chains are broken.
if [ $selftest -eq 1 ]; then
  netlist=${1:-build/pos_port/final.v}
  base=build/scan/selftest
  rm -rf "$base"
  mkdir -p "$base"
  echo "scan: self-test, good netlist $netlist"
  "$script" --out "$base/good" pos_port "$netlist" | tee "$base/good.log"
  good_status=$?
  [ $good_status -eq 0 ] || fail "self-test: the good netlist did not pass, see $base/good.log"

  # Break the copy that the good run traced, in case the flow has rewritten the netlist since.
  copy=$(ls "$base"/good/netlist/*.v)
  python3 tests/scan/scan.py break --chains "$base/good/chains.json" --netlist "$copy" --out "$base/broken.v" \
    --liberty "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib" \
    --sram tb/RM_IHPSG13_2P_256x32_c2_bm_bist.sv --sram tb/RM_IHPSG13_2P_256x16_c2_bm_bist.sv \
    || fail "self-test: cannot break the netlist"
  echo "scan: self-test, broken netlist $base/broken.v"
  "$script" --out "$base/broken" pos_port "$base/broken.v" | tee "$base/broken.log"
  broken_status=$?

  # Every break must be caught by the check meant for it, and the intact chain must pass.
  report=$base/broken/report.txt
  missed=()
  [ $broken_status -ne 0 ] || missed+=("the run passed")
  notes() {
    sed -n "/^scan_in\[$1\] /,/^scan_in\[$(($1 + 1))\] /p" "$report"
  }
  grep -q 'on no chain: SCD path is a loop' "$report" \
    || missed+=("chain 0: the registers cut out by the swap were not reported")
  notes 1 | grep -q 'tied to' || missed+=("chain 1: the trace did not stop at the tied SCD")
  notes 1 | grep -q 'no latency matches' || missed+=("chain 1: the simulation did not show the tied SCD")
  notes 2 | grep -q 'bits differ' || missed+=("chain 2: the simulation did not show the register held in clear")
  for chain in 1 2; do
    grep -q "^scan_in\[$chain\] .* FAIL$" "$report" || missed+=("chain $chain was broken but passed")
  done
  grep -q '^scan_in\[3\] .* PASS$' "$report" || missed+=("chain 3 was left intact but did not pass")
  if [ ${#missed[@]} -gt 0 ]; then
    printf 'scan: self-test: %s\n' "${missed[@]}"
    fail "self-test: the broken netlist was not caught as expected"
  fi
  echo "scan: self-test PASS: the good netlist passed and every break was caught"
  exit 0
fi

# LEVEL AND NETLISTS
[ $# -ge 1 ] || usage
level=$1
shift
case "$level" in
  pos_port)
    [ $# -le 1 ] || usage
    netlists=("${1:-build/pos_port/final.v}")
    ;;
  pos_top)
    [ $# -eq 0 ] || [ $# -eq 2 ] || usage
    netlists=("${1:-build/pos_top/final.v}" "${2:-build/pos_port/final.v}")
    ;;
  *)
    usage
    ;;
esac
out=${out:-build/scan/$level}
case "$out" in
  build/scan/*) ;;
  *) fail "the output directory must be under build/scan" ;;
esac

# TOOLS, KIT AND FILES
for tool in python3 verilator make c++ timeout; do
  command -v "$tool" > /dev/null || fail "missing tool $tool"
done
verilator_version=$(verilator --version | sed -n 's/^Verilator \([0-9]*\)\..*/\1/p')
[ "${verilator_version:-0}" -ge 5 ] || fail "Verilator 5 or later is needed, found $(verilator --version)"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
srams=(tb/RM_IHPSG13_2P_256x32_c2_bm_bist.sv tb/RM_IHPSG13_2P_256x16_c2_bm_bist.sv)
for file in "$liberty" "${srams[@]}" "${netlists[@]}" tests/scan/scan.py tests/scan/bench.cpp; do
  [ -f "$file" ] || fail "missing file $file"
done

rm -rf "$out"
mkdir -p "$out/netlist"
echo "scan: $level from ${netlists[*]}"

# The flow can rewrite a netlist during a run, so trace and build read copies.
copies=()
for netlist in "${netlists[@]}"; do
  copy=$out/netlist/$(basename "$(dirname "$netlist")")_$(basename "$netlist")
  cp "$netlist" "$copy" || fail "cannot copy $netlist"
  copies+=("$copy")
done

# TRACE
start=$(date +%s)
timeout 300 python3 tests/scan/scan.py trace --level "$level" --liberty "$liberty" --sram "${srams[0]}" --sram "${srams[1]}" \
  --out "$out/chains.json" --shell "$out/shell.v" --models "$out/cells.v" "${copies[@]}" 2>&1 | tee "$out/trace.log"
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "the netlist could not be traced, see $out/trace.log"
trace_time=$(( $(date +%s) - start ))

# Shift at least twice the longest chain, or twice an equal share of the registers if a chain is broken.
read -r chains cycles < <(python3 -c '
import json, sys
report = json.load(open(sys.argv[1]))
count = len(report["chains"])
longest = max([chain["registers_traced"] for chain in report["chains"]] + [-(-report["scan_registers"] // max(count, 1))])
print(count, 2 * longest + 256)' "$out/chains.json") || fail "cannot read $out/chains.json"

# BUILD
# The C++ compiler runs at -O0 because the shift takes seconds and the compile takes most of the run.
# At the top the partition is verilated once as a hierarchical block, which halves the time. Verilator
# only verilates here and make compiles, because Verilator's own build with -j 2 verilates the block
# twice at once.
start=$(date +%s)
sources=("$root/$out/shell.v" "$root/$out/cells.v" "${copies[@]/#/$root/}")
makefile=Vscan_shell.mk
target=
if [ "$level" = pos_top ]; then
  printf '`verilator_config\nhier_block -module "pos_port"\n' > "$out/blocks.vlt"
  sources=(--hierarchical "$root/$out/blocks.vlt" "${sources[@]}")
  makefile=Vscan_shell_hier.mk
  target=hier_build
fi
timeout 900 verilator --cc --exe --top-module scan_shell -fno-dfg \
  -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
  --Mdir "$out/obj" -o bench "${sources[@]}" "$root/tests/scan/bench.cpp" > "$out/build.log" 2>&1 \
  && timeout 900 make -j 2 -C "$out/obj" -f "$makefile" $target \
    OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0 >> "$out/build.log" 2>&1
build_status=$?
if [ $build_status -ne 0 ]; then
  grep -m 20 -i '%Error\|error:' "$out/build.log"
  [ $build_status -eq 124 ] && fail "the build timed out after 900 s, see $out/build.log"
  fail "the build failed with status $build_status, see $out/build.log"
fi
[ -x "$out/obj/bench" ] || fail "the build made no bench, see $out/build.log"
build_time=$(( $(date +%s) - start ))

# SHIFT
# Every register starts from a random value, so a register that is not flushed shows as a mismatch.
start=$(date +%s)
timeout 300 "$out/obj/bench" "$cycles" "$chains" "$out/stream.txt" +verilator+rand+reset+2 +verilator+seed+1 \
  > "$out/shift.log" 2>&1
shift_status=$?
cat "$out/shift.log"
[ $shift_status -ne 124 ] || fail "the shift simulation timed out after 300 s"
[ $shift_status -eq 0 ] || fail "the shift simulation ended with status $shift_status"
[ "$(wc -l < "$out/stream.txt")" -eq "$cycles" ] || fail "the stream has not $cycles cycles"
shift_time=$(( $(date +%s) - start ))

# CHECK
timeout 300 python3 tests/scan/scan.py check --chains "$out/chains.json" --stream "$out/stream.txt" > "$out/report.txt" 2>&1
check_status=$?
cat "$out/report.txt"
echo "scan: trace $trace_time s, build $build_time s, shift $shift_time s"
[ $check_status -eq 0 ] || fail "$level: a chain failed, see $out/report.txt"
echo "scan: $level PASS"
