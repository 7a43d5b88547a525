# ------------------------------------------------------------------
# power_breakdown.py
# Sign-off power by kind, unit and macro access
# ------------------------------------------------------------------

import argparse
import os
import re
import sys
import textwrap
from collections import defaultdict


def give_up(text):
    sys.exit(f"power_breakdown: FAIL {text}")


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        give_up(f"cannot read {path}: {error.strerror}")


parser = argparse.ArgumentParser(description="Power breakdown of a sign-off run")
parser.add_argument("run", help="sign-off run folder of one configuration")
parser.add_argument("-o", "--output", required=True, help="table file to write")
parser.add_argument("--config", help="configuration name, by default the folder's")
parser.add_argument("--title", help="name of the run in the table, by default its folder")
parser.add_argument("--instances", help="per-instance power, by default the run's")
parser.add_argument("--activity", help="pin activity, by default the run's")
options = parser.parse_args()

run = options.run.rstrip("/")
config = options.config or os.path.basename(run)
title = options.title or run
instances_file = options.instances or f"{run}/power/instances.tsv"
activity_file = options.activity or f"{run}/activity/activity.tcl"

# ==================================================================
# Per-instance power
# ==================================================================

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

power = {}
lines = read_text(instances_file).splitlines()
if not lines or lines[0].split("\t") != COLUMNS:
    give_up(f"{instances_file}: header is not {' '.join(COLUMNS)}")
for number, line in enumerate(lines[1:], start=2):
    fields = line.split("\t")
    if len(fields) != len(COLUMNS):
        give_up(f"{instances_file}:{number}: {len(fields)} fields, not {len(COLUMNS)}")
    name, cell = fields[:2]
    try:
        internal, switching, leakage, total = (float(value) for value in fields[2:])
    except ValueError:
        give_up(f"{instances_file}:{number}: unparsed power figures")
    if name in power:
        give_up(f"instance {name} counted twice, in {instances_file} lines "
                f"{power[name]['line']} and {number}")
    # Rows that do not add up would make the kind table disagree with sign-off's total.
    if abs(internal + switching + leakage - total) > 1e-6 * max(abs(total), 1e-9):
        give_up(f"{instances_file}:{number}: {name} internal, switching and leakage "
                f"do not add up to its total")
    power[name] = {"cell": cell, "internal": internal, "switching": switching,
                   "leakage": leakage, "total": total, "line": number}
if not power:
    give_up(f"{instances_file} holds no instances")

# ==================================================================
# Liberty of the power run
# ==================================================================

power_script = read_text(f"{run}/power/power.tcl")
library_list = re.search(r"^set ::so::libs \[list (.*)\]$", power_script, re.M)
if not library_list:
    give_up(f"{run}/power/power.tcl names no Liberty files")
libraries = re.findall(r'"([^"]+)"', library_list.group(1))
spef = re.search(r'^set ::so::spef "([^"]*)"', power_script, re.M)
corner = os.path.splitext(os.path.basename(spef.group(1)))[0] if spef and spef.group(1) else None

LIBERTY_TOKEN = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|(\})|(\w+)\s*:\s*("[^"]*"|[^;{}]*?)\s*;')

cells = {}
for library in libraries:
    text = re.sub(r"/\*.*?\*/", "", read_text(library), flags=re.S).replace("\\\n", " ")
    stack = []
    for match in LIBERTY_TOKEN.finditer(text):
        group, group_name, close, attribute, value = match.groups()
        if close:
            if stack:
                stack.pop()
            continue
        if group:
            name = group_name.strip().strip('"')
            stack.append((group, name))
            if group == "cell":
                cells[name] = {"pins": {}, "functions": {}, "clocks": set(),
                               "sequential": False, "gate": False, "memory": False}
            elif stack[-2:-1] and stack[-2][0] == "cell":
                if group in ("ff", "latch", "ff_bank", "latch_bank"):
                    cells[stack[-2][1]]["sequential"] = True
                elif group == "memory":
                    cells[stack[-2][1]]["memory"] = True
            continue
        value = value.strip().strip('"')
        open_groups = [entry[0] for entry in stack]
        if "cell" not in open_groups:
            continue
        cell = cells[stack[open_groups.index("cell")][1]]
        owner = stack[-1]
        if owner[0] == "cell" and attribute == "clock_gating_integrated_cell":
            cell["gate"] = True
        elif owner[0] in ("pin", "bus") and attribute == "direction":
            cell["pins"][owner[1]] = value
        elif owner[0] == "pin" and attribute == "function":
            cell["functions"][owner[1]] = value
        elif owner[0] in ("pin", "bus") and attribute == "clock" and value == "true":
            cell["clocks"].add(owner[1])
        elif owner[0] == "pin" and attribute == "clock_gate_clock_pin" and value == "true":
            cell["clocks"].add(owner[1])
        elif owner[0] in ("ff", "latch") and attribute in ("clocked_on", "enable"):
            cell["clocks"].update(re.findall(r"\w+", value))

