# ------------------------------------------------------------------
# pin_table.py
# Pin and supply strap tables from the final DEF
# ------------------------------------------------------------------

import re
import sys

EDGE_ORDER = ["west", "north", "east", "south"]
ALONG = {"west": "y", "east": "y", "north": "x", "south": "x"}


def give_up(text):
    sys.exit(f"pin_table: {text}")


if len(sys.argv) not in (3, 5) or (len(sys.argv) == 5 and sys.argv[3] != "--check"):
    give_up("usage: pin_table.py FINAL.def TABLE.rst [--check DOCUMENT.rst]")
def_file, table_file = sys.argv[1:3]
try:
    text = open(def_file).read()
except OSError:
    give_up(f"cannot read {def_file}")

scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) / scale for value in
       re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
width, height = die[2] - die[0], die[3] - die[1]
pins_text = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.S | re.M).group(1)

# ==================================================================
# Signal pins
# ==================================================================

signals = []
straps = {}
for entry in re.split(r"^    - ", pins_text, flags=re.M)[1:]:
    name = entry.split()[0]
    use = re.search(r"\+ USE (\w+)", entry)
    place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", entry)
    for layer, x1, y1, x2, y2 in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
        if use and use.group(1) in ("POWER", "GROUND"):
            ox, oy = (int(value) for value in place.groups())
            left = (ox + int(x1)) / scale
            right = (ox + int(x2)) / scale
            straps.setdefault(name, []).append((layer, left, right))
            continue
        x = (int(place.group(1)) + (int(x1) + int(x2)) / 2) / scale
        y = (int(place.group(2)) + (int(y1) + int(y2)) / 2) / scale
        if x <= 1.0:
            edge = "west"
        elif x >= width - 1.0:
            edge = "east"
        elif y <= 1.0:
            edge = "south"
        elif y >= height - 1.0:
            edge = "north"
        else:
            give_up(f"pin {name} at ({x}, {y}) is on no edge")
        signals.append({"name": name, "layer": layer, "edge": edge, "at": x if ALONG[edge] == "x" else y,
                        "direction": re.search(r"\+ DIRECTION (\w+)", entry).group(1).lower()})
if not signals:
    give_up(f"no signal pins in {def_file}")


def bus(name):
    match = re.match(r"(\w+)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


# Runs of bits of one bus, one after another on one layer and pitch
rows = []
for edge in EDGE_ORDER:
    pins = sorted((pin for pin in signals if pin["edge"] == edge), key=lambda pin: pin["at"])
    run = []
    for pin in pins + [None]:
        if run and pin is not None:
            base, bit = bus(pin["name"])
            last_base, last_bit = bus(run[-1]["name"])
            step = pin["at"] - run[-1]["at"]
            same_pitch = len(run) < 2 or abs(step - (run[1]["at"] - run[0]["at"])) < 1e-3
            if (bit is not None and base == last_base and last_bit is not None and abs(bit - last_bit) == 1
                    and pin["layer"] == run[-1]["layer"] and same_pitch
                    and (len(run) < 2 or bit - last_bit == bus(run[1]["name"])[1] - bus(run[0]["name"])[1])):
                run.append(pin)
                continue
        if run:
            first, last = run[0], run[-1]
            if len(run) == 1:
                label, position, pitch = first["name"], f"{first['at']:.2f}", ""
            else:
                base, low = bus(first["name"])
                high = bus(last["name"])[1]
                label = f"{base}[{low}] to [{high}]"
                position = f"{first['at']:.2f} to {last['at']:.2f}"
                pitch = f"{(last['at'] - first['at']) / (len(run) - 1):.2f}"
            rows.append((edge, label, first["direction"], first["layer"], ALONG[edge], position, pitch))
        run = [pin] if pin is not None else []

# ==================================================================
# Tables
# ==================================================================


def table(headers, body):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *body)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(headers, widths)).rstrip(), rule]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in body]
    lines.append(rule)
    return "\n".join(lines)


supply_rows = []
for name in sorted(straps):
    shapes = sorted(straps[name], key=lambda shape: shape[1])
    layers = sorted({shape[0] for shape in shapes})
    centres = [(shape[1] + shape[2]) / 2 for shape in shapes]
    pitches = {round(b - a, 2) for a, b in zip(centres, centres[1:])}
    supply_rows.append((name, ", ".join(layers), len(shapes), f"{shapes[0][2] - shapes[0][1]:.2f}",
                        f"{centres[0]:.2f} to {centres[-1]:.2f}", ", ".join(f"{pitch:.2f}" for pitch in sorted(pitches))))

tables = [table(("Edge", "Pins, in order", "Dir", "Layer", "Axis", "Centre (um)", "Pitch (um)"), rows),
          table(("Net", "Layer", "Straps", "Width (um)", "Centre x (um)", "Pitch (um)"), supply_rows)]
with open(table_file, "w") as output:
    output.write(f".. Made by flow/pin_table.py from {def_file.split('/')[-1]}, die {width:.2f} x {height:.2f} um\n\n")
    output.write("\n\n".join(tables) + "\n")
print(f"pin_table: {len(signals)} signal pins in {len(rows)} rows, {sum(len(s) for s in straps.values())} straps, "
      f"wrote {table_file}")

# The document must hold both tables as written here
if len(sys.argv) == 5:
    try:
        document = open(sys.argv[4]).read()
    except OSError:
        print(f"FAIL pin_table: cannot read {sys.argv[4]}")
        sys.exit(1)
    stale = [index + 1 for index, body in enumerate(tables) if body not in document]
    if stale:
        print(f"FAIL pin_table: {sys.argv[4]} does not hold table {stale} of the final DEF; paste {table_file}")
        sys.exit(1)
    print(f"PASS pin_table: {sys.argv[4]} holds the pin and strap tables of the final DEF")
