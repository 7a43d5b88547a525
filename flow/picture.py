# ------------------------------------------------------------------
# picture.py
# Small picture of the final layout with spare cells
# ------------------------------------------------------------------

import re
import sys

import klayout.db as kdb
import klayout.lay as klay

if len(sys.argv) not in (5, 6):
    sys.exit("usage: picture.py LAYOUT.gds LAYOUT.def LAYERS.lyp PICTURE.png [USED_SPARES.txt]")
gds_file, def_file, layer_file, picture = sys.argv[1:5]
used_file = sys.argv[5] if len(sys.argv) == 6 else None

# Layout with the kit's colours
view = klay.LayoutView()
view.load_layout(gds_file, True)
view.load_layer_props(layer_file)
view.max_hier()
layout = view.cellview(0).layout()
top = view.cellview(0).cell

# The supply straps and rails above and below the cells hide them
hidden = ("Metal1", "Metal5", "Via4", "TopMetal1", "TopVia1", "TopMetal2", "TopVia2")
node = view.begin_layers()
while not node.at_end():
    if node.current().name.startswith(hidden):
        node.current().visible = False
    node.next()

# ==================================================================
# Spare groups
# ==================================================================

# The GDS has no instance names, so the groups are found in the DEF
with open(def_file) as file:
    text = file.read()
units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
if not units:
    sys.exit(f"picture.py: no units in {def_file}")
units = int(units.group(1))
extent = {}
places = {}
pattern = r"^\s*- ((spare_g\d+)_\S+) \S+\s.*?\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \)"
for cell, group, x, y in re.findall(pattern, text, re.M):
    x = int(x) / units
    y = int(y) / units
    places[cell] = (x, y)
    box = extent.setdefault(group, [x, y, x, y])
    extent[group] = [min(box[0], x), min(box[1], y), max(box[2], x), max(box[3], y)]
if not extent:
    sys.exit(f"picture.py: no spare group in {def_file}")

# Spares that a metal-only change uses
used = []
if used_file:
    with open(used_file) as file:
        used = file.read().split()
    missing = [cell for cell in used if cell not in places]
    if not used or missing:
        sys.exit(f"picture.py: used spares not in {def_file}: {missing or 'none listed'}")

# A frame 15 um outside each group, on a layer of the picture only
marker = layout.layer(kdb.LayerInfo(1000, 0, "spare groups"))
for left, bottom, right, top_edge in extent.values():
    top.shapes(marker).insert(kdb.DBox(left - 15, bottom - 15, right + 30, top_edge + 20))
frame = klay.LayerPropertiesNode()
frame.source = "1000/0@1"
frame.name = "spare groups"
frame.frame_color = 0x00FFFF
frame.fill_color = 0x00FFFF
frame.dither_pattern = 1
frame.width = 3
view.insert_layer(view.end_layers(), frame)

# A filled square 40 um wide on each used cell, so that it shows at
# the picture's scale
if used:
    marker = layout.layer(kdb.LayerInfo(1001, 0, "used spares"))
    for cell in used:
        x, y = places[cell]
        top.shapes(marker).insert(kdb.DBox(x - 18, y - 18, x + 22, y + 22))
    mark = klay.LayerPropertiesNode()
    mark.source = "1001/0@1"
    mark.name = "used spares"
    mark.frame_color = 0xFF00FF
    mark.fill_color = 0xFF00FF
    mark.dither_pattern = 0
    mark.width = 1
    view.insert_layer(view.end_layers(), mark)

# About 1,000 pixels across the die
view.zoom_fit()
view.save_image(picture, 1000, 220)
print(f"picture.py: {len(extent)} spare groups and {len(used)} used spares marked, {picture}")
