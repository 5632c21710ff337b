# Layout picture

import pya

# Draw the final GDS with the platform's layer colours, every level of the hierarchy shown
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, True)
view.load_layer_props(layers)
view.max_hier()
view.zoom_fit()

# Save a picture small enough for the README
view.save_image(picture, int(width), int(height))
print(f"layout picture: wrote {picture}")
