import argparse
import os
import re
import sys

import odb

# TARGETS
UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.05  # placement sits below the figure after the tree and repair
ASPECT = 1.5
ASPECT_TOLERANCE = 0.03
SRAM_ORIENTATION = "MX"  # DEF FS
MIN_SRAM_CHANNEL_UM = 80.0
MAX_PARTITION_CHANNEL_UM = 30.0
TOP_ROUTING_LAYER = {"pos_port": "Metal5", "pos_top": "TopMetal1"}
SCAN_CHAINS = {"pos_port": 4, "pos_top": 2}

failures = []


def check(condition, text):
    print(("ok    " if condition else "MISS  ") + text)
    if not condition:
        failures.append(text)


def read_settings(path):
    settings = {}
    pattern = re.compile(r"^set\s+(\w+)\s+(\S+)\s*$")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line.split(";#")[0].strip())
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def setting(settings, name):
    if name not in settings:
        raise KeyError(f"setting {name} is missing")
    return settings[name]


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def pin_side(block, bterm):
    die = block.getDieArea()
    boxes = [pin.getBBox() for pin in bterm.getBPins()]
    if not boxes:
        return None, None
    box = boxes[0]
    x = (box.xMin() + box.xMax()) / 2
    y = (box.yMin() + box.yMax()) / 2
    if box.yMax() >= die.yMax():
        return "north", x
    if box.yMin() <= die.yMin():
        return "south", x
    if box.xMin() <= die.xMin():
        return "west", y
    if box.xMax() >= die.xMax():
        return "east", y
    return "inside", x


def check_outline(block, settings, level):
    core = block.getCoreArea()
    width = microns(block, core.dx())
    height = microns(block, core.dy())
    check(float(setting(settings, "utilization")) == UTILIZATION,
          f"utilization setting {setting(settings, 'utilization')} is {UTILIZATION}")
    check(float(setting(settings, "aspect")) == ASPECT, f"aspect setting {setting(settings, 'aspect')} is {ASPECT}")
    check(abs(width / height - ASPECT) <= ASPECT_TOLERANCE,
          f"core {width:.1f} x {height:.1f} um has aspect {width / height:.3f}, target {ASPECT}")
    used = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER", "CORE_WELLTAP") or master.getName().startswith("sg13g2_fill"):
            continue
        used += master.getWidth() * master.getHeight()
    # The outline is sized for the end of the flow: the placed standard cells grow by the growth
    # setting (tree, repair, ties, spares; decap left out), the macros stay as they are, and the
    # final utilization itself is flow/check_targets.py's to judge on the final database.
    growth = float(setting(settings, "growth"))
    macros = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                 for inst in block.getInsts() if inst.getMaster().isBlock())
    utilization = ((used - macros) * growth + macros) / (core.dx() * core.dy())
    check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
          f"planned utilization {100 * utilization:.1f}% (placed {100 * used / (core.dx() * core.dy()):.1f}% "
          f"x growth {growth}) within {100 * UTILIZATION_TOLERANCE:.0f} points of {100 * UTILIZATION:.0f}%")
    unplaced = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
    check(not unplaced, f"every instance placed ({len(unplaced)} not)")


