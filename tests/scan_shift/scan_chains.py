# ------------------------------------------------------------------
# scan_chains.py
# Scan chains traced through a netlist
# ------------------------------------------------------------------

import argparse
import json
import re
import sys

# Cells that a chain may pass between two flops, and whether they
# invert
PASS_CELLS = [
    (re.compile(r"^sg13g2_buf_\d+$"), "A", "X", False),
    (re.compile(r"^sg13g2_dlygate4sd\d_1$"), "A", "X", False),
    (re.compile(r"^sg13g2_inv_\d+$"), "A", "Y", True),
]
# Flop outputs that a chain may leave by
FLOP_OUTPUTS = {"Q": False, "Q_N": True}

LONGEST = 100000


class ChainError(Exception):
    pass


def port_bits(module, name):
    port = module["ports"].get(name)
    if port is None:
        raise ChainError(f"the netlist has no port {name}")
    return port["bits"]


def load_netlist(path):
    with open(path) as file:
        design = json.load(file)
    tops = [
        name
        for name, module in design["modules"].items()
        if module.get("attributes", {}).get("top") not in (None, 0, "0", "00000000000000000000000000000000")
    ]
    if len(tops) != 1:
        raise ChainError(f"expected one top module, found {tops}")
    return tops[0], design["modules"][tops[0]]


def build_loads(module):
    """Cell input pins on each net bit"""
    loads = {}
    for name, cell in module["cells"].items():
        directions = cell.get("port_directions", {})
        for pin, bits in cell["connections"].items():
            if directions.get(pin) != "input":
                continue
            for bit in bits:
                if isinstance(bit, int):
                    loads.setdefault(bit, []).append((name, pin))
    return loads


def is_flop(cell):
    return cell.get("port_directions", {}).get("SCD") == "input"


def pass_cell(cell_type):
    for pattern, input_pin, output_pin, inverts in PASS_CELLS:
        if pattern.match(cell_type):
            return input_pin, output_pin, inverts
    return None


def endpoints(module, loads, outputs, bit, inverted):
    """Scan flops and scan outputs that a net reaches through buffers"""
    found = []
    if bit in outputs:
        found.append(("port", outputs[bit], inverted))
    for name, pin in loads.get(bit, []):
        cell = module["cells"][name]
        through = pass_cell(cell["type"])
        if through and pin == through[0]:
            for next_bit in cell["connections"][through[1]]:
                found += endpoints(module, loads, outputs, next_bit, inverted ^ through[2])
        elif pin == "SCD" and is_flop(cell):
            found.append(("flop", name, inverted))
    return found


def trace(module):
    scan_in = port_bits(module, "scan_in")
    scan_out = port_bits(module, "scan_out")
    if len(scan_in) != len(scan_out):
        raise ChainError(f"{len(scan_in)} scan inputs against {len(scan_out)} scan outputs")
    outputs = {bit: index for index, bit in enumerate(scan_out) if isinstance(bit, int)}
    loads = build_loads(module)

    chains = []
    on_chain = {}
    for index, bit in enumerate(scan_in):
        where = f"scan_in[{index}]"
        flops = []
        reached = endpoints(module, loads, outputs, bit, False)
        while True:
            if len(reached) != 1:
                if not reached:
                    raise ChainError(f"chain {index} is broken after {len(flops)} flops: {where} reaches no scan flop or scan output")
                names = ", ".join(str(item[1]) for item in reached[:4])
                raise ChainError(f"chain {index} forks after {len(flops)} flops at {where}: {names}")
            kind, name, inverted = reached[0]
            if kind == "port":
                if name != index:
                    raise ChainError(f"chain {index} ends at scan_out[{name}]")
                break
            if name in on_chain:
                raise ChainError(f"chain {index} reaches {name} again, first seen on chain {on_chain[name]}")
            on_chain[name] = index
            flops.append(name)
            if len(flops) > LONGEST:
                raise ChainError(f"chain {index} runs past {LONGEST} flops")
            cell = module["cells"][name]
            reached = []
            for pin, inverts in FLOP_OUTPUTS.items():
                for next_bit in cell["connections"].get(pin, []):
                    reached += endpoints(module, loads, outputs, next_bit, inverted ^ inverts)
            where = name
        chains.append({"index": index, "length": len(flops), "inverts": inverted, "flops": flops})

    flop_count = sum(1 for cell in module["cells"].values() if is_flop(cell))
    return chains, flop_count


def write_header(path, chains):
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    inverts = ", ".join(str(int(chain["inverts"])) for chain in chains)
    with open(path, "w") as file:
        file.write("// Chains traced from the netlist under test\n")
        file.write(f"localparam int CHAINS = {len(chains)};\n")
        file.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};\n")
        file.write(f"localparam bit CHAIN_INVERTS [CHAINS] = '{{{inverts}}};\n")


def cut_chain(netlist, copy, chain):
    """Ties the scan input of the chain's middle flop low, in a copy of the netlist"""
    middle = chain["flops"][len(chain["flops"]) // 2]
    with open(netlist) as file:
        text = file.read()
    escaped = "\\" + middle + " " if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", middle) else middle
    start = text.find(" " + escaped + " (")
    if start < 0:
        start = text.find(" " + escaped + "(")
    if start < 0:
        raise ChainError(f"cannot find {middle} in {netlist}")
    end = text.index(");", start)
    instance, count = re.subn(r"\.SCD\([^()]*\)", ".SCD(1'b0)", text[start:end])
    if count != 1:
        raise ChainError(f"{middle} has {count} SCD connections")
    with open(copy, "w") as file:
        file.write(text[:start] + instance + text[end:])
    return middle


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("json", help="netlist as Yosys JSON")
    parser.add_argument("--header", help="SystemVerilog include with the chain lengths")
    parser.add_argument("--cut", type=int, metavar="CHAIN", help="chain to cut in a copy of the netlist")
    parser.add_argument("--netlist", help="Verilog netlist to copy for --cut")
    parser.add_argument("--copy", help="where the cut copy goes")
    args = parser.parse_args()

    try:
        top, module = load_netlist(args.json)
        chains, flop_count = trace(module)
    except (ChainError, OSError, KeyError, json.JSONDecodeError) as error:
        print(f"FAIL scan_chains: {error}")
        return 1

    print(f"{'chain':>5} {'flops':>6} {'inverts':>7}  first flop")
    for chain in chains:
        print(f"{chain['index']:>5} {chain['length']:>6} {int(chain['inverts']):>7}  {chain['flops'][0]}")
    on_chains = sum(chain["length"] for chain in chains)
    print(f"{on_chains} of {flop_count} scan flops of {top} are on {len(chains)} chains")

    if not chains or on_chains == 0:
        print("FAIL scan_chains: no chain")
        return 1
    if on_chains != flop_count:
        print(f"FAIL scan_chains: {flop_count - on_chains} scan flops are on no chain")
        return 1

    if args.header:
        write_header(args.header, chains)

    if args.cut is not None:
        if not (args.netlist and args.copy) or not 0 <= args.cut < len(chains):
            print("FAIL scan_chains: --cut needs a chain that exists, --netlist and --copy")
            return 1
        try:
            name = cut_chain(args.netlist, args.copy, chains[args.cut])
        except (ChainError, OSError) as error:
            print(f"FAIL scan_chains: {error}")
            return 1
        print(f"chain {args.cut} cut at the scan input of {name}")

    print("PASS scan_chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