missing = sorted({row["cell"] for row in power.values()} - cells.keys())
if missing:
    give_up(f"no Liberty for cell {', '.join(missing)}")


def direction(cell, pin):
    pins = cells[cell]["pins"]
    return pins.get(pin) or pins.get(re.sub(r"\[\d+\]$", "", pin))


def outputs(cell):
    return [pin for pin, way in cells[cell]["pins"].items() if way in ("output", "inout")]


def inputs(cell):
    return [pin for pin, way in cells[cell]["pins"].items() if way == "input"]


# A buffer or inverter passes one input to one output
def follower_input(cell):
    ins, outs = inputs(cell), outputs(cell)
    if len(ins) != 1 or len(outs) != 1 or cells[cell]["sequential"] or cells[cell]["gate"]:
        return None
    function = cells[cell]["functions"].get(outs[0], "").replace(" ", "").strip("()")
    return ins[0] if function in (ins[0], "!" + ins[0]) else None


# ==================================================================
# Final layout
# ==================================================================

def unescape(name):
    return name.replace("\\", "")


layout_file = f"{run}/layout/final.def"
layout = read_text(layout_file)


def section(keyword):
    found = re.search(rf"^{keyword} \d+ ;\n(.*?)^END {keyword}", layout, re.S | re.M)
    if not found:
        give_up(f"{layout_file} has no {keyword} section")
    return found.group(1)


placed = {unescape(name): cell for name, cell in
          re.findall(r"^\s*- (\S+) (\S+)", section("COMPONENTS"), re.M)}
port_direction = {unescape(name): way.lower() for name, way in
                  re.findall(r"^\s*- (\S+) .*?\+ DIRECTION (\w+)", section("PINS"), re.M)}

net_of = {}
members = defaultdict(list)
for statement in section("NETS").split(";"):
    head = re.split(r"\s\+\s", statement, maxsplit=1)[0]
    name = re.match(r"\s*- (\S+)", head)
    if not name:
        continue
    net = unescape(name.group(1))
    for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
        instance, pin = unescape(instance), unescape(pin)
        members[net].append((instance, pin))
        if instance != "PIN":
            net_of[instance, pin] = net

for name, row in power.items():
    if name not in placed:
        give_up(f"instance {name} ({row['cell']}) is not in {layout_file}, so it cannot "
                f"be classified")
    if placed[name] != row["cell"]:
        give_up(f"instance {name} is {row['cell']} in the power table and {placed[name]} "
                f"in {layout_file}")
unpowered = sorted(placed.keys() - power.keys())
if unpowered:
    give_up(f"{layout_file} has {len(unpowered)} instances without a power row, "
            f"such as {unpowered[0]}")

driver = {}
sinks = defaultdict(list)
for net, pins in members.items():
    for instance, pin in pins:
        if instance == "PIN":
            way = port_direction.get(pin)
            if way == "input":
                driver[net] = ("port", pin)
            else:
                sinks[net].append(("port", pin))
        elif direction(placed[instance], pin) in ("output", "inout"):
            if net in driver:
                give_up(f"net {net} has two drivers")
            driver[net] = (instance, pin)
        else:
            sinks[net].append((instance, pin))

# ==================================================================
# Clock tracing
# ==================================================================

# Each clock net resolves to its port and the nearest clock gate above it
net_clock = {}
tree_clock = {}


def clock_of_net(net, seen=()):
    if net in net_clock:
        return net_clock[net]
    if net in seen:
        give_up(f"clock net {net} lies on a loop")
    if net not in driver:
        give_up(f"clock net {net} has no driver")
    source, pin = driver[net]
    if source == "port":
        found = (pin, None)
    else:
        cell = placed[source]
        if cells[cell]["gate"]:
            clock_pins = [pin for pin in cells[cell]["clocks"] if direction(cell, pin) == "input"]
            if not clock_pins:
                give_up(f"clock gate {source} ({cell}) has no clock pin in its Liberty")
            upper = clock_of_pin(source, clock_pins[0], seen + (net,))
            if upper[1]:
                give_up(f"clock gate {source} sits below clock gate {upper[1]}")
            tree_clock[source] = upper
            found = (upper[0], source)
        elif follower_input(cell):
            found = clock_of_pin(source, follower_input(cell), seen + (net,))
            tree_clock[source] = found
        else:
            give_up(f"clock net {net} is driven by {source} ({cell}), which is neither "
                    f"a buffer, an inverter, a clock gate nor a port")
    net_clock[net] = found
    return found


