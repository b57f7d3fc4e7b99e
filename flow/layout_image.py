# Nantong-ACQ layout picture
# Run as: klayout -zz -rd gds_file=GDS -rd layer_file=LYP -rd image_file=PNG -rd width=800 -r flow/layout_image.py

import sys

import pya


def picture():
    # Load the layout with the platform's colours
    view = pya.LayoutView()
    view.load_layout(gds_file, True)
    view.load_layer_props(layer_file)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")

    # Show the routing layers M3 to M7 and the die outline only
    # The cells' own layers, M1, the M2 rails, the vias and the cell boundaries cover the die at this
    # size, and the M8 and M9 straps would cover everything below them.
    # Each shown layer is drawn solid in a colour of its own, since the platform's pale hatching fades
    # at this scale.
    shown = {30: 0xd62728, 40: 0x1f77b4, 50: 0x2ca02c, 60: 0xff7f0e, 70: 0x9467bd, 235: 0x000000}
    properties = view.begin_layers()
    while not properties.at_end():
        node = properties.current()
        if node.source_layer not in shown or node.source_datatype != 0:
            node.visible = False
        else:
            node.fill_color = shown[node.source_layer]
            node.frame_color = shown[node.source_layer]
            # Solid fill for the metals, the die outline as a frame only
            node.dither_pattern = 1 if node.source_layer == 235 else 0
        properties.next()
    view.set_config("cell-box-visible", "false")

    # Show one level of cells under the routing
    view.max_hier_levels = 1
    view.min_hier_levels = 0
    view.zoom_fit()

    # Save the picture at the requested width
    box = view.active_cellview().layout().top_cell().dbbox()
    pixels = int(width)
    height = max(1, round(pixels * box.height() / box.width()))
    view.save_image(image_file, pixels, height)
    print(f"layout_image: wrote {image_file}, {pixels} x {height} pixels")
    return 0


sys.exit(picture())
