import argparse
import hashlib
import json
import math
import os
import re
import sys
import tomllib

import odb

# TARGETS
ASPECT = 1.5
ASPECT_TOLERANCE = 0.01  # share of the ratio, for rounding to rows and sites
UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.03
PARTITION_MASTER = "pos_port"
PARTITIONS = 4
MAX_PARTITION_CHANNEL_UM = 30.0
DECAP_SHARE = 0.08
SPARE_SHARE = 0.02
SPARE_REACH_UM = 100.0
SAMPLE_PITCH_UM = 10.0
IR_DROP_PCT = 2.0
PEAK_POWER_FACTOR = 1.25

failures = []


def check(condition, text):
    print(("ok    " if condition else "MISS  ") + text)
    if not condition:
        failures.append(text)


def cell_kind(master):
    name = master.getName()
    if master.isBlock():
        return "macro"
    if name.startswith("sg13g2_decap_"):
        return "decap"
    if name.startswith("sg13g2_fill_") or master.getType() == "CORE_SPACER":
        return "fill"
    if name == "sg13g2_antennanp" or master.getType() == "CORE_ANTENNACELL":
        return "diode"
    if master.getType() == "CORE_WELLTAP":
        return "tap"
    return "cell"


def area_um2(block, width, height):
    return width * height / block.getDbUnitsPerMicron() ** 2


def master_area(block, master):
    return area_um2(block, master.getWidth(), master.getHeight())


def merged_length(intervals):
    total = 0
    end = None
    for start, stop in sorted(intervals):
        if end is None or start > end:
            total += stop - start
            end = stop
        elif stop > end:
            total += stop - end
            end = stop
    return total


def free_spans(low, high, covered):
    spans = []
    for start, stop in sorted(covered):
        if start > low:
            spans.append((low, min(start, high)))
        low = max(low, stop)
        if low >= high:
            break
    if low < high:
        spans.append((low, high))
    return spans


def level_rows(block):
    """Each row's spans inside the core and outside every macro, in database units."""
    core = block.getCoreArea()
    macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
    rows = []
    for row in block.getRows():
        box = row.getBBox()
        low, high = max(box.xMin(), core.xMin()), min(box.xMax(), core.xMax())
        if high <= low or box.yMin() < core.yMin() or box.yMax() > core.yMax():
            continue
        covered = [(max(low, macro.xMin()), min(high, macro.xMax())) for macro in macros
                   if macro.yMin() < box.yMax() and macro.yMax() > box.yMin()
                   and macro.xMin() < high and macro.xMax() > low]
        rows.append((box.yMin(), box.yMax(), low, high, free_spans(low, high, covered)))
    return rows


# PARTITION OUTLINE
def check_outline(block):
    units = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    width, height = core.dx() / units, core.dy() / units
    aspect = width / height
    check(abs(aspect / ASPECT - 1) <= ASPECT_TOLERANCE,
          f"core {width:.2f} x {height:.2f} um, aspect {aspect:.4f}:1, target {ASPECT}:1 within {100 * ASPECT_TOLERANCE:.0f}%")

    areas = {"cell": 0.0, "macro": 0.0, "decap": 0.0}
    for inst in block.getInsts():
        kind = cell_kind(inst.getMaster())
        if kind in areas:
            areas[kind] += master_area(block, inst.getMaster())
    core_area = area_um2(block, core.dx(), core.dy())
    utilization = (areas["cell"] + areas["macro"]) / core_area
    with_decap = (areas["cell"] + areas["macro"] + areas["decap"]) / core_area
    check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
          f"utilization {100 * utilization:.1f}% (with decap {100 * with_decap:.1f}%), target {100 * UTILIZATION:.0f}% "
          f"within {100 * UTILIZATION_TOLERANCE:.0f} points: {areas['cell']:.0f} um2 of cells and {areas['macro']:.0f} um2 "
          f"of macros over {core_area:.0f} um2 of core")