def tied(instance, pin):
    source = driver.get(net_of.get((instance, pin)), ("port", None))[0]
    return source != "port" and not inputs(placed[source])


def clock_of_pin(instance, pin, seen=()):
    if (instance, pin) not in net_of:
        give_up(f"clock pin {instance}/{pin} is not connected in {layout_file}")
    return clock_of_net(net_of[instance, pin], seen)


sink_clock = {}
for name, cell in placed.items():
    info = cells[cell]
    if info["sequential"] or info["memory"]:
        for pin in sorted(info["clocks"]):
            # Macros' test clocks are tied off
            if info["memory"] and tied(name, pin):
                continue
            if (name, pin) in net_of:
                sink_clock[name, pin] = clock_of_pin(name, pin)
            elif info["sequential"]:
                give_up(f"flop {name} has no net on its clock pin {pin}")

gated_roots = {root for root, gate in sink_clock.values() if gate}


def region_name(clock):
    root, gate = clock
    if gate:
        return re.sub(r"^u_cg_", "", gate.split(".")[0])
    return f"free {root}" if root in gated_roots else root


clock_buffers = {name for name in tree_clock if not cells[placed[name]]["gate"]}
clock_gates = {name for name in placed if cells[placed[name]]["gate"]}

# Sign-off's own list of clock cells
clocks_log = f"{run}/power/clocks.log"
listed = set(re.findall(r"^GROUP clock (\S+)", read_text(clocks_log), re.M))
traced = clock_buffers | clock_gates
if listed != traced:
    extra = sorted(listed - traced)[:3] + sorted(traced - listed)[:3]
    give_up(f"traced clock tree ({len(traced)} cells) differs from {clocks_log} "
            f"({len(listed)} cells), such as {', '.join(extra)}")

# ==================================================================
# Kinds
# ==================================================================

def flop_clock(name):
    pins = sorted(pin for pin in cells[placed[name]]["clocks"] if (name, pin) in sink_clock)
    return sink_clock[name, pins[0]]


def kind_of(name):
    cell = placed[name]
    info = cells[cell]
    if info["memory"]:
        return "macro", re.sub(r"\.u_macro$", "", name)
    if info["sequential"]:
        region = region_name(flop_clock(name))
        return ("spare flops", None) if name.startswith("spare_") else ("flops", region)
    if info["gate"]:
        return "clock gates", None
    if name in clock_buffers:
        return "clock tree", region_name(tree_clock[name])
    if name.startswith("spare_"):
        return "spare gates", None
    if not outputs(cell):
        return "physical", None
    if not inputs(cell) and all(function in ("0", "1") for function in info["functions"].values()):
        return "tie", None
    if name.startswith("hold"):
        return "hold", None
    if follower_input(cell) or info["functions"]:
        return "logic", None
    return None


kinds = {}
for name in power:
    kind = kind_of(name)
    if kind is None:
        give_up(f"instance {name} ({placed[name]}) fits no kind")
    kinds[name] = kind

# ==================================================================
# Units
# ==================================================================

# Synthesis leaves its own cells unnamed (_123_). Each is given the one
# unit that its fanout reaches through other unnamed cells and buffers,
# else the one that both its fanout and fanin reach, else the one that
# its fanin comes from.
ANONYMOUS = re.compile(r"^_\d+_$")
SYNCHRONIZERS = re.compile(r"^u_(rst|sync)_")


def named_unit(name):
    return name.split(".")[0] if "." in name else None


def passes_through(name):
    return named_unit(name) is None and kinds[name][0] in ("logic", "hold", "tie")


def cone(start, step):
    reached = {}
    for name in start:
        if name in reached:
            continue
        stack = [(name, iter(step(name)))]
        units = {name: set()}
        while stack:
            current, following = stack[-1]
            advanced = False
            for item in following:
                if item in reached:
                    units[current] |= reached[item]
                elif item in units:
                    continue
                elif item[0] == "unit":
                    units[current].add(item[1])
                else:
                    units[item] = set()
                    stack.append((item, iter(step(item))))
                    advanced = True
                    break
            if not advanced:
                stack.pop()
                reached[current] = units[current]
                if stack:
                    units[stack[-1][0]] |= units[current]
    return reached


