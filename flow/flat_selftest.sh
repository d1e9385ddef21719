#!/usr/bin/env bash
set -uo pipefail

# Each flat script runs on good inputs, which it must pass, and on bad ones, each of which must stop
# it with its own message. The netlists are the placed ones until the final ones exist.
scratch=build/flat/selftest
rm -rf "$scratch"
mkdir -p "$scratch"
top_netlist=${TOP_NETLIST:-build/pos_top/place.v}
port_netlist=${PORT_NETLIST:-build/pos_port/place.v}
failures=0

# run NAME EXPECTED MESSAGE COMMAND...: EXPECTED is pass or fail; a failure must print MESSAGE
run() {
  local name=$1 expected=$2 message=$3
  shift 3
  local log=$scratch/$name.log
  local start=$SECONDS
  "$@" > "$log" 2>&1
  local status=$?
  local took="$((SECONDS - start)) s"
  if [ "$expected" = pass ] && [ $status -eq 0 ]; then
    echo "ok    $name passes ($took)"
  elif [ "$expected" = fail ] && [ $status -ne 0 ] && grep -q -- "$message" "$log"; then
    echo "ok    $name fails ($took): $(grep -m1 -- "$message" "$log")"
  else
    echo "MISS  $name: expected $expected, exit status $status, see $log"
    failures=$((failures + 1))
  fi
}

# bad_copy PATCH ORIGINAL COPY: the original with a case's patch applied
bad_copy() {
  patch --quiet --output=- "$2" "$1" > "$3" || { echo "MISS  $1 does not apply to $2"; return 1; }
}

for file in "$top_netlist" "$port_netlist" build/pos_port/cts.odb; do
  if [ ! -f "$file" ]; then
    echo "MISS  $file is missing"
    exit 1
  fi
done

# FLAT TIMING
# Placed netlists have no clock tree and no SPEF, so the good case runs with ideal clocks and no parasitics.
placed="env CORNER=slow MODE=func OUT_DIR=$scratch TOP_NETLIST=$top_netlist PORT_NETLIST=$port_netlist"
run timing_good pass "" $placed ESTIMATE=1 IDEAL_CLOCKS=1 sta -no_splash -exit flow/flat_timing.tcl
run timing_missing_spef fail "FAIL design: missing input" \
  $placed TOP_SPEF=$scratch/none.spef PORT_SPEF=$scratch/none.spef sta -no_splash -exit flow/flat_timing.tcl
printf 'module unrelated (a);\n  input a;\nendmodule\n' > $scratch/unrelated.v
run timing_link fail "FAIL design: pos_top does not link" \
  $placed PORT_NETLIST=$scratch/unrelated.v ESTIMATE=1 IDEAL_CLOCKS=1 sta -no_splash -exit flow/flat_timing.tcl
bad_copy tests/cases/flat_sdc_no_apb_output_delay.patch constraints/pos_top.func.sdc $scratch/no_apb_output_delay.sdc \
  && run timing_unconstrained fail "FAIL timing: check_setup is not clean" \
    $placed SDC=$scratch/no_apb_output_delay.sdc ESTIMATE=1 IDEAL_CLOCKS=1 sta -no_splash -exit flow/flat_timing.tcl \
  || failures=$((failures + 1))
bad_copy tests/cases/flat_sdc_short_period.patch constraints/pos_top.func.sdc $scratch/short_period.sdc \
  && run timing_violation fail "FAIL timing: negative slack" \
    $placed SDC=$scratch/short_period.sdc ESTIMATE=1 IDEAL_CLOCKS=1 FAIL_ON_VIOLATION=1 sta -no_splash -exit flow/flat_timing.tcl \
  || failures=$((failures + 1))

# CLOCK TREE
run tree_flat_ideal pass "" $placed ESTIMATE=1 IDEAL_CLOCKS=1 sta -no_splash -exit flow/clock_tree_report.tcl
run tree_missing fail "FAIL design: no clock tree" $placed ESTIMATE=1 sta -no_splash -exit flow/clock_tree_report.tcl

# The partition after clock tree synthesis, as a netlist with estimated parasitics, stands in for
# its final netlist and SPEF.
cat > $scratch/tree_views.tcl <<EOF
source flow/kit.tcl
read_db build/pos_port/cts.odb
set ::clock_tree_built 1
prepare_design constraints/pos_port.func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement -spef_file $scratch/pos_port_tree.spef
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_*} $scratch/pos_port_tree.v
EOF
run tree_views pass "" env FLOW_DIR=flow THREADS=2 openroad -exit -no_splash $scratch/tree_views.tcl
tree="env LEVEL=pos_port CORNER=slow MODE=func OUT_DIR=$scratch PORT_NETLIST=$scratch/pos_port_tree.v PORT_SPEF=$scratch/pos_port_tree.spef"
run tree_good pass "" $tree sta -no_splash -exit flow/clock_tree_report.tcl
bad_copy tests/cases/flat_clock_slew_limit.patch constraints/pos_port.func.sdc $scratch/clock_slew_limit.sdc \
  && run tree_slew_limit fail "FAIL clock tree: .* over the slew limit" \
    $tree SDC=$scratch/clock_slew_limit.sdc sta -no_splash -exit flow/clock_tree_report.tcl \
  || failures=$((failures + 1))

if [ $failures -ne 0 ]; then
  echo "flat self-test: $failures failed"
  exit 1
fi
echo "flat self-test: every script failed on its bad inputs and passed on the good ones"
