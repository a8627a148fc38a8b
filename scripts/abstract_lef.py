#!/usr/bin/env python3
import re
import sys

# The partition's TopMetal1 holds its supply straps and nothing else, and every
# strap is a pin. The abstract blocks the whole layer, which would keep the top's
# grid from redrawing the straps over the pins, so that blockage is dropped.
path = sys.argv[1]
with open(path) as handle:
    text = handle.read()
obstruction = re.search(r"^  OBS\n(.*?)^  END\n", text, re.S | re.M)
if not obstruction:
    sys.exit(f"{path}: no OBS section")
kept = re.sub(r"    LAYER TopMetal1 ;\n(     RECT [^\n]*\n)+", "", obstruction.group(1))
if kept == obstruction.group(1):
    sys.exit(f"{path}: no TopMetal1 blockage to drop")
with open(path, "w") as handle:
    handle.write(text[:obstruction.start(1)] + kept + text[obstruction.end(1):])
