#!/usr/bin/env bash
# r38, partition: GDS and views of the third-round partition, then its whole sign-off run
set -u
cd /var/cache/isotherm-pos/r38_clone
O=$(cat o_list.txt)
echo "== start $(date +%T)"
make $O gds-pos_port views-pos_port || { echo "port views rc=1"; exit 1; }
echo "== views done $(date +%T)"
make $O -o build/pos_port/final.gds SIGNOFF_JOBS_pos_port=4 signoff-pos_port > build/r38_port_signoff.out 2>&1
echo "port signoff rc=$? $(date +%T)"
