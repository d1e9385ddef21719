#!/usr/bin/env python3
import argparse
import pathlib
import sys

PARTITIONS = ("u_port0", "u_port1", "u_port2", "u_port3")


def read_table(path):
    if not path.is_file():
        raise SystemExit(f"FAIL clock edge: {path} is missing")
    rows = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        try:
            part, pin, slew = fields[0], fields[1], float(fields[2])
        except (IndexError, ValueError):
            raise SystemExit(f"FAIL clock edge: cannot read {path} line {number}: '{line}'")
        if len(fields) != 3 or (part, pin) in rows:
            raise SystemExit(f"FAIL clock edge: cannot read {path} line {number}: '{line}'")
        rows[(part, pin)] = slew
    if not rows:
        raise SystemExit(f"FAIL clock edge: {path} holds no pin")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", default="build/flat", type=pathlib.Path)
    parser.add_argument("--corners", default="slow typ fast")
    parser.add_argument("--modes", default="func shift")
    args = parser.parse_args()

    failures = []
    for mode in args.modes.split():
        for corner in args.corners.split():
            assumed = read_table(args.dir / f"clock_edge_pos_port_{mode}_{corner}.txt")
            delivered = read_table(args.dir / f"clock_edge_flat_{mode}_{corner}.txt")
            if {part for part, _ in assumed} != {"-"}:
                raise SystemExit(f"FAIL clock edge: the partition's table for {mode} {corner} names a partition")
            pins = sorted(pin for _, pin in assumed)
            expected = {(part, pin) for part in PARTITIONS for pin in pins}
            if set(delivered) != expected:
                raise SystemExit(f"FAIL clock edge: the flat table for {mode} {corner} has loads "
                                 f"{sorted(set(delivered) ^ expected)[:4]} where the partition alone differs")
            worst = max(delivered.items(), key=lambda item: item[1] - assumed[("-", item[0][1])])
            (part, pin), slew = worst
            limit = assumed[("-", pin)]
            print(f"SUMMARY clock edge {mode} {corner}: slowest {part}/{pin} {slew:.4f} ns, "
                  f"assumed {limit:.4f} ns")
            for (part, pin), slew in sorted(delivered.items()):
                if slew > assumed[("-", pin)]:
                    failures.append(f"{mode} {corner}: {part}/{pin} {slew:.4f} ns, "
                                    f"slower than the {assumed[('-', pin)]:.4f} ns assumed")
    if failures:
        print("FAIL clock edge: the top's edge is slower than the partition's constraints assume at "
              f"{len(failures)} pins:\n" + "\n".join(failures))
        return 1
    print("clock edge: every partition clock load sees an edge no slower than the partition assumes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