def check_srams(block, settings):
    """SRAMs flush with the core's north or south edge, pins facing the core, nothing in front."""
    core = block.getCoreArea()
    dbu = block.getDbUnitsPerMicron()
    srams = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("RM_IHPSG13")]
    check(len(srams) == 3, f"three SRAMs ({len(srams)} found)")
    wanted = {"north": setting(settings, "sram_orientation_north"), "south": setting(settings, "sram_orientation_south")}
    check(wanted == {"north": "R0", "south": SRAM_ORIENTATION},
          f"SRAM orientation settings {wanted} are R0 on the north edge and {SRAM_ORIENTATION} (DEF FS) on the south")
    depth = float(setting(settings, "sram_channel"))
    check(depth >= MIN_SRAM_CHANNEL_UM, f"SRAM pin channel setting {depth} um is at least {MIN_SRAM_CHANNEL_UM:.0f}")
    check(float(setting(settings, "sram_halo")) > 0, f"SRAM halo setting {setting(settings, 'sram_halo')} um")
    boxes = [inst.getBBox() for inst in srams]
    for inst, box in zip(srams, boxes):
        name = inst.getName()
        if core.yMax() - box.yMax() <= dbu:
            edge = "north"
        elif box.yMin() - core.yMin() <= dbu:
            edge = "south"
        else:
            check(False, f"{name} against the north or south edge of the core")
            continue
        check(inst.getOrient() == wanted[edge], f"{name} on the {edge} edge is {inst.getOrient()}, wants {wanted[edge]}")
        pin_ys = [(iterm.getBBox().yMin() + iterm.getBBox().yMax()) / 2 for iterm in inst.getITerms()
                  if iterm.getSigType() not in ("POWER", "GROUND") and iterm.getBBox() is not None]
        if edge == "north":
            facing = bool(pin_ys) and max(pin_ys) <= box.yMin() + dbu
            front = (box.yMin() - round(depth * dbu), box.yMin())
        else:
            facing = bool(pin_ys) and min(pin_ys) >= box.yMax() - dbu
            front = (box.yMax(), box.yMax() + round(depth * dbu))
        check(facing, f"{name} signal pins face the core ({'south' if edge == 'north' else 'north'})")
        blocking = [other.getName() for other, other_box in zip(srams, boxes) if other is not inst
                    and other_box.xMin() < box.xMax() and other_box.xMax() > box.xMin()
                    and other_box.yMin() < front[1] and other_box.yMax() > front[0]]
        check(not blocking and front[0] >= core.yMin() and front[1] <= core.yMax(),
              f"{name} has {depth:.0f} um of open core in front of its pins ({', '.join(blocking) or 'clear'})")
    return boxes


def check_keepouts(block, settings, sram_boxes):
    halo = float(setting(settings, "sram_halo")) * block.getDbUnitsPerMicron()
    crowded = 0
    for row in block.getRows():
        row_box = row.getBBox()
        for box in sram_boxes:
            if (row_box.xMin() < box.xMax() + halo - 1 and row_box.xMax() > box.xMin() - halo + 1
                    and row_box.yMin() < box.yMax() + halo - 1 and row_box.yMax() > box.yMin() - halo + 1):
                crowded += 1
    check(crowded == 0, f"no row within the SRAM halo ({crowded} rows)")


