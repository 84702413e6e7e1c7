# ============================================================================
# layout_picture.py    PNG of the routed layout from its GDS
# ============================================================================

import sys

import klayout.lay as lay

WIDTH = 1600


def main(gds_path, layer_properties, png_path):
    view = lay.LayoutView()
    view.load_layout(gds_path, True)
    view.load_layer_props(layer_properties)
    view.max_hier()
    box = view.cellview(0).layout().top_cell().dbbox()
    height = int(WIDTH * box.height() / box.width())
    view.zoom_box(box)
    view.save_image(png_path, WIDTH, height)


if __name__ == "__main__":
    main(*sys.argv[1:4])
