#!/usr/bin/env python3
# ------------------------------------------------------------------
# copy_design.py
# Design description of the patched copy
# ------------------------------------------------------------------
"""Writes the patched copy's design.json with its RTL, bench and model
paths moved into the copy. Paths stay relative to the project's root,
where sign-off runs; the bench's test inputs and the flow settings
stay the project's own."""

import json
import sys


def main():
    source, copy_root, target = sys.argv[1:4]
    with open(source) as handle:
        design = json.load(handle)

    moved = lambda path: f"{copy_root}/{path}"
    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
    design["model"] = moved(design["model"])

    with open(target, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