def fanout(name):
    for pin in outputs(placed[name]):
        for sink, _ in sinks.get(net_of.get((name, pin)), []):
            if sink == "port":
                yield ("unit", "ports")
            elif named_unit(sink):
                yield ("unit", named_unit(sink))
            elif passes_through(sink):
                yield sink


def fanin(name):
    for pin in inputs(placed[name]):
        source = driver.get(net_of.get((name, pin)))
        if source is None:
            continue
        if source[0] == "port":
            yield ("unit", "ports")
        elif named_unit(source[0]):
            yield ("unit", named_unit(source[0]))
        elif passes_through(source[0]):
            yield source[0]


anonymous = [name for name in power if ANONYMOUS.match(name) and passes_through(name)]
forward = cone(anonymous, fanout)
backward = cone(anonymous, fanin)


def unit_of(name):
    kind = kinds[name][0]
    if kind in ("clock tree", "clock gates"):
        return "clock tree"
    if kind in ("spare flops", "spare gates"):
        return "spare groups"
    if kind == "physical":
        return "fill, decap and antenna cells"
    unit = named_unit(name)
    if unit:
        return "reset synchronizers" if SYNCHRONIZERS.match(unit) else unit
    if not ANONYMOUS.match(name):
        return "repair and port buffers"
    ahead = forward[name] - {"ports"}
    behind = backward[name] - {"ports"}
    for choice in (ahead, ahead & behind, behind):
        if len(choice) == 1:
            unit = choice.pop()
            return "reset synchronizers" if SYNCHRONIZERS.match(unit) else unit
    return "logic between units"


units = {name: unit_of(name) for name in power}

# ==================================================================
# Activity
# ==================================================================

activity = {}
for name, density, duty in re.findall(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$',
                                      read_text(activity_file), re.M):
    activity[unescape(name)] = (float(density), float(duty))
if not activity:
    give_up(f"{activity_file} holds no activity")

bench_log = read_text(f"{run}/activity/run.log")
figures = dict(re.findall(r"^FIGURE (\w+) (\S+)$", bench_log, re.M))
try:
    window_ns = float(figures["window_end_ns"]) - float(figures["window_start_ns"])
    window_start_ns = float(figures["window_start_ns"])
except KeyError as missing_figure:
    give_up(f"{run}/activity/run.log gives no {missing_figure.args[0]}")
periods = {name: float(period) for name, period in
           re.findall(r"^SIGNOFF clock (\S+) (\S+)", bench_log, re.M)}
workload = re.search(r"^test (\S+) seed (\d+)", bench_log, re.M)

for clock in sorted({root for root, _ in sink_clock.values()}):
    if clock not in periods:
        give_up(f"{run}/activity/run.log gives no period of {clock}")
    if clock not in activity:
        give_up(f"no activity of clock port {clock}")
    # The density is a count of toggles over the window, so it may be one toggle off.
    toggles = activity[clock][0] * window_ns * 1e-9
    if abs(toggles - 2 * window_ns / periods[clock]) > 2:
        give_up(f"{clock} toggles {toggles:.0f} times in the window, not twice a period of "
                f"{periods[clock]} ns")
if "clk_bb" not in periods:
    give_up(f"{run}/activity/run.log gives no period of clk_bb")
period = periods["clk_bb"]
cycles = window_ns / period

# ==================================================================
# Macro accesses
# ==================================================================

accesses = []
for name in sorted(name for name in power if kinds[name][0] == "macro"):
    cell = placed[name]
    for enable in sorted(pin for pin in cells[cell]["pins"] if pin.endswith("_MEN")):
        port = enable[:-len("_MEN")]
        if f"{port}_CLK" not in cells[cell]["pins"]:
            continue
        if (name, f"{port}_CLK") not in sink_clock:
            continue
        clock = sink_clock[name, f"{port}_CLK"]
        pins = {}
        for pin in ("MEN", "WEN", "CLK"):
            key = f"{name}.{port}_{pin}"
            if key not in activity:
                give_up(f"no activity of macro pin {key}")
            pins[pin] = activity[key]
        enabled = pins["MEN"][1]
        writes = min(enabled, pins["WEN"][1])
        # Edges of the root clock over the window against edges the pin really saw
        root_edges = window_ns / periods[clock[0]]
        passed_edges = pins["CLK"][0] * window_ns * 1e-9 / 2
        if enabled * root_edges > passed_edges + 1:
            give_up(f"{name}.{enable} is high {enabled:.4f} of the window, which means "
                    f"{enabled * root_edges:.0f} accesses at {clock[0]}, but its clock pin "
                    f"{port}_CLK passed only {passed_edges:.0f} edges, so the duty is not a "
                    f"count of accesses")
        scale = 1000 / cycles
        accesses.append({"macro": re.sub(r"\.u_macro$", "", name), "port": port,
                         "clock": region_name(clock), "edges": passed_edges * scale,
                         "reads": (enabled - writes) * root_edges * scale,
                         "writes": writes * root_edges * scale})

