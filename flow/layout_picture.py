# Layout picture

import pya

# Draw the final GDS with the platform's layer colours, every level of the hierarchy shown
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.load_layout(gds, True)
view.load_layer_props(layers)
view.max_hier()

# Show only the metal layers, each in a colour of its own, so that the routing and the power grid
# are seen rather than the cells' insides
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
        node.dither_pattern = 2
    iterator.next()
view.zoom_fit()

# Save a picture small enough for the README
view.save_image(picture, int(width), int(height))
print(f"layout picture: wrote {picture}")
