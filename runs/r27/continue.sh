#!/bin/bash
# Continuation of r23's routed top on r26's partition views: one post-route round, finish, GDS, sign-off and checks.
set -u
cd /var/cache/isotherm-pos/r27_clone
K=$PDK_ROOT/ihp-sg13g2/libs.ref
export LEVEL=pos_top OUT_DIR=build/pos_top FLOW_DIR=flow PERIOD_NS=7.2337 THREADS=12
export BLOCK_VIEWS="build/pos_port/final.lef build/pos_port/final_slow.lib build/pos_port/final_typ.lib build/pos_port/final_fast.lib"
step() { local name=$1; shift; echo "== $name $(date +%T)"; local start=$(date +%s); "$@" > build/pos_top/$name.log 2>&1; local rc=$?; echo "   $name rc=$rc $(( $(date +%s) - start )) s"; return $rc; }
step eco4_extract env ODB=build/pos_top/eco3.odb SPEF=build/pos_top/eco4.spef openroad -exit -no_splash flow/extract.tcl || exit 1
step eco4 env ECO_IN=build/pos_top/eco3.odb ECO_SPEF=build/pos_top/eco4.spef ECO_OUT=build/pos_top/eco4.odb openroad -exit -no_splash flow/eco.tcl || exit 1
grep -h "^eco " build/pos_top/eco4.log
step finish env FINISH_IN=build/pos_top/eco4.odb openroad -exit -no_splash flow/finish.tcl || exit 1
grep -h "^final:" build/pos_top/finish.log
LEFS="$K/sg13g2_stdcell/lef/sg13g2_tech.lef $K/sg13g2_stdcell/lef/sg13g2_stdcell.lef $K/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $K/sg13g2_sram/lef/RM_IHPSG13_2P_256x16_c2_bm_bist.lef build/pos_port/final.lef"
GDS="$K/sg13g2_stdcell/gds/sg13g2_stdcell.gds $K/sg13g2_sram/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds $K/sg13g2_sram/gds/RM_IHPSG13_2P_256x16_c2_bm_bist.gds build/pos_port/final.gds"
rm -f build/pos_top/final.gds build/pos_top/stream.gds
step gds klayout -zz -r flow/stream.py -rd def=build/pos_top/final.def -rd top=pos_top -rd lefs="$LEFS" -rd gds="$GDS" -rd out=build/pos_top/stream.gds || exit 1
step fill klayout -zz -r flow/metal_fill.py -rd input=build/pos_top/stream.gds -rd top=pos_top -rd blocks="pos_port" -rd threads=2 -rd output=build/pos_top/final.gds || exit 1
echo "== checks $(date +%T)"
( flow/antenna_strict.sh build/pos_top/final.gds pos_top build/flow/antenna_strict 4 > build/antenna_strict.out 2>&1; echo "antenna-strict rc=$?" >> build/antenna_strict.out ) &
( mkdir -p build/flat; status=0
  for level in flat pos_port; do for corner in slow typ fast; do for mode in func shift; do
    log=build/flat/flat_timing_${level}_${mode}_$corner.log
    LEVEL=$level CORNER=$corner MODE=$mode FAIL_ON_VIOLATION=1 sta -no_splash -exit flow/flat_timing.tcl > $log 2>&1 || { grep -h FAIL $log; status=1; }
    grep -h '^SUMMARY' $log || true
  done; done; done > build/flat_timing.out 2>&1; echo "flat-timing status=$status" >> build/flat_timing.out ) &
signoff run signoff/pos_top.toml -j 8 > build/signoff_pos_top.out 2>&1; echo "signoff rc=$?" >> build/signoff_pos_top.out
wait
echo "== done $(date +%T)"
