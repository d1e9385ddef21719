#!/usr/bin/env bash
set -u -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=build/late_resolution
run_seconds=300

# All six synchronizers (Top-level testbench, section Late resolution)
late_mask=3f
plusargs=(+test=reset_apb "+late_sync=$late_mask" +period_ns=7.2337)

fail() {
  echo "late-resolution: $1"
  echo "late-resolution: FAIL"
  exit 1
}

# TOOLS AND FILES
for tool in verilator make python3 patch diff timeout; do
  command -v "$tool" > /dev/null || fail "missing tool $tool"
done
for file in design.json tb/pos_top_tb.sv tb/RM_IHPSG13_2P_256x32_c2_bm_bist.sv tb/RM_IHPSG13_2P_256x16_c2_bm_bist.sv \
    tests/proof/clock_gate_cell.sv tests/proof/apb_slave_mutant.patch; do
  [ -f "$file" ] || fail "missing file $file"
done
mapfile -t rtl_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') \
  || fail "cannot read design.json"
printf '%s\n' "${rtl_files[@]}" | grep -qx rtl/apb_slave.sv || fail "design.json does not name rtl/apb_slave.sv"

# MUTANT COPY
# The same copy as the APB wait-state proof's: the constant of line 89 (RESPONSE) becomes IDLE.
mkdir -p "$out"
mutant=$out/apb_slave_mutant.sv
rm -f "$mutant"
patch -s --fuzz=0 --no-backup-if-mismatch --reject-file=- -o - rtl/apb_slave.sv \
  < tests/proof/apb_slave_mutant.patch > "$mutant" \
  || fail "tests/proof/apb_slave_mutant.patch no longer applies to rtl/apb_slave.sv"
changed=$(diff rtl/apb_slave.sv "$mutant" | grep -E '^[0-9]' | tr '\n' ' ')
[ "$changed" = "89c89 " ] || fail "the mutant copy changes lines ${changed:-none} instead of 89"

# BUILDS
# The bench's main process becomes one C++ function of about 17 MB, which takes 18 minutes to compile at -O1
# and one minute at -O0. The run then takes about 20 s instead of 2.
build() {
  local name=$1
  local slave=$2
  local sources=()
  local file
  for file in "${rtl_files[@]}"; do
    if [ "$file" = rtl/apb_slave.sv ]; then
      sources+=("$slave")
    else
      sources+=("$file")
    fi
  done
  rm -rf "$out/$name"
  verilator --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DLATE_RESOLUTION --top-module pos_top_tb --prefix Vbench -o bench \
    --Mdir "$out/$name" --x-initial unique --x-assign unique \
    tb/RM_IHPSG13_2P_256x32_c2_bm_bist.sv tb/RM_IHPSG13_2P_256x16_c2_bm_bist.sv tests/proof/clock_gate_cell.sv \
    "${sources[@]}" tb/pos_top_tb.sv > "$out/$name.build.log" 2>&1 \
    && make -s -C "$out/$name" -f Vbench.mk -j 2 OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0 >> "$out/$name.build.log" 2>&1 \
    || fail "the $name bench did not build, see $out/$name.build.log"
}

run() {
  local name=$1
  local start
  start=$(date +%s)
  timeout "$run_seconds" "$out/$name/bench" "${plusargs[@]}" > "$out/$name.log" 2>&1
  echo $? > "$out/$name.status"
  echo "$name: $(grep -E '^BENCH (PASS|FAIL)' "$out/$name.log" | head -n 1) ($(( $(date +%s) - start )) s)"
  grep -E 'late resolutions of the|edge 1 moved' "$out/$name.log" | sed 's/^/  /'
}

build rtl rtl/apb_slave.sv
build mutant "$mutant"
run rtl
run mutant

# VERDICTS
# The RTL must pass every check of the run, with edge 1 of at least one core reset and of one release moved by a
# late resolution, and the mutant must fail on the wait states of an access.
[ "$(cat "$out/rtl.status")" != 124 ] || fail "the RTL run did not finish in $run_seconds s"
[ "$(cat "$out/mutant.status")" != 124 ] || fail "the mutant run did not finish in $run_seconds s"
grep -q '^BENCH FAIL' "$out/rtl.log" && fail "the RTL run failed, see $out/rtl.log"
[ "$(grep -v '^- ' "$out/rtl.log" | grep -v '^$' | tail -n 1)" = "BENCH PASS" ] \
  || fail "the RTL run did not end with BENCH PASS, see $out/rtl.log"
grep -qE '^edge 1 moved one edge later at [1-9][0-9]* core reset assertions and [1-9][0-9]* releases$' "$out/rtl.log" \
  || fail "the RTL run moved edge 1 of no core reset assertion or of no release, see $out/rtl.log"
grep -q '^BENCH PASS' "$out/mutant.log" && fail "the line 87 mutant passed, see $out/mutant.log"
grep -qE '^BENCH FAIL reset_apb: APB access to [0-9a-f]{4} took [0-9]+ wait states after the slave took it' \
  "$out/mutant.log" || fail "the line 87 mutant failed elsewhere than on its wait states, see $out/mutant.log"
echo "late-resolution: PASS"
