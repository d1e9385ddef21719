# Target self-test input: a sign-off report.json with the layout of a real run, reduced to the ir
# check, for the database given and the drop given.
import argparse
import hashlib
import json

SUPPLY_MV = 1200.0

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--odb", required=True)
parser.add_argument("--drop", type=float, required=True, help="worst drop in percent of the supply")
parser.add_argument("--limit", type=float, default=0.8)
parser.add_argument("--out", required=True)
parser.add_argument("--no-figure", action="store_true", help="the ir check ended in an error")
parser.add_argument("--stale", action="store_true", help="the report names another version of the database")
arguments = parser.parse_args()

with open(arguments.odb, "rb") as handle:
    digest = hashlib.sha256(handle.read()).hexdigest()
if arguments.stale:
    digest = hashlib.sha256(digest.encode()).hexdigest()

drop_mv = arguments.drop / 100 * SUPPLY_MV
status = "pass" if arguments.drop <= arguments.limit else "fail"
items = [
    {"name": f"drop/{net}", "status": status, "text": f"{arguments.drop:.3f}% ({drop_mv:.2f} mV), at most {arguments.limit}%"}
    for net in ("VDD", "VSS")
]
ir = {"status": status, "seconds": 60.0, "items": items, "notes": [],
      "figures": {"ir_drop_pct": {"value": arguments.drop, "recorded": True, "scale": None},
                  "ir_drop_mv": {"value": drop_mv, "recorded": True, "scale": None}}}
figures = {"ir_drop_pct": arguments.drop, "ir_drop_mv": drop_mv}
if arguments.no_figure:
    ir = {"status": "error", "seconds": 0.0, "notes": [], "figures": {},
          "items": [{"name": "run", "status": "error", "text": "the drop analysis stopped"}]}
    figures = {}

report = {"version": "1.6d", "name": arguments.level, "top": arguments.level, "verdict": "PARTIAL", "release": False,
          "not_run": [], "figures": figures, "checks": {"ir": ir}, "inputs": {arguments.odb: digest}}
with open(arguments.out, "w") as handle:
    json.dump(report, handle, indent=1)
