# ------------------------------------------------------------------
# check_netlist.py
# Simulation and LVS netlists against each other
# ------------------------------------------------------------------

import json
import re
import sys

failures = []


def fail(kind, text):
    failures.append(f"FAIL netlist {kind}: {text}")


def give_up(text):
    print(f"FAIL netlist: {text}")
    sys.exit(1)


if len(sys.argv) != 5:
    give_up("usage: check_netlist.py SIMULATION.v POWERED.v CELLS.lef DESIGN_JSON")
simulation_file, powered_file, cell_lef, design_file = sys.argv[1:]

try:
    lef_text = open(cell_lef).read()
    design = json.load(open(design_file))
except OSError as error:
    give_up(f"cannot read {error.filename}")

# Cells that the cell library marks as fill, decap or antenna diodes
physical = {name for name, kind in re.findall(r"^MACRO (\S+)\n.*?CLASS ([A-Z ]+?) ;", lef_text, re.S | re.M)
            if kind in ("CORE SPACER", "CORE ANTENNACELL")}
if not physical:
    give_up(f"no fill or antenna cells in {cell_lef}")

top = design["top"]


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError:
        give_up(f"cannot read {path}")
    module = re.search(rf"^module {top} \((.*?)\);\n(.*?)^endmodule", text, re.S | re.M)
    if not module:
        give_up(f"{path} has no module {top}")
    ports = {}
    for direction, width, name in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+);",
                                             module.group(2), re.M):
        ports[name] = (direction, width)
    instances = {}
    supplied = set()
    for master, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+ |\w+)\s*\((.*?)\);", module.group(2), re.S | re.M):
        if master in ("input", "output", "inout", "wire", "assign"):
            continue
        name = name.strip()
        instances[name] = master
        if ".VDD(" in pins and ".VSS(" in pins:
            supplied.add(name)
    return ports, instances, supplied


simulation_ports, simulation, _ = read_netlist(simulation_file)
powered_ports, powered, supplied = read_netlist(powered_file)

# ==================================================================
# Simulation netlist
# ==================================================================

found = sorted({master for master in simulation.values() if master in physical})
if found:
    count = sum(1 for master in simulation.values() if master in physical)
    fail("physical", f"{count} physical-only cells in {simulation_file} ({', '.join(found)})")
scan_flops = sum(1 for master in simulation.values() if re.match(r"sg13g2_sdf", master))
plain_flops = sum(1 for master in simulation.values() if re.match(r"sg13g2_df", master))
if not scan_flops or plain_flops:
    fail("scan", f"{scan_flops} scan flops and {plain_flops} flops without scan")

# ==================================================================
# Powered netlist
# ==================================================================

for name in ("VDD", "VSS"):
    if name not in powered_ports:
        fail("supplies", f"{powered_file} has no {name} port")
unsupplied = [name for name, master in powered.items() if master.startswith("sg13g2_") and name not in supplied]
if unsupplied:
    fail("supplies", f"{len(unsupplied)} cells without VDD and VSS, such as {unsupplied[:3]}")
if not any(master in physical for master in powered.values()):
    fail("physical", f"{powered_file} holds no fill or antenna cells")

# The same logic in both
logic = {name: master for name, master in powered.items() if master not in physical}
if logic != simulation:
    missing = sorted(set(logic) - set(simulation))
    extra = sorted(set(simulation) - set(logic))
    changed = sorted(name for name in set(logic) & set(simulation) if logic[name] != simulation[name])
    fail("instances", f"{len(missing)} cells only in the powered netlist, {len(extra)} only in the other, "
                      f"{len(changed)} of other masters, such as {(missing + extra + changed)[:3]}")
signal_ports = {name: port for name, port in powered_ports.items() if name not in ("VDD", "VSS")}
if signal_ports != simulation_ports:
    fail("ports", "the two netlists have different signal ports")

for line in failures:
    print(line)
if failures:
    sys.exit(1)
print(f"PASS netlist: {len(simulation)} cells ({scan_flops} scan flops) for simulation, "
      f"{len(powered) - len(simulation)} fill, decap and antenna cells more for LVS, every cell supplied")
