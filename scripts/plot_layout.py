# ============================================================================
# plot_layout.py       Layout pictures from the GDS
# ============================================================================

# Run in KLayout:
#   klayout -zz -rd gds=FILE -rd lyp=FILE -rd png=FILE [-rd box=x0,y0,x1,y1] -r scripts/plot_layout.py
# The box is in microns. Without it the whole die is drawn.

import pya

view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(lyp)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

if "box" in globals():
    x0, y0, x1, y1 = (float(value) for value in box.split(","))
    view.zoom_box(pya.DBox(x0, y0, x1, y1))
    size = (1400, int(1400 * (y1 - y0) / (x1 - x0)))
else:
    view.zoom_fit()
    size = (1200, 1000)

view.save_image(png, *size)
print(f"plot_layout: {png} written, {size[0]} x {size[1]} pixels")
