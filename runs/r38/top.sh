#!/usr/bin/env bash
# r38, top: r37's routed top (eco_shift.odb) on the third-round partition's views: one functional
# round and one shift round of flow/eco.tcl, the finish stage and stream-out; then, once the
# partition's whole sign-off run has passed, the top's whole sign-off run and the own checks.
set -u
cd /var/cache/isotherm-pos/r38_clone
O=$(cat o_list.txt)
export LEVEL=pos_top OUT_DIR=build/pos_top FLOW_DIR=flow PERIOD_NS=7.2337 THREADS=12
export BLOCK_VIEWS="build/pos_port/final.lef build/pos_port/final_slow.lib build/pos_port/final_typ.lib build/pos_port/final_fast.lib"
OR="openroad -exit -no_splash"
step() { local name=$1; shift; echo "== $name $(date +%T)"; local start=$(date +%s); "$@" > build/pos_top/$name.log 2>&1; local rc=$?; echo "   $name rc=$rc $(( $(date +%s) - start )) s"; return $rc; }
until grep -q "== views done" r38_port.out; do
  grep -q "port views rc=1" r38_port.out && { echo "partition views failed"; exit 1; }
  sleep 30
done
step eco4_extract env ODB=build/pos_top/eco_shift.odb SPEF=build/pos_top/eco4.spef $OR flow/extract.tcl || exit 1
step eco4 env ECO_IN=build/pos_top/eco_shift.odb ECO_SPEF=build/pos_top/eco4.spef ECO_OUT=build/pos_top/eco4.odb $OR flow/eco.tcl || exit 1
grep -h "^eco " build/pos_top/eco4.log
step eco5_extract env ODB=build/pos_top/eco4.odb SPEF=build/pos_top/eco5.spef $OR flow/extract.tcl || exit 1
step eco5 env ECO_MODE=shift ECO_IN=build/pos_top/eco4.odb ECO_SPEF=build/pos_top/eco5.spef ECO_OUT=build/pos_top/eco5.odb $OR flow/eco.tcl || exit 1
grep -h "^eco " build/pos_top/eco5.log
step finish env FINISH_IN=build/pos_top/eco5.odb $OR flow/finish.tcl || exit 1
grep -h "^final:" build/pos_top/finish.log
make $O -o build/pos_port/final.gds gds-pos_top || { echo "top gds failed"; exit 1; }
echo "== top gds done $(date +%T)"
until grep -q "port signoff rc=" r38_port.out; do sleep 60; done
grep -q "port signoff rc=0" r38_port.out || { echo "partition sign-off failed: the top's is not run"; exit 1; }
OG="-o build/pos_port/final.gds -o build/pos_top/final.gds"
make $O $OG SIGNOFF_WHOLE=1 SIGNOFF_JOBS_pos_top=3 signoff-pos_top > build/r38_top_signoff.out 2>&1 &
top=$!
# The strict antenna deck beside it, outside the merged GDS's lock, as in r37, with an out-of-memory score of 1000
( echo 1000 > /proc/self/oom_score_adj; exec flow/antenna_strict.sh build/pos_top/final.gds pos_top build/flow/antenna_strict 4 ) \
  > build/r38_antenna_top.out 2>&1 &
antenna=$!
make -k $O $OG flat-timing clock-tree clock-edge-selftest fourstate-gate scan-sim gate-bist power-sources-selftest \
  > build/r38_parts.out 2>&1
echo "parts rc=$? $(date +%T)"
wait $top
echo "top signoff rc=$? $(date +%T)"
make $O $OG check-targets > build/r38_targets.out 2>&1
echo "targets rc=$? $(date +%T)"
wait $antenna
echo "antenna-strict rc=$? $(date +%T)"
