#!/usr/bin/env bash
# r39: rebuild of both levels from an empty build folder on 562250d, compared with r38's final files
set -u
cd <cache>/r39_clone
R38=<cache>/r38_clone/build
echo "== start $(date +%T)"
make -j2 views-pos_port build/pos_top/synth.v > ../r39_step1.log 2>&1; rc=$?
echo "step1 rc=$rc $(date +%T)"
[ $rc -eq 0 ] || exit 1
for f in final.odb final.def final.v final.gds final.lef final_latency.txt final_slow.lib final_typ.lib final_fast.lib final.spef; do
  cmp -s build/pos_port/$f $R38/pos_port/$f && echo "pos_port/$f same" || echo "pos_port/$f DIFFERS"
done
( make -j1 gds-pos_top > ../r39_top_flow.log 2>&1; echo "rc=$? $(date +%T)" >> ../r39_top_flow.log ) &
( echo 1000 > /proc/self/oom_score_adj; exec make SIGNOFF_JOBS_pos_port=4 signoff-pos_port > ../r39_port_signoff.log 2>&1 ); echo "rc=$? $(date +%T)" >> ../r39_port_signoff.log &
wait
echo "step2 done $(date +%T)"
for f in final.odb final.def final.v final.gds final_latency.txt final.spef; do
  cmp -s build/pos_top/$f $R38/pos_top/$f && echo "pos_top/$f same" || echo "pos_top/$f DIFFERS"
done
echo "== end $(date +%T)"
