import os
import sys

import pya

# INPUTS
# klayout -zz -r flow/stream.py -rd def=... -rd top=... -rd lefs="..." -rd gds="..." -rd out=...
# The LEF files and the layer map are given with absolute paths: the technology file would look
# for them beside the DEF, and a layout streamed without them loses its vias with only a warning.
arguments = {name: globals().get(name, "") for name in ("def", "top", "lefs", "gds", "out")}
missing = [name for name, value in arguments.items() if not value]
if missing:
    print(f"stream: missing arguments {missing}")
    sys.exit(2)
lefs = [os.path.abspath(path) for path in arguments["lefs"].split()]
libraries = [os.path.abspath(path) for path in arguments["gds"].split()]
for path in [arguments["def"]] + lefs + libraries:
    if not os.path.isfile(path):
        print(f"stream: {path} is missing")
        sys.exit(2)

# DEF WITH THE KIT'S LAYER MAP
technology = pya.Technology()
technology.load(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map")
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(arguments["def"], options)
top = layout.cell(arguments["top"])
if top is None:
    print(f"stream: no cell {arguments['top']} in the DEF")
    sys.exit(1)

# CELL LAYOUTS
# The DEF reader leaves each cell as its LEF outline: those are emptied and the libraries'
# own layouts read over them. Vias and the DEF's metal fill are the DEF's own.
cleared = set()
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_") or cell.name.endswith("_DEF_FILL"):
        continue
    cell.clear()
    cleared.add(cell.name)
for path in libraries:
    layout.read(path)

# TOP CELL ALONE
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(arguments["top"]).copy_tree(top)
errors = 0
# A cell that the DEF places must have come back from a library; cells inside a library's own
# layouts may be empty there.
for cell in result.each_cell():
    if cell.is_empty() and cell.name in cleared:
        print(f"stream: cell {cell.name} has no layout")
        errors += 1
    if cell.name != arguments["top"] and cell.parent_cells() == 0:
        print(f"stream: orphan cell {cell.name}")
        errors += 1
vias = sum(1 for cell in result.each_cell() if cell.name.startswith("VIA"))
print(f"stream: {result.cells()} cells, {vias} via cells, {errors} errors")
if errors or vias == 0:
    sys.exit(1)
result.write(arguments["out"])
print(f"stream: wrote {arguments['out']}")
