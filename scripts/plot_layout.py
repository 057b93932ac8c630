# ============================================================================
# plot_layout.py       Layout pictures from the GDS
# ============================================================================

# Run in KLayout:
#   klayout -zz -rd gds=FILE -rd lyp=FILE -rd png=FILE [-rd box=x0,y0,x1,y1]
#           [-rd layers=L/D,L/D,...] -r scripts/plot_layout.py
# The box is in microns. Without it the whole die is drawn. With a layer
# list only those layers are shown, so that the wiring is not hidden under
# the threshold-voltage and boundary layers.

import pya

view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(lyp)
view.max_hier()

# Colours for the shown layers, in the order of the list
PALETTE = [0x1f5fd0, 0xd03020, 0x20a040, 0xe08a00, 0x8a30c0, 0x00a0b0, 0x404040, 0x808000]

if "layers" in globals():
    order = [tuple(int(part) for part in entry.split("/")) for entry in layers.split(",")]
    shown = set(order)
    found = set()
    node = view.begin_layers()
    while not node.at_end():
        props = node.current()
        key = (props.source_layer, props.source_datatype)
        props.visible = key in shown
        if key in shown:
            colour = PALETTE[order.index(key) % len(PALETTE)]
            props.fill_color = colour
            props.frame_color = colour
            props.dither_pattern = 1
        found |= {key} & shown
        view.set_layer_properties(node, props)
        node.next()
    missing = shown - found
    if missing:
        raise RuntimeError(f"plot_layout: layers not in the properties: {sorted(missing)}")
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
