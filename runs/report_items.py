#!/usr/bin/env python3
"""Print the items of chosen checks from a sign-off run's report.json, for excerpts under runs/.

usage: report_items.py REPORT.JSON CHECK [CHECK ...] [--header TEXT]
Every item of each named check is printed with its status and text, then the run's verdict and
figures. A named check that the report lacks is an error, so an excerpt never leaves one out
silently.
"""
import json
import sys


def main(argv):
    header = None
    if "--header" in argv:
        index = argv.index("--header")
        header = argv[index + 1]
        argv = argv[:index] + argv[index + 2:]
    if len(argv) < 2:
        sys.exit(__doc__)
    report = json.load(open(argv[0]))
    if header:
        print(header)
    print(f"Written by runs/report_items.py from {argv[0].split('/')[-1]}.")
    print(f"verdict: {report['verdict']}")
    for name in argv[1:]:
        if name not in report["checks"]:
            sys.exit(f"report_items: no check {name} in {argv[0]}")
        check = report["checks"][name]
        print(f"\n{name}: {check['status']}, {check['seconds']:.0f} s")
        for item in check.get("items", []):
            print(f"  {item['status']:5} {item['name']}: {item.get('text', '')}")
    print("\nfigures:")
    for key, value in report.get("figures", {}).items():
        print(f"  {key} = {value}")


if __name__ == "__main__":
    main(sys.argv[1:])
