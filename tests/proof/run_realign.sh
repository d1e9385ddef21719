#!/usr/bin/env bash
set -u -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=build/proof
sby_file=tests/proof/realign.sby
limit_seconds=1200

fail() {
  echo "proof-realign: $1"
  echo "proof-realign: FAIL"
  exit 1
}

# TOOLS AND FILES
for tool in sby yosys yosys-smtbmc yosys-abc z3 patch diff timeout; do
  command -v "$tool" > /dev/null || fail "missing tool $tool"
done
for file in rtl/pos_pkg.sv rtl/clock_gate.sv rtl/rx_delineator.sv rtl/rx_compactor.sv rtl/rx_realign.sv "$sby_file" \
    tests/proof/realign_harness.sv tests/proof/clock_gate_cell.sv tests/proof/clock_source.v \
    tests/proof/rx_realign_mutant.patch tests/proof/rx_realign_observable.patch; do
  [ -f "$file" ] || fail "missing file $file"
done

# MUTANT COPIES
# The survivor was drawn on line 390. The observable mutant on line 387 drops the reset of count_state[0]
# instead, and the same miter must fail on it.
mkdir -p "$out"
make_copy() {
  local name=$1
  local line=$2
  local copy=$out/rx_realign_$name.sv
  rm -f "$copy"
  patch -s --fuzz=0 --no-backup-if-mismatch --reject-file=- -o - rtl/rx_realign.sv \
    < "tests/proof/rx_realign_$name.patch" > "$copy" \
    || fail "tests/proof/rx_realign_$name.patch no longer applies to rtl/rx_realign.sv"
  local changed
  changed=$(diff rtl/rx_realign.sv "$copy" | grep -E '^[0-9]' | tr '\n' ' ')
  [ "$changed" = "2c2 ${line}c${line} " ] || fail "the $name copy changes lines ${changed:-none} instead of 2 and $line"
}
make_copy mutant 390
make_copy observable 387

# PROOF RUNS
run_task() {
  local task=$1
  local log=$out/realign_$task.log
  timeout "$limit_seconds" sby -f -j 2 -d "$out/realign_$task" "$sby_file" "$task" > "$log" 2>&1
  task_status=$?
  grep -E 'summary: (engine_0|successful|counterexample|  failed|Elapsed clock)|DONE' "$log" | sed "s/^SBY [0-9:]* //"
  [ $task_status -ne 124 ] || fail "$task did not finish within $limit_seconds s, see $log"
  task_log=$log
}

# The miter against the survivor must hold.
run_task strict
[ $task_status -eq 0 ] || fail "strict proof ended with status $task_status, see $task_log"
grep -q 'summary: successful proof by k-induction' "$task_log" || fail "strict proof was not proved by k-induction"
grep -q 'DONE (PASS, rc=0)' "$task_log" || fail "strict proof did not end with DONE (PASS)"

# A kept started_state[0] must meet a word of channel 0, or the strict proof holds vacuously.
run_task reach
grep -q 'failed assertion realign_harness.kept_bit_meets_word ' "$task_log" \
  || fail "no trace where the kept bit meets a word, see $task_log"
grep -q 'DONE (FAIL, rc=2)' "$task_log" || fail "reach run did not end with DONE (FAIL)"

# The same miter against the observable mutant must fail on the outputs.
run_task observable
grep -q 'failed assertion realign_harness.outputs_equal ' "$task_log" \
  || fail "observable mutant gave no output difference, see $task_log"
grep -q 'DONE (FAIL, rc=2)' "$task_log" || fail "observable run did not end with DONE (FAIL)"

echo "proof-realign: PASS (strict proof holds, kept bit meets a word, observable mutant fails)"
