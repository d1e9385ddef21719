#!/usr/bin/env bash
set -u -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=build/proof/apb_waits
sby_file=tests/proof/apb_waits.sby
proof_seconds=7200
trace_seconds=120

fail() {
  echo "proof-apb-waits: $1"
  echo "proof-apb-waits: FAIL"
  exit 1
}

# TOOLS AND FILES
for tool in sby yosys yosys-smtbmc yosys-abc patch diff timeout; do
  command -v "$tool" > /dev/null || fail "missing tool $tool"
done
for file in rtl/apb_slave.sv rtl/apb_cdc.sv rtl/pos_top.sv rtl/port_regs.sv rtl/mbist_ctrl.sv "$sby_file" \
    tests/proof/apb_waits_harness.sv tests/proof/apb_clocks.v tests/proof/apb_sync_models.v \
    tests/proof/apb_sync_physical.v tests/proof/apb_sync_pins.v tests/proof/apb_clock_enable.v tests/proof/apb_slave_mutant.patch; do
  [ -f "$file" ] || fail "missing file $file"
done

# MUTANT COPY
# The mutants check names line 87, the if whose multiplexer takes the constant. The constant, RESPONSE in the
# core-reset branch, is written on line 89, and the patch inverts its bit 1 there (IDLE).
mkdir -p "$out/patched"
mutant=$out/patched/apb_slave.sv
rm -f "$mutant"
patch -s --fuzz=0 --no-backup-if-mismatch --reject-file=- -o - rtl/apb_slave.sv \
  < tests/proof/apb_slave_mutant.patch > "$mutant" \
  || fail "tests/proof/apb_slave_mutant.patch no longer applies to rtl/apb_slave.sv"
changed=$(diff rtl/apb_slave.sv "$mutant" | grep -E '^[0-9]' | tr '\n' ' ')
[ "$changed" = "89c89 " ] || fail "the mutant copy changes lines ${changed:-none} instead of 89"
grep -q '^          state_next = IDLE;$' "$mutant" || fail "the mutant copy does not go to IDLE on line 89"

# RUNS
# Two tasks run at a time, each starting when a core is free, the long proofs first.
start_task() {
  local task=$1
  local limit=$2
  timeout "$limit" sby -f -j 1 -d "$out/$task" "$sby_file" "$task" > "$out/$task.log" 2>&1
  echo $? > "$out/$task.status"
}

report_task() {
  local task=$1
  local log=$out/$task.log
  task_status=$(cat "$out/$task.status" 2>/dev/null || echo missing)
  echo "$task:"
  grep -E 'summary: (engine_0|successful|counterexample|  failed|Elapsed clock)|DONE' "$log" | sed "s/^SBY [0-9:]* /  /"
  [ "$task_status" != 124 ] || fail "$task did not finish in time, see $log"
  [ "$task_status" != missing ] || fail "$task gave no status, see $log"
  task_log=$log
}

expect_trace() {
  local engine=${2:-bmc3}
  local assertion=${3:-waits_within_limit}
  report_task "$1"
  grep -q "summary: engine_0 (abc $engine) returned FAIL" "$task_log" \
    || fail "$1 found no counterexample, see $task_log"
  grep -q "failed assertion apb_waits_harness.$assertion " "$task_log" \
    || fail "$1 failed elsewhere than $assertion, see $task_log"
  grep -q 'DONE (FAIL, rc=2)' "$task_log" || fail "$1 did not end with DONE (FAIL)"
}

expect_proof() {
  report_task "$1"
  [ "$task_status" -eq 0 ] || fail "$1 ended with status $task_status, see $task_log"
  grep -q 'summary: engine_0 (abc pdr) returned PASS' "$task_log" || fail "$1 was not proved by pdr"
  grep -q 'DONE (PASS, rc=0)' "$task_log" || fail "$1 did not end with DONE (PASS)"
}

rm -f "$out"/*.status
running=0
for task in table_pins proof tight_physical global_physical table_physical tight mutant table global phase_physical \
    mutant_physical mutant_table_pins late_pins; do
  case $task in
    table_pins | proof | tight_physical | global_physical | table_physical) limit=$proof_seconds ;;
    *) limit=$trace_seconds ;;
  esac
  if [ "$running" -ge 2 ]; then
    wait -n
    running=$((running - 1))
  fi
  start_task "$task" "$limit" &
  running=$((running + 1))
done
wait

# Every access without a core reset keeps the table, every access keeps it with one wait state more, and the side
# checks hold.
expect_proof proof

# A limit of 8 for port 3 must fail without a core reset, or the table's worst case was never reached.
expect_trace tight

# The line 87 mutant must break the bound of one wait state more, which the RTL keeps.
expect_trace mutant

# PHYSICAL MODEL
# The request and acknowledge synchronizers resolve late only for a change from the step just before. Port 3 then
# keeps 8 without a core reset, and a limit of 7 must fail, or the worst phase was never reached.
expect_proof tight_physical
expect_trace phase_physical
expect_trace mutant_physical

# No access takes more than 9 wait states under the physical model.
expect_proof global_physical

# THE INTERFACE'S RULE
# Every synchronizer, the reset synchronizers too, resolves late only for a recent change of its input (at most one
# edge of the other clock between the change and the edge). The table then holds for every access, core resets
# included.
expect_proof table_pins

# The line 87 mutant must break the table under that rule, which the RTL keeps.
expect_trace mutant_table_pins

# The rule must still let the core reset's synchronizer into pclk resolve late during an access.
expect_trace late_pins bmc3 no_late_core_reset

# LOOSER RULES
# A synchronizer that could resolve late for a change up to a whole period of its clock old, which a met setup time
# excludes, lets an access cut by a core reset take one wait state more than the table: 10 at port 3 with every
# synchronizer so (table, global), and one more than its row with only the reset synchronizers so (table_physical).
# These traces must stay found, or the text of the Top-level testbench, section APB wait-state proof, is out of date.
expect_trace table
expect_trace global
expect_trace table_physical pdr
echo "proof-apb-waits: PASS"
