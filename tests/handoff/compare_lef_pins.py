# ------------------------------------------------------------------
# compare_lef_pins.py
# Abstract pins and size against an earlier release
# ------------------------------------------------------------------

import re
import sys


def give_up(text):
    print(f"FAIL lef pins: {text}")
    sys.exit(1)


# Size and every pin's direction, use and shapes, with each pin's
# shapes sorted so that only their geometry counts
def abstract(path):
    try:
        text = open(path).read()
    except OSError:
        give_up(f"cannot read {path}")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if size is None:
        give_up(f"no SIZE in {path}")
    pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"\bUSE\s+(\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(round(float(value), 3) for value in words[1:5])))
        pins[name] = (direction and direction.group(1), use and use.group(1), tuple(sorted(shapes)))
    if not pins:
        give_up(f"no PIN in {path}")
    return (size.group(1), size.group(2)), pins


# A pin list holds the same as a LEF abstract, one line a shape
def pin_list(path):
    try:
        lines = open(path).read().splitlines()
    except OSError:
        give_up(f"cannot read {path}")
    size = None
    pins = {}
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "SIZE" and len(words) == 3:
            size = (words[1], words[2])
        elif words[0] == "PIN" and len(words) == 9:
            name, direction, use, layer = words[1:5]
            shape = (layer, tuple(round(float(value), 3) for value in words[5:9]))
            shapes = pins.get(name, (direction, use, ()))[2]
            pins[name] = (direction, use, tuple(sorted(shapes + (shape,))))
        else:
            give_up(f"{path} line {number} is neither SIZE nor PIN: {line}")
    if size is None or not pins:
        give_up(f"no SIZE or no PIN in {path}")
    return size, pins


def read_view(path):
    return pin_list(path) if path.endswith(".txt") else abstract(path)


if len(sys.argv) == 5 and sys.argv[1] == "--write":
    size, pins = abstract(sys.argv[2])
    with open(sys.argv[3], "w") as out:
        out.write(f"# Pins of the hand-off abstract of {sys.argv[4]}, written by\n")
        out.write("# tests/handoff/compare_lef_pins.py --write LEF LIST TITLE\n")
        out.write(f"SIZE {size[0]} {size[1]}\n")
        for name in sorted(pins):
            direction, use, shapes = pins[name]
            for layer, box in shapes:
                out.write(f"PIN {name} {direction} {use} {layer} {' '.join(f'{value:.3f}' for value in box)}\n")
    print(f"wrote {len(pins)} pins to {sys.argv[3]}")
    sys.exit(0)

if len(sys.argv) != 3:
    give_up("usage: compare_lef_pins.py LEF EARLIER_LEF_OR_LIST, or --write LEF LIST TITLE")
size, pins = read_view(sys.argv[1])
earlier_size, earlier_pins = read_view(sys.argv[2])

failures = []
if size != earlier_size:
    failures.append(f"size {size[0]} x {size[1]} against {earlier_size[0]} x {earlier_size[1]}")
for name in sorted(set(pins) | set(earlier_pins)):
    if name not in pins:
        failures.append(f"{name} missing")
    elif name not in earlier_pins:
        failures.append(f"{name} added")
    elif pins[name] != earlier_pins[name]:
        failures.append(f"{name} differs")

if failures:
    print(f"FAIL lef pins: {len(failures)} differences from {sys.argv[2]}, such as {'; '.join(failures[:5])}")
    sys.exit(1)
print(f"PASS lef pins: size {size[0]} x {size[1]} um and {len(pins)} pins with their shapes equal to {sys.argv[2]}")