# ==================================================================
# Tables
# ==================================================================

def milliwatts(value):
    return f"{value * 1e3:.2f}"


def count(value):
    return f"{value:,}"


def table(headers, rows, numeric_from=1):
    widths = [max(len(str(row[column])) for row in [headers] + rows)
              for column in range(len(headers))]
    rule = " ".join("=" * width for width in widths)

    def line(row):
        cells = [str(value).rjust(width) if column >= numeric_from else str(value).ljust(width)
                 for column, (value, width) in enumerate(zip(row, widths))]
        return " ".join(cells).rstrip()

    return "\n".join([rule, line(headers), rule] + [line(row) for row in rows] + [rule])


def total_of(names, field):
    return sum(power[name][field] for name in names)


grand_total = total_of(power, "total")

KIND_LABELS = {
    "spare flops": "Spare flops",
    "clock gates": "Clock gates",
    "logic": "Combinational logic and repair buffers",
    "hold": "Hold buffers",
    "tie": "Tie cells",
    "spare gates": "Spare gates",
    "physical": "Fill, decap and antenna cells",
}
REGION_ORDER = ["chan_i", "chan_q", "coef_a", "coef_b", "loop"]


def region_key(region):
    if region in REGION_ORDER:
        return (0, REGION_ORDER.index(region), region)
    return (1 if region.startswith("free") else 2, 0, region)


groups = defaultdict(list)
for name, kind in kinds.items():
    groups[kind].append(name)


def by_region(kind):
    return sorted((key for key in groups if key[0] == kind), key=lambda key: region_key(key[1]))


order = sorted((key for key in groups if key[0] == "macro"), key=lambda key: key[1])
order += by_region("flops") + [("spare flops", None)] + by_region("clock tree")
order += [(kind, None) for kind in ("clock gates", "logic", "hold", "tie", "spare gates", "physical")]
order = [key for key in order if key in groups]


def kind_label(key):
    kind, detail = key
    if kind == "macro":
        return f"Macro {detail}"
    if kind == "flops":
        return f"Flops, {detail}" if detail.startswith("clk_") or detail.startswith("free") \
            else f"Flops, clk_bb region {detail}"
    if kind == "clock tree":
        return f"Clock tree, {detail}" if detail.startswith("clk_") or detail.startswith("free") \
            else f"Clock tree, region {detail}"
    return KIND_LABELS[kind]


kind_rows = []
for key in order:
    names = groups[key]
    internal, switching = total_of(names, "internal"), total_of(names, "switching")
    kind_rows.append([kind_label(key), count(len(names)), milliwatts(internal),
                      milliwatts(switching), milliwatts(internal + switching)])
leakage = total_of(power, "leakage")
kind_rows.append(["Leakage of every cell", "", "", "", milliwatts(leakage)])
kind_rows.append(["Total", count(len(power)), milliwatts(total_of(power, "internal")),
                  milliwatts(total_of(power, "switching")), milliwatts(grand_total)])

unit_groups = defaultdict(list)
for name, unit in units.items():
    unit_groups[unit].append(name)
LAST_UNITS = ["reset synchronizers", "logic between units", "clock tree",
              "repair and port buffers", "spare groups", "fill, decap and antenna cells"]
unit_order = sorted((unit for unit in unit_groups if unit not in LAST_UNITS),
                    key=lambda unit: -total_of(unit_groups[unit], "total"))
unit_order += [unit for unit in LAST_UNITS if unit in unit_groups]
unit_rows = []
for unit in unit_order:
    names = unit_groups[unit]
    flops = sum(1 for name in names if kinds[name][0] in ("flops", "spare flops"))
    anonymous_cells = sum(1 for name in names if ANONYMOUS.match(name))
    label = unit if unit.startswith("u_") else unit[0].upper() + unit[1:]
    unit_rows.append([label, count(len(names)), count(flops), count(anonymous_cells),
                      milliwatts(total_of(names, "total")),
                      f"{100 * total_of(names, 'total') / grand_total:.1f}"])
