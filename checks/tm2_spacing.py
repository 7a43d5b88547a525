# ------------------------------------------------------------------
# tm2_spacing.py
# TopMetal2 wide-line spacing (TM2.bR) on a GDS
# ------------------------------------------------------------------

import argparse
import os
import sys

import klayout.db as db

# TM2.bR: 5 um between lines where one is wider than 5 um and they
# run side by side for over 50 um
MIN_SPACE_UM = 5.0
WIDE_UM = 5.0
RUN_UM = 50.0
# Neighbours up to this far are measured and reported
SEARCH_UM = 20.0


def fail(text):
    print(f"FAIL tm2_spacing: {text}")
    sys.exit(1)


def topmetal2_layer():
    """Drawing layer and datatype of TopMetal2 from the kit's layer map"""
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        fail("PDK_ROOT is not set")
    path = os.path.join(pdk_root, "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.map")
    try:
        with open(path) as layer_map:
            for line in layer_map:
                fields = line.split()
                if len(fields) == 4 and fields[0] == "TopMetal2" and "NET" in fields[1].split(","):
                    return int(fields[2]), int(fields[3])
    except OSError as error:
        fail(f"cannot read the layer map: {error}")
    fail(f"no TopMetal2 drawing layer in {path}")


parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--top", help="top cell, if the file has several")
args = parser.parse_args()

layer, datatype = topmetal2_layer()

# ==================================================================
# Layout
# ==================================================================

if not os.path.isfile(args.gds):
    fail(f"no file {args.gds}")
layout = db.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    fail(f"cannot read {args.gds}: {error}")

if args.top:
    top = layout.cell(args.top)
    if top is None:
        fail(f"no cell {args.top} in {args.gds}")
else:
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{len(tops)} top cells in {args.gds}, name one with --top")
    top = tops[0]
if top.bbox().empty():
    fail(f"cell {top.name} is empty")

dbu = layout.dbu
print(f"layout   {args.gds}, cell {top.name}, {top.dbbox().width():.1f} x {top.dbbox().height():.1f} um")
print(f"layer    TopMetal2 {layer}/{datatype}")

# ==================================================================
# Lines
# ==================================================================

index = layout.find_layer(layer, datatype)
metal = db.Region() if index is None else db.Region(top.begin_shapes_rec(index))
metal.merge()

# Opening by half the width keeps the parts wider than 5 um
half = round(WIDE_UM / 2 / dbu)
wide = metal.sized(-half).sized(half)
wide_edges = wide.edges()

print(f"shapes   {metal.count()} merged, {wide.count()} with parts wider than {WIDE_UM:g} um")

# ==================================================================
# Spacing
# ==================================================================

# Every facing pair with a parallel run of over 50 um, kept where at
# least one side belongs to a wide line
pairs = metal.space_check(
    round(SEARCH_UM / dbu), False, db.Metrics.Projection, None, round(RUN_UM / dbu) + 1, None
)


def on_wide_line(edge):
    return not (db.Edges(edge) & wide_edges).is_empty()


measured = []
for pair in pairs.each():
    if on_wide_line(pair.first) or on_wide_line(pair.second):
        run = min(pair.first.length(), pair.second.length())
        measured.append((pair.distance() * dbu, run * dbu, pair.bbox()))
measured.sort(key=lambda item: item[0])

violations = [item for item in measured if item[0] < MIN_SPACE_UM - dbu / 2]
for space, run, box in violations[:20]:
    print(
        f"  space {space:6.3f} um, run {run:7.1f} um at "
        f"({box.left * dbu:.1f}, {box.bottom * dbu:.1f}) to ({box.right * dbu:.1f}, {box.top * dbu:.1f})"
    )
if len(violations) > 20:
    print(f"  and {len(violations) - 20} more")

if measured:
    closest = f"closest {measured[0][0]:.3f} um"
else:
    closest = f"no wide line with a neighbour within {SEARCH_UM:g} um over {RUN_UM:g} um"

if violations:
    print(f"FAIL tm2_spacing: {len(violations)} wide-line pairs under {MIN_SPACE_UM:g} um, {closest}")
    sys.exit(1)
print(f"PASS tm2_spacing: {closest}")
