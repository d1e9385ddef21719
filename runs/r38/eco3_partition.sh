#!/usr/bin/env bash
# Scratch: a third post-route round at the partition on r37's second-round database, then the finish stage
set -e
cd /var/cache/isotherm-pos/x_eco3
export LEVEL=pos_port OUT_DIR=build/pos_port FLOW_DIR=flow PERIOD_NS=$(make -s -p -n 2>/dev/null | awk -F' := ' '/^PERIOD_NS :=/{print $2; exit}') THREADS=8 BLOCK_VIEWS=""
echo "PERIOD_NS=$PERIOD_NS"
O="openroad -exit -no_splash"
st() { local s=$(date +%s); echo "== $1"; shift; "$@" > build/pos_port/x_$STAGE.log 2>&1; echo "   took $(( $(date +%s) - s )) s"; }
STAGE=drive_extract st drive_extract env ODB=build/pos_port/eco.odb SPEF=build/pos_port/drive.spef $O flow/extract.tcl
STAGE=drive st drive env DRIVE_IN=build/pos_port/eco.odb DRIVE_SPEF=build/pos_port/drive.spef DRIVE_OUT=build/pos_port/drive.odb $O flow/register_drive.tcl
STAGE=eco3_extract st eco3_extract env ODB=build/pos_port/drive.odb SPEF=build/pos_port/eco3.spef $O flow/extract.tcl
STAGE=eco3 st eco3 env ECO_IN=build/pos_port/drive.odb ECO_SPEF=build/pos_port/eco3.spef ECO_OUT=build/pos_port/eco3.odb $O flow/eco.tcl
STAGE=finish st finish env FINISH_IN=build/pos_port/eco3.odb $O flow/finish.tcl
echo done
