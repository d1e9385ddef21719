#!/usr/bin/env bash
set -u -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=build/proof
sby_file=tests/proof/expander.sby
limit_seconds=900

fail() {
  echo "proof-expander: $1"
  echo "proof-expander: FAIL"
  exit 1
}

# TOOLS AND FILES
for tool in sby yosys yosys-smtbmc z3 patch diff timeout; do
  command -v "$tool" > /dev/null || fail "missing tool $tool"
done
for file in rtl/pos_pkg.sv rtl/tx_expander.sv "$sby_file" tests/proof/expander_harness.sv \
    tests/proof/tx_expander_mutant.patch; do
  [ -f "$file" ] || fail "missing file $file"
done

# MUTANT COPY
# The copy goes to standard output because patch will not write through the build link.
mkdir -p "$out"
mutant=$out/tx_expander_mutant.sv
rm -f "$mutant"
patch -s --fuzz=0 --no-backup-if-mismatch --reject-file=- -o - rtl/tx_expander.sv \
  < tests/proof/tx_expander_mutant.patch > "$mutant" \
  || fail "tests/proof/tx_expander_mutant.patch no longer applies to rtl/tx_expander.sv"

# The surviving mutant was drawn on line 120, so a patch that lands at an offset no longer
# describes it and must stop the run.
changed=$(diff rtl/tx_expander.sv "$mutant" | grep -E '^[0-9]' | tr '\n' ' ')
[ "$changed" = "2c2 120c120 " ] || fail "the mutant copy changes lines ${changed:-none} instead of 2 and 120"

# PROOF RUNS
# Each task runs alone with its basecase and induction in parallel, two solver processes.
run_task() {
  local task=$1
  local log=$out/$task.log
  timeout "$limit_seconds" sby -f -j 2 -d "$out/$task" "$sby_file" "$task" > "$log" 2>&1
  task_status=$?
  grep -E 'summary: (engine_0|successful|counterexample|  failed|Elapsed clock)|DONE' "$log" | sed "s/^SBY [0-9:]* //"
  [ $task_status -ne 124 ] || fail "$task did not finish within $limit_seconds s, see $log"
  task_log=$log
}

# The strict proof must hold.
run_task strict
[ $task_status -eq 0 ] || fail "strict proof ended with status $task_status, see $task_log"
grep -q 'summary: successful proof by k-induction' "$task_log" || fail "strict proof was not proved by k-induction"
grep -q 'DONE (PASS, rc=0)' "$task_log" || fail "strict proof did not end with DONE (PASS)"

# The longest word (27 line bytes) must be reachable, or the strict proof holds vacuously.
run_task reach
[ $task_status -eq 0 ] || fail "cover of the longest word ended with status $task_status, see $task_log"
grep -q 'reached cover statement .* at expander_harness.sv:' "$task_log" || fail "the longest word was not reached"
grep -q 'DONE (PASS, rc=0)' "$task_log" || fail "cover of the longest word did not end with DONE (PASS)"

# Without the eop word's length the proof must fail in its basecase, on the harness's assertion.
run_task loose
grep -q 'returned FAIL for basecase' "$task_log" || fail "loose variant found no counterexample, see $task_log"
grep -q 'failed assertion .* at expander_harness.sv:' "$task_log" || fail "loose variant failed elsewhere, see $task_log"
grep -q 'DONE (FAIL, rc=2)' "$task_log" || fail "loose variant did not end with DONE (FAIL)"
[ $task_status -ne 0 ] || fail "loose variant ended with status 0"

# THE ASSUMED INPUTS AT THEIR SOURCES
# tx_ingress writes every word with a count of 1 to 9 and zero lanes past it, and tx_crc turns such a word into
# the inputs that the strict proof assumes. Each has a variant that must fail: a claim of one lane more at the
# ingress, and tx_crc without the form of the word it reads.
sby_file=tests/proof/expander_inputs.sby
for file in rtl/tx_ingress.sv rtl/tx_crc.sv "$sby_file" tests/proof/expander_inputs_harness.sv; do
  [ -f "$file" ] || fail "missing file $file"
done
for task in ingress crc; do
  run_task $task
  [ $task_status -eq 0 ] || fail "$task proof ended with status $task_status, see $task_log"
  grep -q 'summary: successful proof by k-induction' "$task_log" || fail "$task proof was not proved by k-induction"
  grep -q 'DONE (PASS, rc=0)' "$task_log" || fail "$task proof did not end with DONE (PASS)"
done
for task in ingress_wrong crc_no_form; do
  run_task $task
  grep -q 'returned FAIL for basecase' "$task_log" || fail "$task found no counterexample, see $task_log"
  grep -q 'failed assertion .* at expander_inputs_harness.sv:' "$task_log" || fail "$task failed elsewhere, see $task_log"
  grep -q 'DONE (FAIL, rc=2)' "$task_log" || fail "$task did not end with DONE (FAIL)"
done

echo "proof-expander: PASS (strict proof holds, longest word reached, loose variant fails; the assumed inputs hold at tx_ingress and tx_crc, their wrong variants fail)"
