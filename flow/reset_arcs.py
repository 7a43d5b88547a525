# ------------------------------------------------------------------
# reset_arcs.py
# Reset pin check arcs of a timing model
# ------------------------------------------------------------------

import re
import sys

RELATED = "related_pin_transition"
CONSTRAINED = "constrained_pin_transition"


def give_up(text):
    sys.exit(f"reset_arcs: {text}")


# Index past the brace that closes the next group
def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    give_up("unbalanced braces")


def load_figures(path):
    figures = {}
    try:
        with open(path) as file:
            for line in file:
                words = line.split()
                if len(words) != 4 or words[2] not in ("rise", "fall"):
                    give_up(f"unparsed line in {path}: {line.strip()}")
                figures[tuple(words[:3])] = float(words[3])
    except OSError:
        give_up(f"cannot read {path}")
    except ValueError:
        give_up(f"unparsed number in {path}")
    if not figures:
        give_up(f"{path} holds no reset arc")
    return figures


def load_templates(text):
    templates = {}
    for name, body in re.findall(r"lu_table_template\((\w+)\) \{(.*?)\}", text, re.S):
        variables = re.findall(r"variable_\d : (\w+);", body)
        indices = [[float(value) for value in index.split(",")] for index in re.findall(r'index_\d\("([^"]*)"\)', body)]
        templates[name] = list(zip(variables, indices))
    return templates


# The bound ignores clock latency, so every clock slew takes the row of
# the ideal clock edge. The input slew's effect on the paths is kept.
def new_table(rows, axes, target):
    for variable, index in axes:
        if index[0] != 0.0:
            give_up(f"{variable} index starts at {index[0]}, not at 0")
    names = [variable for variable, _ in axes]
    if names == [RELATED]:
        rows = [[rows[0][0]] * len(rows[0])]
    elif names == [CONSTRAINED]:
        pass
    elif names == [RELATED, CONSTRAINED]:
        rows = [rows[0][:] for _ in rows]
    elif names == [CONSTRAINED, RELATED]:
        rows = [[row[0]] * len(row) for row in rows]
    else:
        give_up(f"unexpected table axes {names}")
    shift = target - rows[0][0]
    return [[value + shift for value in row] for row in rows]


def rewrite_timing(group, pin, figures, templates, used):
    related = re.search(r'related_pin : "([^"]+)";', group)
    kind = re.search(r"timing_type : (\w+);", group)
    if not related or not kind:
        give_up(f"{pin}: timing group without related pin or type")
    related, kind = related.group(1), kind.group(1)
    if kind.startswith(("hold_", "removal_")):
        print(f"reset_arcs: {pin} {kind} against {related} removed")
        return ""
    if not kind.startswith(("setup_", "recovery_")):
        give_up(f"{pin}: unexpected timing type {kind}")

    def replace(match):
        edge, template, body = match.groups()
        key = (pin, related, edge)
        if key not in figures:
            give_up(f"{pin} {edge} against {related}: an arc in the model, no path in the block")
        if template not in templates:
            give_up(f"{pin}: unknown template {template}")
        rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', body)]
        table = new_table(rows, templates[template], figures[key])
        used.add(key)
        print(f"reset_arcs: {pin} {kind} {edge} against {related}: {rows[0][0]:.5f} ns written, "
              f"{table[0][0]:.5f} ns from the block")
        lines = ",\\\n ".join('"' + ",".join(f"{value:.5f}" for value in row) + '"' for row in table)
        return f"{edge}_constraint({template}) {{\n values({lines});"

    return re.sub(r"(rise|fall)_constraint\((\w+)\) \{\s*values\(([^;]*)\);", replace, group)


if len(sys.argv) < 5:
    give_up("usage: reset_arcs.py WRITTEN.lib FIGURES.tsv MODEL.lib PIN...")
written, figures_file, output = sys.argv[1:4]
pins = sys.argv[4:]
try:
    text = open(written).read()
except OSError:
    give_up(f"cannot read {written}")
figures = load_figures(figures_file)
templates = load_templates(text)
for key in figures:
    if key[0] not in pins:
        give_up(f"{key[0]} in {figures_file} is no reset pin")

used = set()
for pin in pins:
    found = re.search(r'\n\s*pin\("' + re.escape(pin) + r'"\) \{', text)
    if not found:
        give_up(f"no pin {pin} in {written}")
    start, end = found.start(), group_end(text, found.start())
    body = text[start:end]
    pieces = []
    position = 0
    for timing in re.finditer(r"\n\s*timing\(\) \{", body):
        if timing.start() < position:
            continue
        close = group_end(body, timing.start())
        pieces.append(body[position:timing.start()])
        pieces.append(rewrite_timing(body[timing.start():close], pin, figures, templates, used))
        position = close
    pieces.append(body[position:])
    text = text[:start] + "".join(pieces) + text[end:]

for key in sorted(set(figures) - used):
    give_up(f"{key[0]} {key[2]} against {key[1]}: a path in the block, no arc in the model")

with open(output, "w") as file:
    file.write(text)
print(f"reset_arcs: wrote {output}, {len(used)} arcs")
