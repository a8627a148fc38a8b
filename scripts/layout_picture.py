#!/usr/bin/env python3
"""Draws the placement of a DEF as a small PNG: die, partitions, SRAMs and standard cells."""
import argparse
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("png")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--width", type=int, default=1000)
args = parser.parse_args()

# MACRO SIZES
sizes = {}
for path in args.lef:
    text = open(path).read()
    for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S):
        sizes[name] = (float(width), float(height))

# PLACEMENT
text = open(args.def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
placed = re.findall(r"- \S+ (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", components)

# SHAPES BY KIND
picture = db.Layout()
picture.dbu = 0.01
cell = picture.create_cell("placement")
kinds = ["die", "partition", "cells", "sram"]
layers = {kind: picture.layer(number, 0) for number, kind in enumerate(kinds, 1)}
cell.shapes(layers["die"]).insert(db.DBox(*die))
for master, x, y, orient in placed:
    if master.startswith("RM_IHPSG13"):
        kind = "sram"
    elif master.startswith("mgi_"):
        kind = "partition"
    elif master.startswith("sg13g2_") and not master.startswith(("sg13g2_fill", "sg13g2_decap")):
        kind = "cells"
    else:
        continue
    width, height = sizes.get(master, (0.0, 0.0))
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    left, bottom = int(x) / units, int(y) / units
    cell.shapes(layers[kind]).insert(db.DBox(left, bottom, left + width, bottom + height))

# DRAW
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
# Dither 0 is a solid fill and 1 a hollow one.
colours = {"die": (0x000000, 1, 2), "partition": (0xa8d8a8, 0, 1), "cells": (0x2050a0, 0, 0), "sram": (0xc03030, 0, 1)}
for kind, (colour, dither, width) in colours.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{kinds.index(kind) + 1}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = dither
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
height = max(200, int(args.width * (die[3] - die[1]) / (die[2] - die[0])))
view.save_image(args.png, args.width, height)