unit_rows.append(["Total", count(len(power)),
                  count(sum(1 for kind in kinds.values() if kind[0] in ("flops", "spare flops"))),
                  count(sum(1 for name in power if ANONYMOUS.match(name))),
                  milliwatts(grand_total), "100.0"])

access_rows = [[entry["macro"], entry["port"], entry["clock"], f"{entry['edges']:,.1f}",
                f"{entry['reads']:,.1f}", f"{entry['writes']:,.1f}"] for entry in accesses]

# ==================================================================
# Document
# ==================================================================

grade = f"{round(1000 / period, 2):g}"
script = os.path.relpath(os.path.abspath(__file__),
                         os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
banner = "=" * 68
heading = f"Power Breakdown, {grade} MHz Grade"
bench_run = (f"the bench's {workload.group(1)} test (seed {workload.group(2)})"
             if workload else "the bench's run")
corner_text = f" at {corner}" if corner else ""
spares = len(groups.get(("spare flops", None), []))
left_over = len(unit_groups.get("logic between units", []))


def paragraph(text):
    return textwrap.fill(" ".join(text.split()), width=76)


introduction = paragraph(f"""
Sign-off gives the power of each cell of {title} (configuration {config}){corner_text}
with clk_bb at {period:g} ns ({grade} MHz). The switching activity is that of {bench_run} over its power window of {cycles:,.0f} clk_bb
cycles, from {window_start_ns / 1000:,.3f} to {(window_start_ns + window_ns) / 1000:,.3f} us.
Power is given in mW.""")

kind_text = paragraph(f"""
Table 1 gives the power of each kind of cell. Flops are grouped by the
clock that reaches their clock pin through the tree, which is a clk_bb
region below its gate, the free clk_bb or another clock, and the tree's
buffers and inverters are grouped by the clock that they carry. The
{spares} spare flops are clocked by the trees around them and form one row.
Leakage is given once for every cell, so the other rows hold internal and
switching power.""")

unit_text = paragraph(f"""
Table 2 gives the power of each unit, leakage included. Most cells are
left unnamed by synthesis (Unnamed). Each of those is counted in the one
unit that its fanout reaches through other unnamed cells and buffers, else
in the one that both its fanout and fanin reach, else in the one that
drives it. The {left_over} left over are counted as logic between units. The
clock tree row holds the clock gates, and repair and port buffers are
those that the flow added outside the units.""")

access_text = paragraph("""
Table 3 gives the accesses of each macro port per 1,000 clk_bb cycles of
the power window, beside the rising edges that reached the port's clock
pin. An enable that is high for more cycles than its clock pin had edges
fails the table, because its duty is then no count of accesses.""")

access_rule = paragraph("""
A read is an edge of the port's clock with MEN high and WEN low, counted
as the duty of MEN less that of WEN times the edges of the clock's period
in the window, and a write as the lesser of the two duties times the same
edges, which is exact while WEN is high only in cycles with MEN high.""")

kind_table = table(["Kind", "Cells", "Internal", "Switching", "Power"], kind_rows)
unit_table = table(["Unit", "Cells", "Flops", "Unnamed", "Power", "Share (%)"], unit_rows)
access_table = table(["Macro", "Port", "Clock", "Clock edges", "Reads", "Writes"], access_rows,
                     numeric_from=3)

document = f"""\
.. generated by {script} from {title}, configuration {config}, clk_bb {period:g} ns
.. {banner}
.. {os.path.basename(options.output)}
.. Sign-off power by kind, unit and macro access
.. {banner}

{"=" * len(heading)}
{heading}
{"=" * len(heading)}

{introduction}

1 Power by Kind
===============

{kind_text}

Table 1. Power by kind

{kind_table}

2 Power by Unit
===============

{unit_text}

Table 2. Power by unit

{unit_table}

3 Macro Accesses
================

{access_text}

Table 3. Macro accesses per 1,000 clk_bb cycles

{access_table}

{access_rule}
"""

os.makedirs(os.path.dirname(os.path.abspath(options.output)), exist_ok=True)
with open(options.output, "w") as handle:
    handle.write(document)
print(f"PASS power breakdown: {len(power):,} instances in {len(groups)} kinds and "
      f"{len(unit_groups)} units, {milliwatts(grand_total)} mW, written to {options.output}")
