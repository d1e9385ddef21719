#!/usr/bin/env bash
set -uo pipefail

# Each flow check runs on the partition's power grid database, once on the good input, which it
# must pass, and once on a bad input from tests/cases, which must stop it with its own message.
scratch=build/flow/selftest
rm -rf "$scratch"
mkdir -p "$scratch"
export LEVEL=pos_port FLOW_DIR=flow PERIOD_NS=7.2337 BLOCK_VIEWS=
export ODB=build/pos_port/pdn.odb
sdc=constraints/pos_port.func.sdc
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
  elif [ "$expected" = fail ] && [ $status -ne 0 ] && grep -q -- "$message" "$log"; then
    echo "ok    $name fails: $(grep -m1 -- "$message" "$log")"
  else
    echo "MISS  $name: expected $expected, exit status $status, see $log"
    failures=$((failures + 1))
  fi
}

# bad_copy PATCH ORIGINAL COPY: the original with a case's patch applied
bad_copy() {
  patch --quiet --output=- "$2" "$1" > "$3" || { echo "MISS  $1 does not apply to $2"; return 1; }
}

if [ ! -f "$ODB" ]; then
  echo "MISS  $ODB is missing"
  exit 1
fi

# CONSTRAINTS
run sdc_good pass "" env CHECK=constraints SDC=$sdc CASE= openroad -exit -no_splash flow/selftest.tcl
bad_copy tests/cases/flow_sdc_unmatched_port.patch $sdc $scratch/unmatched_port.sdc \
  && run sdc_unmatched_port fail "CHECK constraints" \
    env CHECK=constraints SDC=$scratch/unmatched_port.sdc CASE= openroad -exit -no_splash flow/selftest.tcl \
  || failures=$((failures + 1))
bad_copy tests/cases/flow_sdc_no_output_delay.patch $sdc $scratch/no_output_delay.sdc \
  && run sdc_no_output_delay fail "CHECK endpoints" \
    env CHECK=constraints SDC=$scratch/no_output_delay.sdc CASE= openroad -exit -no_splash flow/selftest.tcl \
  || failures=$((failures + 1))

# MACROS
run macros_good pass "" env CHECK=macros CASE= openroad -exit -no_splash flow/selftest.tcl
run macro_off_grid fail "CHECK macros" \
  env CHECK=macros CASE=tests/cases/flow_macro_off_grid.tcl openroad -exit -no_splash flow/selftest.tcl

# SUPPLIES
run supplies_good pass "" env CHECK=supplies CASE= openroad -exit -no_splash flow/selftest.tcl
run supply_pin_open fail "CHECK supplies" \
  env CHECK=supplies CASE=tests/cases/flow_supply_pin_open.tcl openroad -exit -no_splash flow/selftest.tcl
mkdir -p $scratch/grid
ln -s "$PWD/build/pos_port/floorplan.odb" $scratch/grid/floorplan.odb
bad_copy tests/cases/flow_sram_grid_open.patch flow/pos_port/pdn.tcl $scratch/grid/pdn.tcl \
  && run sram_grid_open fail "PSM-0069" env OUT_DIR=$scratch/grid openroad -exit -no_splash $scratch/grid/pdn.tcl \
  || failures=$((failures + 1))

# SPEF FOR EACH CORNER
cp tests/cases/flow_small.spef $scratch/small.spef
run spef_good pass "" env CHECK=spef SPEF=$scratch/small.spef openroad -exit -no_splash flow/selftest.tcl
bad_copy tests/cases/flow_spef_unit_ff.patch tests/cases/flow_small.spef $scratch/unit_ff.spef \
  && run spef_unit_ff fail "CHECK extraction" env CHECK=spef SPEF=$scratch/unit_ff.spef openroad -exit -no_splash flow/selftest.tcl \
  || failures=$((failures + 1))

# FLOORPLAN TARGETS
# The globally placed database against the settings, and against settings that turn the north
# SRAMs' pins away from the core.
if [ -f build/pos_port/global.odb ]; then
  run floorplan_good pass "" openroad -python -exit flow/check_floorplan.py --level pos_port \
    --odb build/pos_port/global.odb --settings flow/pos_port/settings.tcl
  bad_copy tests/cases/flow_sram_facing_away.patch flow/pos_port/settings.tcl $scratch/settings_facing_away.tcl \
    && run floorplan_sram_facing_away fail "MISS  u_tx_fifo.u_ram_data0.u_macro on the north edge" \
      openroad -python -exit flow/check_floorplan.py --level pos_port --odb build/pos_port/global.odb \
        --settings $scratch/settings_facing_away.tcl \
    || failures=$((failures + 1))
else
  echo "MISS  build/pos_port/global.odb is missing"
  failures=$((failures + 1))
fi

# SCAN INPUTS
# The stitched database of global placement, where the scan_in ports reach their first flops.
if [ -f build/pos_port/global.odb ]; then
  run scan_inputs_good pass "" env ODB=build/pos_port/global.odb CASE= \
    openroad -exit -no_splash flow/check_scan_inputs.tcl
  run scan_enable_open fail "FAIL scan inputs" env ODB=build/pos_port/global.odb CASE=tests/cases/flow_scan_enable_open.tcl \
    openroad -exit -no_splash flow/check_scan_inputs.tcl
else
  echo "MISS  build/pos_port/global.odb is missing"
  failures=$((failures + 1))
fi

# PORT DIODES
# The placed partition, which has none, must fail; the same with flow/port_diodes.tcl's diodes put
# in must pass.
if [ -f build/pos_port/place.odb ]; then
  run port_diodes_missing fail "FAIL port diodes" env LEVEL=pos_port FLOW_DIR=flow ODB=build/pos_port/place.odb CASE= \
    openroad -exit -no_splash flow/check_port_diodes.tcl
  run port_diodes_placed pass "" env LEVEL=pos_port FLOW_DIR=flow ODB=build/pos_port/place.odb \
    CASE=tests/cases/flow_port_diodes_placed.tcl openroad -exit -no_splash flow/check_port_diodes.tcl
else
  echo "MISS  build/pos_port/place.odb is missing"
  failures=$((failures + 1))
fi

if [ $failures -ne 0 ]; then
  echo "flow self-test: $failures failed"
  exit 1
fi
echo "flow self-test: every check failed on its bad input and passed on the good one"
