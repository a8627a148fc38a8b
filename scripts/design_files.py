#!/usr/bin/env python3
import glob
import json
import sys

with open(sys.argv[1]) as handle:
    design = json.load(handle)
files = []
for pattern in design["files"]:
    matched = sorted(glob.glob(pattern)) if glob.has_magic(pattern) else [pattern]
    if not matched:
        sys.exit(f"{sys.argv[1]}: {pattern} matches no file")
    files.extend(name for name in matched if name not in files)
print(" ".join(files))
