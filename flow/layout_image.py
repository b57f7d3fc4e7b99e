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
    shown = {30, 40, 50, 60, 70, 235}
    properties = view.begin_layers()
    while not properties.at_end():
        node = properties.current()
        if node.source_layer not in shown or node.source_datatype != 0:
            node.visible = False
        properties.next()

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