def check_port_pins(block, sram_boxes):
    core = block.getCoreArea()
    die = block.getDieArea()
    middle = (die.xMin() + die.xMax()) / 2
    north_east = max((box.xMax() for box in sram_boxes if box.yMax() >= core.yMax() - 1), default=core.xMin())
    south_east = max((box.xMax() for box in sram_boxes if box.yMin() <= core.yMin() + 1), default=core.xMin())
    rules = [
        ("map_tx_", "north"), ("map_rx_", "north"), ("tm_", "south"), ("cfg_", "south"), ("cnt_", "south"),
        ("bist_", "south"), ("rst_n", "south"), ("scan_", "south"), ("clk", "south"),
    ]
    misses = []
    spans = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        side, along = pin_side(block, bterm)
        expected = next((want for prefix, want in rules if name.startswith(prefix)), None)
        if side is None or side != expected:
            misses.append(f"{name} on {side}, wants {expected}")
            continue
        group = next(prefix for prefix in ("map_tx_", "map_rx_", "tm_tx_", "tm_rx_", "") if name.startswith(prefix))
        spans.setdefault(group, []).append(along)
        if side == "north" and along <= north_east:
            misses.append(f"{name} over the north SRAMs")
        if side == "south" and name != "clk" and along <= south_east:
            misses.append(f"{name} under the south SRAM")
        spine = name.startswith(("cfg_", "cnt_", "bist_", "rst_n", "scan_"))
        if spine and along > middle:
            misses.append(f"{name} east of the middle of the south edge")
        if name.startswith("tm_") and along < middle:
            misses.append(f"{name} west of the middle of the south edge")
    if spans.get("map_tx_") and spans.get("map_rx_") and max(spans["map_tx_"]) > min(spans["map_rx_"]):
        misses.append("map_tx pins reach east of the map_rx pins")
    if spans.get("tm_tx_") and spans.get("tm_rx_") and max(spans["tm_tx_"]) > min(spans["tm_rx_"]):
        misses.append("tm_tx pins reach east of the tm_rx pins")
    check(not misses, f"pin sides and spans ({len(misses)} misses{': ' + '; '.join(misses[:5]) if misses else ''})")
    sides = {pin_side(block, bterm)[0] for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")}
    check(not sides & {"west", "east", "inside", None}, "no signal pins on the west and east edges")


def check_partition_row(block, settings):
    check(float(setting(settings, "partition_channel")) <= MAX_PARTITION_CHANNEL_UM,
          f"partition channel setting {setting(settings, 'partition_channel')} um is at most {MAX_PARTITION_CHANNEL_UM:.0f}")
    boxes = sorted((inst.getBBox() for inst in block.getInsts() if inst.getMaster().getName() == "pos_port"),
                   key=lambda box: box.xMin())
    check(len({box.yMin() for box in boxes}) == 1, "partitions in one row")
    for left, right in zip(boxes, boxes[1:]):
        channel = microns(block, right.xMin() - left.xMax())
        check(0 < channel <= MAX_PARTITION_CHANNEL_UM, f"channel of {channel:.1f} um between partitions")
    if boxes:
        spine = microns(block, boxes[0].yMin() - block.getCoreArea().yMin())
        check(spine >= float(setting(settings, "spine_height")) - 1.0, f"spine of {spine:.1f} um south of the partitions")
    unplaced = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
    check(not unplaced, f"every instance placed ({len(unplaced)} not)")


def check_top_pins(block):
    die = block.getDieArea()
    misses = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        side, along = pin_side(block, bterm)
        scan = re.match(r"scan_(?:in|out)\[(\d+)\]$", name)
        partition_scan = scan is not None and int(scan.group(1)) < 16
        if re.match(r"map\d_", name):
            expected = "north"
        elif partition_scan:
            expected = "south"
        elif re.match(r"tm\d_", name) or name == "clk":
            expected = "south"
        elif name.startswith("nb_in_"):
            expected = "west"
        elif name.startswith("nb_out_"):
            expected = "east"
        else:
            expected = "west"
        if side != expected:
            misses.append(f"{name} on {side}, wants {expected}")
        match = re.match(r"(?:map|tm)(\d)_", name)
        port = int(match.group(1)) if match else (int(scan.group(1)) // 4 if partition_scan else None)
        if port is not None and side == expected:
            if not port * die.dx() / 4 <= along <= (port + 1) * die.dx() / 4:
                misses.append(f"{name} outside partition {port}'s quarter")
    check(not misses, f"pin sides ({len(misses)} misses{': ' + '; '.join(misses[:5]) if misses else ''})")
    blocks = [inst for inst in block.getInsts() if inst.getMaster().getName() == "pos_port"]
    check(len(blocks) == 4, f"four partitions ({len(blocks)} found)")


def check_routing(block, settings, level):
    layer = setting(settings, "max_routing_layer")
    check(layer == TOP_ROUTING_LAYER[level], f"top routing layer setting {layer} is {TOP_ROUTING_LAYER[level]}")
    limit = block.getTech().findLayer(TOP_ROUTING_LAYER[level]).getRoutingLevel()
    high = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer().getRoutingLevel() > limit:
                    high.append(bterm.getName())
    check(not high, f"signal pins at or below {TOP_ROUTING_LAYER[level]} ({len(high)} above)")


def buffered_nets(net):
    """The net and every net that buffers repeat from it."""
    found = [net]
    for current in found:
        for iterm in current.getITerms():
            if iterm.isInputSignal() and iterm.getInst().getMaster().getName().startswith("sg13g2_buf_"):
                output = iterm.getInst().findITerm("X").getNet()
                if output is not None and output not in found:
                    found.append(output)
    return found


def through_buffers(net):
    """The input pins that a net reaches, through any buffers that repair placed on it."""
    return [iterm for reached in buffered_nets(net) for iterm in reached.getITerms() if iterm.isInputSignal()
            and not iterm.getInst().getMaster().getName().startswith("sg13g2_buf_")]


def clock_root(inst):
    """The port that clocks a register, traced back through clock gates and buffers."""
    iterm = inst.findITerm("CLK")
    for _ in range(64):
        net = iterm.getNet() if iterm is not None else None
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if not drivers:
            return None
        driver = drivers[0].getInst()
        iterm = driver.findITerm("CLK") or driver.findITerm("A")
    return None


SYNCHRONIZER_FIRST_STAGE = re.compile(r"\.stage1(\\?\[\d+\\?\])?_reg$")


def check_scan(block, settings, level):
    count = int(setting(settings, "scan_chains"))
    check(count == SCAN_CHAINS[level], f"scan chain setting {count} is {SCAN_CHAINS[level]}")
    scan_registers = {inst.getName() for inst in block.getInsts() if inst.findITerm("SCD") is not None}
    visited = set()
    chains = 0
    for bterm in block.getBTerms():
        match = re.match(r"scan_in\[(\d+)\]$", bterm.getName())
        if not match or bterm.getNet() is None:
            continue
        net = bterm.getNet()
        length = 0
        roots = set()
        while True:
            reached = through_buffers(net)
            loads = [iterm for iterm in reached if iterm.getMTerm().getName() == "SCD"]
            if len(loads) != 1:
                break
            inst = loads[0].getInst()
            if inst.getName() in visited:
                break
            visited.add(inst.getName())
            roots.add(clock_root(inst))
            if SYNCHRONIZER_FIRST_STAGE.search(inst.getName()):
                check(False, f"{inst.getName()} is a synchronizer's first stage on a chain")
            length += 1
            net = inst.findITerm("Q").getNet()
            if net is None:
                break
        outputs = []
        if net is not None:
            for reached_net in buffered_nets(net):
                outputs += [term.getName() for term in reached_net.getBTerms() if term.getName().startswith("scan_out[")]
        if length and outputs:
            chains += 1
            print(f"      chain {bterm.getName()} to {outputs[0]}: {length} registers")
            check(len(roots) == 1 and None not in roots, f"chain {bterm.getName()} on one clock ({sorted(map(str, roots))})")
    check(chains == SCAN_CHAINS[level], f"{chains} stitched chains, target {SCAN_CHAINS[level]}")
    check(visited == scan_registers and scan_registers,
          f"every scan register on a chain ({len(visited)} of {len(scan_registers)})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(SCAN_CHAINS))
    parser.add_argument("--odb", required=True)
    parser.add_argument("--settings", required=True)
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    if not os.path.isfile(arguments.odb):
        raise FileNotFoundError(arguments.odb)
    database = odb.dbDatabase.create()
    if odb.read_db(database, arguments.odb) is None or database.getChip() is None:
        raise RuntimeError(f"cannot read {arguments.odb}")
    block = database.getChip().getBlock()

    if arguments.level == "pos_port":
        check_outline(block, settings, arguments.level)
    else:
        check_partition_row(block, settings)
    check_routing(block, settings, arguments.level)
    if arguments.level == "pos_port":
        sram_boxes = check_srams(block, settings)
        check_keepouts(block, settings, sram_boxes)
        check_port_pins(block, sram_boxes)
    else:
        check_top_pins(block)
    check_scan(block, settings, arguments.level)

    print(f"{len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:  # an unreadable input fails the check
        print(f"MISS  check could not run: {error!r}")
        sys.exit(2)
