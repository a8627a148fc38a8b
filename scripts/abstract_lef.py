#!/usr/bin/env python3
import re
import sys

# OBSTRUCTIONS
# The abstract's own blockages stop 2.4 um inside the outline, where the
# partition's cells end, and the top's wires then ran into the partition's rails
# at its edges. Metal1 to Metal5 are blocked over the whole outline instead.
# TopMetal1 holds only the supply straps, which are pins, and its blockage would
# keep the top's grid from redrawing them, so it is dropped.
path = sys.argv[1]
with open(path) as handle:
    text = handle.read()
obstruction = re.search(r"^  OBS\n(.*?)^  END\n", text, re.S | re.M)
if not obstruction:
    sys.exit(f"{path}: no OBS section")
if "LAYER TopMetal1 ;" not in obstruction.group(1):
    sys.exit(f"{path}: no TopMetal1 blockage to drop")
size = re.search(r"^  SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
if not size:
    sys.exit(f"{path}: no SIZE")
outline = f"     RECT 0 0 {size.group(1)} {size.group(2)} ;\n"
blocked = "".join(f"    LAYER {layer} ;\n{outline}" for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5"))
with open(path, "w") as handle:
    handle.write(text[:obstruction.start(1)] + blocked + text[obstruction.end(1):])
