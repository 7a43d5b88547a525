# ------------------------------------------------------------------
# check_lef.py
# Abstract pins, sides, layers and blockages
# ------------------------------------------------------------------

import glob
import json
import os
import re
import sys

SIGNAL_LAYERS = {"north": "Metal2", "south": "Metal2", "east": "Metal3", "west": "Metal3"}
BLOCKED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYER = "TopMetal1"
CHIP_LAYER = "TopMetal2"

failures = []


def fail(kind, text):
    failures.append(f"FAIL lef {kind}: {text}")


def give_up(text):
    print(f"FAIL lef: {text}")
    sys.exit(1)


if len(sys.argv) != 5:
    give_up("usage: check_lef.py LEF DEF DESIGN_JSON INTERFACE_RST")
lef_file, def_file, design_file, interface_file = sys.argv[1:]

try:
    lef_text = open(lef_file).read()
    design = json.load(open(design_file))
    interface_text = open(interface_file).read()
    def_head = open(def_file).read(4000)
except OSError as error:
    give_up(f"cannot read {error.filename}")

# ==================================================================
# Ports of the RTL top
# ==================================================================

# The top's name may come from a macro of an include file, such as the
# part's, where one of its definitions names the top
top = design["top"]
names = [top]
for folder in design.get("inc") or []:
    for header_file in sorted(glob.glob(os.path.join(folder, "*.svh"))):
        for macro, value in re.findall(r"^`define\s+(\w+)\s+(\w+)\s*$", open(header_file).read(), re.M):
            if value == top:
                names.append("`" + macro)
pattern = "|".join(re.escape(name) for name in names)
top_file = next((name for name in design["files"] if re.search(rf"module\s+(?:{pattern})\b", open(name).read())), None)
if top_file is None:
    give_up(f"no file of {design_file} holds module {top}")
header = re.search(rf"module\s+(?:{pattern})\b.*?\)\s*;", open(top_file).read(), re.S).group(0)
ports = {}
for direction, high, low, name in re.findall(
        r"\b(input|output)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", header):
    bits = [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)] if high else [name]
    for bit in bits:
        ports[bit] = (direction, name)
if not ports:
    give_up(f"no ports found in {top_file}")

# Edges of the interface specification's port table
edges = {}
for line in interface_text.splitlines():
    words = line.split()
    if len(words) >= 5 and words[1] in ("in", "out") and words[4] in SIGNAL_LAYERS:
        edges[words[0]] = words[4]
missing = sorted({name for _, name in ports.values()} - set(edges))
if missing:
    give_up(f"the interface table gives no edge for {missing}")

# ==================================================================
# Abstract
# ==================================================================

die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", def_head)
units = re.search(r"UNITS DISTANCE MICRONS (\d+)", def_head)
if not die or not units:
    give_up(f"no die area in {def_file}")
scale = int(units.group(1))
width = (int(die.group(3)) - int(die.group(1))) / scale
height = (int(die.group(4)) - int(die.group(2))) / scale

macro = re.search(rf"^MACRO {top}\n(.*?)^END {top}", lef_text, re.S | re.M)
if not macro:
    give_up(f"{lef_file} has no macro {top}")
body = macro.group(1)
size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
if not size or abs(float(size.group(1)) - width) > 1e-3 or abs(float(size.group(2)) - height) > 1e-3:
    fail("size", f"{size.group(0) if size else 'no SIZE'} against the die of {width} by {height}")

pins = {}
for name, text in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.S | re.M):
    shapes = []
    layer = None
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"] and line.startswith("      LAYER"):
            layer = words[1]
        elif words[:1] == ["RECT"]:
            shapes.append((layer, *map(float, words[1:5])))
    use = re.search(r"USE (\w+)", text)
    direction = re.search(r"DIRECTION (\w+)", text)
    pins[name] = {"shapes": shapes, "use": use.group(1) if use else None,
                  "direction": direction.group(1) if direction else None}

obstruction = re.search(r"^  OBS\n(.*?)^  END\n", body, re.S | re.M)
blocked = set(re.findall(r"LAYER (\S+) ;", obstruction.group(1))) if obstruction else set()


def side(shape):
    _, x1, y1, x2, y2 = shape
    found = []
    if x1 <= 1e-3:
        found.append("west")
    if x2 >= width - 1e-3:
        found.append("east")
    if y1 <= 1e-3:
        found.append("south")
    if y2 >= height - 1e-3:
        found.append("north")
    return found


# ==================================================================
# Signal pins
# ==================================================================

for bit, (direction, name) in sorted(ports.items()):
    pin = pins.get(bit)
    if pin is None:
        fail("pins", f"port {bit} has no pin")
        continue
    expected = {"input": "INPUT", "output": "OUTPUT"}[direction]
    if pin["direction"] != expected:
        fail("pins", f"{bit} is {pin['direction']}, the RTL says {expected}")
    if not pin["shapes"]:
        fail("pins", f"{bit} has no shape")
    for shape in pin["shapes"]:
        sides = side(shape)
        if sides != [edges[name]]:
            fail("sides", f"{bit} at ({shape[1]}, {shape[2]}) lies on {sides or 'no edge'}, not {edges[name]}")
        if shape[0] != SIGNAL_LAYERS[edges[name]]:
            fail("layers", f"{bit} is on {shape[0]}, not {SIGNAL_LAYERS[edges[name]]}")

extra = sorted(set(pins) - set(ports) - {"VDD", "VSS"})
if extra:
    fail("pins", f"pins that the RTL does not have: {extra[:8]}")

# DAC order west to east: valid, then data 15 down to 0
for channel in ("i", "q"):
    order = [f"dac_{channel}_valid"] + [f"dac_{channel}_data[{bit}]" for bit in range(15, -1, -1)]
    if all(name in pins and pins[name]["shapes"] for name in order):
        positions = [min(shape[1] for shape in pins[name]["shapes"]) for name in order]
        if positions != sorted(positions):
            fail("order", f"the dac_{channel} pins are not valid, then data 15 to 0, from west to east")

# ==================================================================
# Supplies and layers
# ==================================================================

for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
    pin = pins.get(name)
    if pin is None:
        fail("supplies", f"no {name} pin")
        continue
    if pin["use"] != use:
        fail("supplies", f"{name} is USE {pin['use']}, not {use}")
    layers = {shape[0] for shape in pin["shapes"]}
    if layers != {SUPPLY_LAYER}:
        fail("supplies", f"{name} is on {sorted(layers)}, not {SUPPLY_LAYER} alone")
    spans = [shape[4] - shape[2] for shape in pin["shapes"]]
    if len(spans) < 2 or min(spans) < 0.9 * height:
        fail("supplies", f"{name} has {len(spans)} shapes, not straps across the block")

for layer in BLOCKED_LAYERS:
    if layer not in blocked:
        fail("layers", f"no blockage on {layer}")
if SUPPLY_LAYER in blocked:
    fail("layers", f"a blockage on {SUPPLY_LAYER} covers the supply pins")
if re.search(rf"\b{CHIP_LAYER}\b", body):
    fail("layers", f"{CHIP_LAYER}, which belongs to the chip, appears in the abstract")

for line in failures:
    print(line)
if failures:
    sys.exit(1)
print(f"PASS lef: {len(ports)} port bits on their edges and layers, VDD and VSS on {SUPPLY_LAYER}, "
      f"blockages on {', '.join(BLOCKED_LAYERS)}, nothing on {CHIP_LAYER}")
