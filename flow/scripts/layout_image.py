#!/usr/bin/env python3
# ============================================================================
# layout_image.py
# Placement picture, cells coloured by unit
# ============================================================================

import argparse
import os

import klayout.lay as lay

# ----------------------------------------------------------------------------
# Colours
# ----------------------------------------------------------------------------

BACKGROUND = 0xffffffff
CORE       = 0xffeeeeee
MACRO      = 0xff404040
PIN        = 0xffd00000
OTHER      = 0xffa0a0a0

UNIT_COLOURS = [
    ("u_footprint",      0xff1f77b4),
    ("u_sequencer",      0xffff7f0e),
    ("u_pixel_port",     0xff8c564b),
    ("u_config",         0xff9467bd),
    ("u_texel_return",   0xffe377c2),
    ("u_result_port",    0xff17becf),
    ("u_pass_through",   0xffbcbd22),
    ("lane\\[0\\]",      0xff2ca02c),
    ("lane\\[1\\]",      0xffd62728),
    ("lane\\[2\\]",      0xff7f7f7f),
]


def colour_of(unit):
    for prefix, colour in UNIT_COLOURS:
        if unit.startswith(prefix):
            return colour
    return OTHER


# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Placement picture from the dump of reports.tcl")
    parser.add_argument("--dump", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=600)
    args = parser.parse_args()

    with open(args.dump) as handle:
        rows = [line.split() for line in handle if line.strip()]
    die = next([float(value) for value in row[1:5]] for row in rows if row[0] == "die")
    core = next([float(value) for value in row[1:5]] for row in rows if row[0] == "core")

    scale = args.width / (die[2] - die[0])
    height = int(round((die[3] - die[1]) * scale))
    image = lay.PixelBuffer(args.width, height)
    image.fill(BACKGROUND)

    def paint(box, colour):
        lx = max(0, int((box[0] - die[0]) * scale))
        ux = min(args.width - 1, int((box[2] - die[0]) * scale))
        ly = max(0, int((box[1] - die[1]) * scale))
        uy = min(height - 1, int((box[3] - die[1]) * scale))
        for x in range(lx, ux + 1):
            for y in range(ly, uy + 1):
                image.set_pixel(x, height - 1 - y, colour)

    paint(core, CORE)
    for row in rows:
        if row[0] == "cell":
            x, y = float(row[2]), float(row[3])
            paint([x, y, x, y], colour_of(row[1]))
    for row in rows:
        if row[0] == "macro":
            paint([float(value) for value in row[1:5]], MACRO)
        elif row[0] == "pin":
            x, y = float(row[1]), float(row[2])
            paint([x - 0.5, y - 0.5, x + 0.5, y + 0.5], PIN)

    os.makedirs(os.path.dirname(os.path.abspath(args.png)), exist_ok=True)
    image.write_png(args.png)


if __name__ == "__main__":
    main()