# PARTITION CHANNELS
def check_channels(block):
    units = block.getDbUnitsPerMicron()
    boxes = sorted(((inst.getBBox(), inst.getName()) for inst in block.getInsts()
                    if inst.getMaster().getName() == PARTITION_MASTER), key=lambda item: item[0].xMin())
    check(len(boxes) == PARTITIONS, f"{len(boxes)} instances of {PARTITION_MASTER}, {PARTITIONS} expected")
    for (left, left_name), (right, right_name) in zip(boxes, boxes[1:]):
        side_by_side = left.yMin() < right.yMax() and right.yMin() < left.yMax()
        channel = (right.xMin() - left.xMax()) / units
        check(side_by_side and 0 <= channel <= MAX_PARTITION_CHANNEL_UM,
              f"channel {left_name} to {right_name} {channel:.2f} um, at most {MAX_PARTITION_CHANNEL_UM:.0f} um"
              + ("" if side_by_side else " (not side by side)"))


# DECAP
def check_decap(block, rows):
    units = block.getDbUnitsPerMicron()
    row_area = sum((top - bottom) * (high - low) for bottom, top, low, high, _ in rows) / units ** 2
    free_area = sum((top - bottom) * sum(stop - start for start, stop in spans)
                    for bottom, top, _, _, spans in rows) / units ** 2
    decaps = [inst for inst in block.getInsts() if cell_kind(inst.getMaster()) == "decap"]
    decap_area = sum(master_area(block, inst.getMaster()) for inst in decaps)
    share = decap_area / free_area if free_area else 0.0
    check(free_area > 0 and share >= DECAP_SHARE,
          f"decap {decap_area:.0f} um2 in {len(decaps)} cells, {100 * share:.2f}% of {free_area:.0f} um2 of rows "
          f"({row_area - free_area:.0f} um2 under macros not counted), at least {100 * DECAP_SHARE:.0f}%")


# SPARE CELLS
def check_spares(block, rows):
    units = block.getDbUnitsPerMicron()
    logic = [inst for inst in block.getInsts() if cell_kind(inst.getMaster()) == "cell"]
    spares = [inst for inst in logic if inst.getName().startswith("spare_")]
    share = len(spares) / len(logic) if logic else 0.0
    check(share >= SPARE_SHARE,
          f"{len(spares)} spare cells, {100 * share:.2f}% of {len(logic)} instances "
          f"(standard cells without fill, decap, taps and diodes), at least {100 * SPARE_SHARE:.0f}%")

    groups = {}
    ungrouped = []
    for inst in spares:
        match = re.match(r"spare_g(\d+)_", inst.getName())
        if match is None or not inst.isPlaced():
            ungrouped.append(inst.getName())
            continue
        groups.setdefault(int(match.group(1)), []).append(inst.getBBox())
    check(not ungrouped, f"every spare cell placed and named spare_gK_ ({len(ungrouped)} not"
          + (f": {', '.join(ungrouped[:3])})" if ungrouped else ")"))

    centres = []
    spread = 0.0
    for boxes in groups.values():
        x_low, x_high = min(box.xMin() for box in boxes), max(box.xMax() for box in boxes)
        y_low, y_high = min(box.yMin() for box in boxes), max(box.yMax() for box in boxes)
        centres.append(((x_low + x_high) / 2, (y_low + y_high) / 2))
        spread = max(spread, math.hypot(x_high - x_low, y_high - y_low) / units)
    if not centres or not rows:
        check(False, f"spare reach: {len(centres)} spare groups, {len(rows)} rows")
        return

    # Sampled rows miss the true worst by at most half a pitch and half a row, so that is added to the figure.
    pitch = round(SAMPLE_PITCH_UM * units)
    worst, worst_point = -1.0, None
    row_height = 0
    for bottom, top, _, _, spans in rows:
        row_height = max(row_height, top - bottom)
        y = (bottom + top) / 2
        for start, stop in spans:
            for x in list(range(start, stop, pitch)) + [stop]:
                nearest = min((x - cx) ** 2 + (y - cy) ** 2 for cx, cy in centres)
                if nearest > worst:
                    worst, worst_point = nearest, (x, y)
    worst = math.sqrt(worst) / units
    bound = worst + math.hypot(SAMPLE_PITCH_UM / 2, row_height / units / 2)
    check(bound <= SPARE_REACH_UM,
          f"{len(centres)} spare groups reach every row: worst sampled point ({worst_point[0] / units:.1f}, "
          f"{worst_point[1] / units:.1f}) um is {worst:.1f} um from a group's centre, at most {bound:.1f} um "
          f"between samples, limit {SPARE_REACH_UM:.0f} um (widest group {spread:.1f} um)")


