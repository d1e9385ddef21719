#!/usr/bin/env bash
# Antenna check of a merged GDS with a stricter copy of the kit's antenna deck.
#
# OpenROAD's abstract of the partition has no antenna values, so a net that crosses the partition's edge is judged
# by no tool in the flow as a whole, and the sign-off command does not run an antenna deck on the merged GDS. The
# kit's own antenna deck passes most such nets, since it gives a net credit for any diode or driver diffusion
# joined to it, even one that only a higher metal joins. This copy, made at run time from the kit's deck and never
# committed, counts diffusion (a diode or a driver's drain) only where it joins the gate's net at or below the
# metal being judged. Every item it reports fails the check, at the kit's ratio limits.
#
# Usage: flow/antenna_strict.sh GDS TOPCELL OUT_DIR [THREADS]
set -u -o pipefail

gds=${1:?GDS}
top=${2:?top cell}
out=${3:?output folder}
threads=${4:-4}

fail() {
  echo "antenna-strict: $1"
  echo "antenna-strict: FAIL"
  exit 1
}

for tool in klayout python3 sed diff; do
  command -v "$tool" > /dev/null || fail "missing tool $tool"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -f "$decks/antenna.drc" ] || fail "missing the kit's deck $decks/antenna.drc"
[ -f "$gds" ] || fail "missing GDS $gds"

mkdir -p "$out"
out=$(cd "$out" && pwd)
gds=$(cd "$(dirname "$gds")" && pwd)/$(basename "$gds")
deck=$out/strict.drc
report=$out/antenna_strict.lyrdb
log=$out/antenna_strict.log
rm -f "$deck" "$report" "$log"

# THE STRICT DECK
# Three edits: no diode credit for the net as a whole, a ratio of 0 where a diode of more than 0.16 um2 joins the
# net at the layers counted so far, and the deck's own folder for its includes. The deck must change in exactly
# those three places, or the kit's deck has changed and the edits no longer mean what they say.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$deck" || fail "could not write $deck"
edits=$(diff "$decks/antenna.drc" "$deck" | grep -c '^>')
[ "$edits" -eq 4 ] || fail "the kit's antenna deck changed: $edits edited lines instead of 4 (see diff with $deck)"

# RUN
# The deck writes its report relative to the layout's folder unless given an absolute path.
start=$(date +%s)
klayout -b -r "$deck" -rd input="$gds" -rd topcell="$top" -rd report="$report" -rd threads="$threads" > "$log" 2>&1 \
  || fail "klayout stopped with status $?, see $log"
[ -s "$report" ] || fail "no report $report, see $log"
echo "antenna-strict: $top in $gds, $(( $(date +%s) - start )) s with $threads threads"

# REPORT
python3 - "$report" <<'PY'
import re
import sys
import xml.etree.ElementTree as ET

root = ET.parse(sys.argv[1]).getroot()
items = root.find("items")
if items is None:
    print("antenna-strict: the report has no items section")
    sys.exit(2)
# One line for each gate, with the layers whose rule it breaks and its worst ratio
gates = {}
for item in items.findall("item"):
    category = item.findtext("category", "").strip("'")
    values = [value.text or "" for value in item.iter("value")]
    polygon = next((value for value in values if value.startswith("polygon:")), None)
    ratios = {}
    for value in values:
        match = re.match(r"\[#(\w+)\] float: ([0-9.eE+-]+)$", value)
        if match:
            ratios[match.group(1)] = float(match.group(2))
    if polygon is None or not ratios:
        print(f"antenna-strict: unparsed item in {category}: {values}")
        sys.exit(2)
    points = [tuple(float(c) for c in point.split(",")) for point in polygon[len("polygon: ("):-1].split(";")]
    key = (min(x for x, _ in points), min(y for _, y in points))
    worst = max(ratios.values())
    rules, ratio = gates.get(key, ([], 0.0))
    gates[key] = (rules + [category], max(ratio, worst))
for (x, y), (rules, ratio) in sorted(gates.items(), key=lambda pair: -pair[1][1]):
    print(f"MISS  gate at ({x:.2f}, {y:.2f}) um: worst ratio {ratio:.1f}, {len(rules)} rules from {sorted(rules)[0]}")
print(f"antenna-strict: {len(gates)} gates, {sum(len(rules) for rules, _ in gates.values())} items")
sys.exit(1 if gates else 0)
PY
status=$?
[ $status -ne 2 ] || fail "could not read $report"
[ $status -eq 0 ] || fail "the strict deck reports antenna items"
echo "antenna-strict: PASS"
