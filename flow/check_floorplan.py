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
            match = pattern.match(line.strip())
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
    utilization = used / (core.dx() * core.dy())
    check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
          f"utilization {100 * utilization:.1f}% within {100 * UTILIZATION_TOLERANCE:.0f} points of "
          f"{100 * UTILIZATION:.0f}%")
    unplaced = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
    check(not unplaced, f"every instance placed ({len(unplaced)} not)")


def check_srams(block, settings):
    core = block.getCoreArea()
    srams = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("RM_IHPSG13")]
    check(len(srams) == 3, f"three SRAMs ({len(srams)} found)")
    check(setting(settings, "sram_orientation") == SRAM_ORIENTATION,
          f"SRAM orientation setting {setting(settings, 'sram_orientation')} is {SRAM_ORIENTATION} (DEF FS)")
    check(float(setting(settings, "sram_channel")) >= MIN_SRAM_CHANNEL_UM,
          f"SRAM channel setting {setting(settings, 'sram_channel')} um is at least {MIN_SRAM_CHANNEL_UM:.0f}")
    check(float(setting(settings, "sram_halo")) > 0, f"SRAM halo setting {setting(settings, 'sram_halo')} um")
    boxes = []
    for inst in srams:
        box = inst.getBBox()
        boxes.append((box, inst))
        check(inst.getOrient() == SRAM_ORIENTATION, f"{inst.getName()} orientation {inst.getOrient()} is {SRAM_ORIENTATION}")
        check(box.xMin() - core.xMin() <= block.getDbUnitsPerMicron(),
              f"{inst.getName()} against the west edge ({microns(block, box.xMin() - core.xMin()):.2f} um off)")
        pin_ys = []
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            pin_box = iterm.getBBox()
            pin_ys.append((pin_box.yMin() + pin_box.yMax()) / 2)
        north = bool(pin_ys) and min(pin_ys) >= box.yMax() - block.getDbUnitsPerMicron()
        check(north, f"{inst.getName()} signal pins on its north edge")
    boxes.sort(key=lambda item: item[0].yMin())
    for index, (box, inst) in enumerate(boxes):
        limit = boxes[index + 1][0].yMin() if index + 1 < len(boxes) else core.yMax()
        channel = microns(block, limit - box.yMax())
        check(channel >= MIN_SRAM_CHANNEL_UM, f"{inst.getName()} has {channel:.1f} um north of it")
    if boxes:
        middle = (boxes[0][0].yMin() + boxes[-1][0].yMax()) / 2
        off = microns(block, abs(middle - (core.yMin() + core.yMax()) / 2))
        check(off <= 0.05 * microns(block, core.dy()), f"SRAM column {off:.1f} um from the middle of the height")
    return [item[0] for item in boxes]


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
    for box in sram_boxes:
        covered = [blockage for blockage in block.getBlockages()
                   if blockage.getMaxDensity() > 0 and blockage.getBBox().yMin() >= box.yMax()
                   and blockage.getBBox().yMin() <= box.yMax() + halo + block.getDbUnitsPerMicron()
                   and blockage.getBBox().xMin() <= box.xMin() + halo]
        check(bool(covered), f"partial blockage over the channel north of the SRAM at y {microns(block, box.yMax()):.1f}")


def regions(block):
    """Unit regions that the placement kept on the block after global placement, in database units."""
    found = {}
    for prop in odb.dbProperty_getProperties(block):
        if prop.getName().startswith("region "):
            text = odb.dbStringProperty.find(block, prop.getName()).getValue()
            found[prop.getName().split()[1]] = [round(float(value) * block.getDbUnitsPerMicron()) for value in text.split()]
    return found


def check_port_pins(block, sram_boxes):
    column_east = max((box.xMax() for box in sram_boxes), default=block.getCoreArea().xMin())
    columns = regions(block)
    rules = [
        ("map_tx_", "north"), ("map_rx_", "north"), ("tm_", "south"), ("cfg_", "south"), ("cnt_", "south"),
        ("bist_", "south"), ("rst_n", "south"), ("scan_", "south"), ("clk", "south"),
    ]
    misses = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        side, along = pin_side(block, bterm)
        expected = next((want for prefix, want in rules if name.startswith(prefix)), None)
        if side is None or side != expected:
            misses.append(f"{name} on {side}, wants {expected}")
            continue
        spine = name.startswith(("cfg_", "cnt_", "bist_", "rst_n", "scan_"))
        if spine and along > column_east:
            misses.append(f"{name} east of the SRAM column")
        if name.startswith(("map_tx_", "tm_tx_")) and "tx_column" in columns:
            column = columns["tx_column"]
            if not column[0] <= along <= column[2]:
                misses.append(f"{name} outside the TX column")
        if name.startswith(("map_rx_", "tm_rx_")) and "rx_column" in columns:
            column = columns["rx_column"]
            if not column[0] <= along <= column[2]:
                misses.append(f"{name} outside the RX column")
    check(not misses, f"pin sides and spans ({len(misses)} misses{': ' + '; '.join(misses[:5]) if misses else ''})")
    sides = {pin_side(block, bterm)[0] for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")}
    check(not sides & {"west", "east", "inside", None}, "no signal pins on the west and east edges")
    for name in ("tx_column", "rx_column", "expander"):
        check(name in columns, f"region {name} present")
    if "tx_column" in columns and "rx_column" in columns:
        core = block.getCoreArea()
        tx, rx = columns["tx_column"], columns["rx_column"]
        check(tx[0] >= column_east and tx[1] <= core.yMin() and tx[3] >= core.yMax(),
              "TX column east of the SRAMs at full height")
        check(rx[2] >= core.xMax() and rx[1] <= core.yMin() and rx[3] >= core.yMax(),
              "RX column on the east edge at full height")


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
        if re.match(r"map\d_", name):
            expected = "north"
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
        if match and side == expected:
            port = int(match.group(1))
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
