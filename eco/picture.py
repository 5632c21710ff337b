# Layout picture with the ECO's cells marked

import re
import pya

# Read the ECO's cells and their outlines from the DEF
marked = re.compile(r"eco11_|lost_pending|status_data\[81\]|lock_lost")
units = 1000.0
boxes = []
with open(def_file) as handle:
    for line in handle:
        match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = float(match.group(1))
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
        if match and marked.search(match.group(1).replace("\\", "")):
            boxes.append((match.group(2), int(match.group(3)) / units, int(match.group(4)) / units))
print(f"layout picture: {len(boxes)} ECO cells marked")

# Draw the metal layers as for 1.0, dimmed, with the ECO's cells on a layer of their own
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
index = view.load_layout(gds, True)
view.load_layer_props(layers)
view.max_hier()
layout = view.cellview(index).layout()
top = view.cellview(index).cell
marker_layer = layout.layer(pya.LayerInfo(250, 0))
size = 1.5
for _, x, y in boxes:
    top.shapes(marker_layer).insert(pya.DBox(x - size, y - size, x + size + 1.0, y + size + 0.27))
colours = [0x1f77b4, 0x2ca02c, 0xff7f0e, 0xd62728, 0x9467bd, 0x444444, 0x8c564b]
metals = [int(number) for number in shown.split(",")]
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    node.visible = node.source_layer in metals and node.source_datatype == 0
    if node.visible:
        colour = colours[metals.index(node.source_layer) % len(colours)]
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 12
    iterator.next()
marker = pya.LayerPropertiesNode()
marker.source = "250/0"
marker.fill_color = 0xff0000
marker.frame_color = 0xff0000
marker.dither_pattern = 0
marker.width = 2
view.insert_layer(view.end_layers(), marker)
view.zoom_fit()

# Save a picture small enough for the README
view.save_image(picture, int(width), int(height))
print(f"layout picture: wrote {picture}")