# IR DROP SPLIT
def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def level_drop(level, report_path, limits_path):
    """The level's static drop from its sign-off report and its limit, or None where either is missing."""
    with open(limits_path, "rb") as handle:
        limit = tomllib.load(handle).get("limits", {}).get("ir_drop_pct")
    check(limit is not None, f"{level} ir_drop_pct {limit} in {limits_path}")
    if not os.path.isfile(report_path):
        check(False, f"{level} drop: no report {report_path}")
        return None, limit
    with open(report_path) as handle:
        report = json.load(handle)
    check(report.get("name") == level, f"{report_path} is the run of {report.get('name')}, {level} expected")

    layouts = [path for path in report.get("inputs", {}) if path.endswith(".odb")]
    current = all(os.path.isfile(path) and sha256(path) == report["inputs"][path] for path in layouts)
    check(bool(layouts) and current, f"{level} report made on the database now at {', '.join(layouts) or 'no database'}")

    ir = report.get("checks", {}).get("ir", {})
    figure = ir.get("figures", {}).get("ir_drop_pct", {}).get("value")
    if figure is None:
        check(False, f"{level} drop: no ir_drop_pct in {report_path} (ir check {ir.get('status', 'missing')})")
        return None, limit
    check(ir.get("status") == "pass" and limit is not None and figure <= limit,
          f"{level} drop {figure:.3f}%, its limit {limit}%, ir check {ir.get('status')}")
    return figure, limit


def check_ir(reports, limits):
    budget = IR_DROP_PCT / PEAK_POWER_FACTOR
    port, port_limit = level_drop("pos_port", reports[0], limits[0])
    top, top_limit = level_drop("pos_top", reports[1], limits[1])
    if port_limit is not None and top_limit is not None:
        check(port_limit + top_limit <= budget + 1e-9,
              f"limits {port_limit}% + {top_limit}% within {budget:.2f}% ({IR_DROP_PCT}% at {PEAK_POWER_FACTOR}x power)")
    if port is None or top is None:
        check(False, "levels' drops added: a figure is missing")
        return
    total = port + top
    check(total <= budget + 1e-9,
          f"levels' drops added {total:.3f}% within {budget:.2f}%, {PEAK_POWER_FACTOR * total:.3f}% at "
          f"{PEAK_POWER_FACTOR}x power within {IR_DROP_PCT}%")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=("pos_port", "pos_top"))
    parser.add_argument("--odb", required=True)
    parser.add_argument("--reports", nargs=2, metavar=("PORT", "TOP"),
                        default=["build/signoff/pos_port/report.json", "build/signoff/pos_top/report.json"])
    parser.add_argument("--limits", nargs=2, metavar=("PORT", "TOP"),
                        default=["signoff/pos_port.limits.toml", "signoff/pos_top.limits.toml"])
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.odb):
        raise FileNotFoundError(arguments.odb)
    database = odb.dbDatabase.create()
    if odb.read_db(database, arguments.odb) is None or database.getChip() is None:
        raise RuntimeError(f"cannot read {arguments.odb}")
    block = database.getChip().getBlock()
    print(f"      {arguments.level} {arguments.odb}")

    if arguments.level == "pos_port":
        check_outline(block)
    else:
        check_channels(block)
    rows = level_rows(block)
    check_decap(block, rows)
    check_spares(block, rows)
    if arguments.level == "pos_top":
        check_ir(arguments.reports, arguments.limits)

    print(f"{len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:  # an unreadable input fails the check
        print(f"MISS  check could not run: {error!r}")
        sys.exit(2)
