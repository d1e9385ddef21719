#!/usr/bin/env bash
set -uo pipefail

# The target checks run on the placed databases of both levels after tests/cases/targets_populate.tcl
# has added spare groups and decap, which they must pass, and on copies with one fault from
# tests/cases each, which must make them miss with their own message. The IR split reads reports
# written here in the layout of a real sign-off run.
scratch=build/targets/selftest
rm -rf "$scratch"
mkdir -p "$scratch"
failures=0

# run NAME EXPECTED MESSAGE COMMAND...: EXPECTED is pass or fail; a failure must print MESSAGE
run() {
  local name=$1 expected=$2 message=$3
  shift 3
  local log=$scratch/$name.log
  "$@" > "$log" 2>&1
  local status=$?
  if [ "$expected" = pass ] && [ $status -eq 0 ]; then
    echo "ok    $name passes"
  elif [ "$expected" = fail ] && [ $status -ne 0 ] && grep -Eq -- "$message" "$log"; then
    echo "ok    $name fails: $(grep -Em1 -- "$message" "$log")"
  else
    echo "MISS  $name: expected $expected, exit status $status, see $log"
    failures=$((failures + 1))
  fi
}

# edit CASE IN OUT: a copy of a database with a case applied
edit() {
  if ! CASE=$1 IN=$2 OUT=$3 DECAP_SHARE=0.086 openroad -exit -no_splash -threads 2 tests/cases/targets_apply.tcl \
      > "$3.log" 2>&1; then
    echo "MISS  $1 does not apply to $2, see $3.log"
    failures=$((failures + 1))
    return 1
  fi
}

# report LEVEL ODB DROP NAME [OPTION]: a sign-off report of one level
report() {
  python3 tests/cases/targets_report.py --level "$1" --odb "$2" --drop "$3" --out "$scratch/$4.json" "${@:5}"
}

targets() {
  openroad -python -exit flow/check_targets.py "$@"
}

for level in pos_port pos_top; do
  if [ ! -f build/$level/place.odb ]; then
    echo "MISS  build/$level/place.odb is missing"
    exit 1
  fi
done

# GOOD INPUTS
port=$scratch/pos_port.odb
top=$scratch/pos_top.odb
edit tests/cases/targets_populate.tcl build/pos_port/place.odb "$port" || exit 1
edit tests/cases/targets_populate.tcl build/pos_top/place.odb "$top" || exit 1
report pos_port "$port" 0.62 port
report pos_top "$top" 0.71 top
reports="--reports $scratch/port.json $scratch/top.json"

# PARTITION
run port_good pass "" targets --level pos_port --odb "$port"
edit tests/cases/targets_core_narrow.tcl "$port" $scratch/core_narrow.odb \
  && run core_narrow fail "^MISS  core" targets --level pos_port --odb $scratch/core_narrow.odb
edit tests/cases/targets_cells_removed.tcl "$port" $scratch/cells_removed.odb \
  && run cells_removed fail "^MISS  utilization" targets --level pos_port --odb $scratch/cells_removed.odb
edit tests/cases/targets_decap_removed.tcl "$port" $scratch/decap_removed.odb \
  && run decap_removed fail "^MISS  decap" targets --level pos_port --odb $scratch/decap_removed.odb
edit tests/cases/targets_spares_removed.tcl "$port" $scratch/spares_removed.odb \
  && run spares_removed fail "^MISS  [0-9]+ spare cells" targets --level pos_port --odb $scratch/spares_removed.odb
edit tests/cases/targets_spare_hole.tcl "$port" $scratch/spare_hole.odb \
  && run spare_hole fail "^MISS  [0-9]+ spare groups reach" targets --level pos_port --odb $scratch/spare_hole.odb
edit tests/cases/targets_spare_unnamed.tcl "$port" $scratch/spare_unnamed.odb \
  && run spare_unnamed fail "^MISS  every spare cell placed and named" \
    targets --level pos_port --odb $scratch/spare_unnamed.odb
run odb_missing fail "^MISS  check could not run" targets --level pos_port --odb $scratch/none.odb
# OpenROAD aborts on a file that is not a database, before the check can report it.
echo "not a database" > $scratch/text.odb
run odb_unreadable fail "not an OpenDB Database" targets --level pos_port --odb $scratch/text.odb

# TOP
run top_good pass "" targets --level pos_top --odb "$top" $reports
edit tests/cases/targets_channel_wide.tcl "$top" $scratch/channel_wide.odb \
  && run channel_wide fail "^MISS  channel u_port0 to u_port1" \
    targets --level pos_top --odb $scratch/channel_wide.odb $reports
edit tests/cases/targets_decap_removed.tcl "$top" $scratch/top_decap_removed.odb \
  && run top_decap_removed fail "^MISS  decap" targets --level pos_top --odb $scratch/top_decap_removed.odb $reports
edit tests/cases/targets_spare_hole.tcl "$top" $scratch/top_spare_hole.odb \
  && run top_spare_hole fail "^MISS  [0-9]+ spare groups reach" \
    targets --level pos_top --odb $scratch/top_spare_hole.odb $reports

# IR SPLIT
report pos_top "$top" 0.85 top_over
run ir_top_over fail "^MISS  pos_top drop 0.850%" \
  targets --level pos_top --odb "$top" --reports $scratch/port.json $scratch/top_over.json
run ir_report_missing fail "^MISS  pos_port drop: no report" \
  targets --level pos_top --odb "$top" --reports $scratch/none.json $scratch/top.json
report pos_port "$port" 0.62 port_error --no-figure
run ir_figure_missing fail "^MISS  pos_port drop: no ir_drop_pct" \
  targets --level pos_top --odb "$top" --reports $scratch/port_error.json $scratch/top.json
report pos_top "$top" 0.71 top_stale --stale
run ir_report_stale fail "^MISS  pos_top report made on the database" \
  targets --level pos_top --odb "$top" --reports $scratch/port.json $scratch/top_stale.json
sed 's/^ir_drop_pct = 0.8 /ir_drop_pct = 1.0 /' signoff/pos_port.limits.toml > $scratch/pos_port.limits.toml
report pos_port "$port" 0.95 port_high --limit 1.0
run ir_sum_over fail "^MISS  levels' drops added" \
  targets --level pos_top --odb "$top" --reports $scratch/port_high.json $scratch/top.json \
    --limits $scratch/pos_port.limits.toml signoff/pos_top.limits.toml

if [ $failures -ne 0 ]; then
  echo "target self-test: $failures failed"
  exit 1
fi
echo "target self-test: every check missed on its bad input and passed on the good one"
