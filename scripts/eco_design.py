#!/usr/bin/env python3
"""Point a patched copy's design.json at the copy's own files."""
import json
import os
import sys

if len(sys.argv) != 2:
    sys.exit("usage: eco_design.py COPY_FOLDER")
copy = sys.argv[1].rstrip("/")
path = os.path.join(copy, "design.json")
design = json.load(open(path))


def moved(name):
    target = os.path.join(copy, name)
    if not os.path.exists(target):
        sys.exit(f"eco_design: {name} is not in {copy}")
    return target


# Rewrite every file path that the copy holds
design["files"] = [moved(name) for name in design["files"]]
design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
design["model"] = moved(design["model"])
with open(path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
print(f"eco_design: {path} names {len(design['files'])} design and {len(design['bench']['files'])} bench files of the copy")
