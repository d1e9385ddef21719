"""Antenna values for the pins of a partition's abstract LEF.

OpenROAD's abstract has none, so a top level cannot judge a net that crosses the partition's edge: its antenna
check sees the pin as neither a gate nor a diffusion. Each signal pin of the abstract gets the areas of the cell
pins that its net reaches inside the partition, read from the cells' LEFs: ANTENNAGATEAREA, the gate area behind
every input on the net, and ANTENNADIFFAREA, the diffusion of its driver and of any diode on it. The areas are
given on the pin's own layer, since the partition's wiring joins them to the pin there or below.

The wire inside the partition is not given (no ANTENNAPARTIALMETALAREA), so the top judges its own wire alone.

Usage: openroad -python -exit flow/lef_antenna.py --odb FINAL.odb --cell-lef LEF [--cell-lef LEF ...]
           --lef-in ABSTRACT.lef --lef-out ABSTRACT.lef
"""
import argparse
import re
import sys

import odb


def fail(message):
    print(f"lef_antenna: {message}")
    sys.exit(1)


def read_cell_areas(paths):
    """(macro, pin) -> {"gate": area, "diff": area}, summed over the pin's statements."""
    areas = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) >= 2:
                    macro, pin = words[1], None
                elif words[0] == "PIN" and len(words) >= 2 and macro:
                    pin = words[1]
                elif words[0] == "END" and len(words) >= 2 and pin and words[1] == pin:
                    pin = None
                elif words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA") and macro and pin:
                    kind = "gate" if words[0] == "ANTENNAGATEAREA" else "diff"
                    entry = areas.setdefault((macro, pin), {"gate": 0.0, "diff": 0.0})
                    entry[kind] += float(words[1])
    return areas


def pin_areas(block, cell_areas):
    """Pin name -> (gate area, diff area, cell pins counted, cell pins without values)."""
    result = {}
    for bterm in block.getBTerms():
        net = bterm.getNet()
        if net is None or net.getSigType() not in ("SIGNAL", "CLOCK", "RESET", "SCAN"):
            continue
        gate = diff = 0.0
        counted = missing = 0
        for iterm in net.getITerms():
            master = iterm.getInst().getMaster()
            if master.isBlock():
                missing += 1
                continue
            key = (master.getName(), iterm.getMTerm().getName())
            if key not in cell_areas:
                missing += 1
                continue
            gate += cell_areas[key]["gate"]
            diff += cell_areas[key]["diff"]
            counted += 1
        result[bterm.getName()] = (gate, diff, counted, missing)
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--cell-lef", action="append", required=True)
    parser.add_argument("--lef-in", required=True)
    parser.add_argument("--lef-out", required=True)
    args = parser.parse_args()

    cell_areas = read_cell_areas(args.cell_lef)
    if not cell_areas:
        fail("no antenna values in the cell LEFs")
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    areas = pin_areas(block, cell_areas)

    with open(args.lef_in) as handle:
        lines = handle.read().split("\n")
    out = []
    pin = None
    direction_seen = False
    pin_layer = {}
    # First pass: each pin's first port layer
    current = None
    for line in lines:
        words = line.split()
        if len(words) >= 2 and words[0] == "PIN":
            current = words[1]
        elif current and len(words) >= 2 and words[0] == "LAYER" and current not in pin_layer:
            pin_layer[current] = words[1]
        elif current and len(words) >= 2 and words[0] == "END" and words[1] == current:
            current = None
    written = {"gate": 0, "diff": 0}
    seen = set()
    for line in lines:
        words = line.split()
        out.append(line)
        if len(words) >= 2 and words[0] == "PIN":
            pin = words[1]
            seen.add(pin)
        elif pin and words[:1] == ["USE"] and pin in areas:
            gate, diff, counted, missing = areas[pin]
            layer = pin_layer.get(pin)
            if layer is None:
                fail(f"pin {pin} has no layer in {args.lef_in}")
            indent = re.match(r"\s*", line).group(0)
            if diff > 0:
                out.append(f"{indent}ANTENNADIFFAREA {diff:.4f} LAYER {layer} ;")
                written["diff"] += 1
            if gate > 0:
                out.append(f"{indent}ANTENNAMODEL OXIDE1 ;")
                out.append(f"{indent}  ANTENNAGATEAREA {gate:.4f} LAYER {layer} ;")
                written["gate"] += 1
            pin = None
        elif pin and len(words) >= 2 and words[0] == "END" and words[1] == pin:
            pin = None
    unmatched = sorted(name for name in areas if name not in seen)
    if unmatched:
        fail(f"{len(unmatched)} pins of the database are not in {args.lef_in}, such as {unmatched[0]}")
    bare = sorted(name for name, (gate, diff, _, _) in areas.items() if gate == 0 and diff == 0)
    if bare:
        fail(f"{len(bare)} signal pins reach no cell pin with antenna values, such as {bare[0]}")
    with open(args.lef_out, "w") as handle:
        handle.write("\n".join(out))
    print(f"lef_antenna: {len(areas)} signal pins, {written['gate']} with a gate area, {written['diff']} with a "
          f"diffusion area, written to {args.lef_out}")


main()
