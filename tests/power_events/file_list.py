#!/usr/bin/env python3
# ====================================================================
# file_list.py
# Source list of one RTL copy with the event bench
# ====================================================================
"""Writes the simulator's file list: the kit's models, the RTL of a copy
in the order of its design description, and the bench files."""

import argparse
import json
import os
import sys

# The bench files include the part's header from this checkout's rtl/,
# whichever RTL copy they run against, since an older copy has none
PART_HEADER_FOLDER = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "rtl")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="design description holding the RTL files in order")
    parser.add_argument("root", help="folder that the RTL paths of the description start from")
    parser.add_argument("output", help="file list to write")
    parser.add_argument("--models", nargs="*", default=[], help="kit models, first in the list")
    parser.add_argument("--bench", nargs="+", required=True, help="bench files, last in the list")
    parser.add_argument("--define", action="append", default=[], help="macro for every file")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    rtl = design.get("files", [])
    if not rtl:
        sys.exit(f"{args.design} lists no RTL files")

    lines = [f"+define+{name}" for name in args.define + (design.get("defines") or [])]
    folders = [os.path.join(args.root, name) for name in design.get("inc") or []]
    for folder in dict.fromkeys(os.path.abspath(path) for path in folders + [PART_HEADER_FOLDER]):
        lines.append(f"+incdir+{folder}")
    sources = args.models + [os.path.join(args.root, name) for name in rtl] + args.bench
    for path in sources:
        if not os.path.isfile(path):
            sys.exit(f"missing source {path}")
        lines.append(os.path.abspath(path))

    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
