import os
import pya

# UNIT COLOURS
colours = {
    "macro": 0x808080, "u_tx_realign": 0xd62728, "u_tx_crc": 0xff7f0e, "u_tx_expander": 0xbcbd22,
    "u_tx_sched": 0x8c564b, "u_tx_ingress": 0xe377c2, "u_tx_fifo": 0x7f7f7f, "u_tx_scrambler": 0x9467bd,
    "u_tx_map_if": 0x9467bd, "u_rx": 0x1f77b4, "u_port": 0x2ca02c, "other": 0xc7c7c7,
}

def group(unit):
    if unit.startswith("u_rx_"):
        return "u_rx"
    if unit.startswith("u_port") or unit.startswith("u_nb") or unit.startswith("u_apb") or unit.startswith("u_mbist"):
        return "u_port"
    return unit if unit in colours else "other"

# BOXES
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("TOP")
layers = {name: layout.layer(index, 0) for index, name in enumerate(colours, start=1)}
outline = layout.layer(100, 0)
with open(os.environ["BOXES"]) as boxes:
    for line in boxes:
        fields = line.split()
        if fields[0] == "die":
            scale = 1000.0 / float(fields[5])
            x1, y1, x2, y2 = (int(int(value) * scale) for value in fields[1:5])
            top.shapes(outline).insert(pya.Box(x1, y1, x2, y2))
            continue
        x1, y1, x2, y2 = (int(int(value) * scale) for value in fields[1:5])
        top.shapes(layers[group(fields[0])]).insert(pya.Box(x1, y1, x2, y2))

# DRAW
view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
for name, index in [("outline", outline)] + list(layers.items()):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layout.get_info(index).layer}/0"
    colour = colours.get(name, 0x000000)
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    if name == "outline":
        properties.fill_color = 0xffffff
        properties.frame_color = 0x000000
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["PNG"], int(os.environ.get("WIDTH", "900")), int(os.environ.get("HEIGHT", "600")))
