#!/usr/bin/env python3
# ============================================================================
# layout_image.py
# Layout picture of a placed DEF, drawn by KLayout
# ============================================================================

import argparse
import os

import klayout.db as db
import klayout.lay as lay


# ----------------------------------------------------------------------------
# Layers drawn
# ----------------------------------------------------------------------------

# Without a layer map KLayout numbers the LEF layers itself, so they are
# chosen by name. Cell outlines show the placement, pins the port groups and
# M9 the supply mesh (outline only).
LAYERS = [
    ("boundary",      0xb8b8c8, 0),
    ("PLACEMENT_BLK", 0xffc0c0, 2),
    ("M9",            0x404040, 1),
    ("M4.PIN",        0x2060ff, 0),
    ("M5.PIN",        0x20a040, 0),
    ("M6.PIN",        0xff8000, 0),
    ("M7.PIN",        0xd02020, 0),
]


def read_layout(def_path, lef_paths):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lef_paths
    config.read_lef_with_def = False
    config.produce_cell_outlines = True
    config.cell_outline_layer = "boundary (235/0)"
    config.produce_via_geometry = False
    layout = db.Layout()
    layout.read(def_path, options)
    return layout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    layout = read_layout(args.def_path, args.lef)
    top = layout.top_cell()
    box = top.dbbox()

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.min_hier_levels = 0
    view.max_hier_levels = 1
    view.set_config("text-visible", "false")
    view.clear_layers()
    for name, colour, pattern in LAYERS:
        properties = lay.LayerProperties()
        properties.source = name
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = pattern
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.zoom_box(box)

    height = int(args.width * box.height() / box.width())
    os.makedirs(os.path.dirname(os.path.abspath(args.png)), exist_ok=True)
    view.save_image(args.png, args.width, height)


if __name__ == "__main__":
    main()
