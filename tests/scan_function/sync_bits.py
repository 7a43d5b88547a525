# ------------------------------------------------------------------
# sync_bits.py
# Chain positions of the reset synchronizer flops
# ------------------------------------------------------------------

import argparse
import os
import sys

# The chain tracer of the shift check is reused, without leaving a
# byte-code folder beside it
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan_shift"))

from scan_chains import (FLOP_OUTPUTS, ChainError, build_loads, endpoints,  # noqa: E402
                         load_netlist, port_bits)

SYNC_FLOPS = [f"u_rst_{domain}.rst_{stage}" for domain in ("bb", "link", "ring") for stage in ("meta", "sync")]


def flop_positions(module):
    """Chain, index from scan_in and inversion at the scan input of every flop"""
    scan_in = port_bits(module, "scan_in")
    scan_out = port_bits(module, "scan_out")
    outputs = {bit: index for index, bit in enumerate(scan_out) if isinstance(bit, int)}
    loads = build_loads(module)
    positions = {}
    for chain, bit in enumerate(scan_in):
        reached = endpoints(module, loads, outputs, bit, False)
        index = 0
        while len(reached) == 1 and reached[0][0] == "flop" and reached[0][1] not in positions:
            _, name, inverted = reached[0]
            positions[name] = (chain, index, inverted)
            index += 1
            cell = module["cells"][name]
            reached = []
            for pin, inverts in FLOP_OUTPUTS.items():
                for next_bit in cell["connections"].get(pin, []):
                    reached += endpoints(module, loads, outputs, next_bit, inverted ^ inverts)
    return positions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("json", help="netlist as Yosys JSON")
    parser.add_argument("header", help="SystemVerilog include to write")
    args = parser.parse_args()

    try:
        _, module = load_netlist(args.json)
        positions = flop_positions(module)
    except (ChainError, OSError, KeyError, ValueError) as error:
        print(f"FAIL sync_bits: {error}")
        return 1

    found = []
    for wanted in SYNC_FLOPS:
        names = [name for name in positions if name == wanted or name.startswith(wanted + "$")]
        if len(names) != 1:
            print(f"FAIL sync_bits: {len(names)} chain flops named {wanted}")
            return 1
        chain, index, inverted = positions[names[0]]
        print(f"{wanted:<22} chain {chain} flop {index} inverts {int(inverted)}")
        found.append((chain, index, inverted))

    def column(values):
        return ", ".join(str(int(value)) for value in values)

    with open(args.header, "w") as file:
        file.write("// Reset synchronizer flops on the chains of the netlist under test\n")
        file.write(f"localparam int SYNC_FLOPS = {len(found)};\n")
        file.write(f"localparam int SYNC_CHAIN [SYNC_FLOPS] = '{{{column(item[0] for item in found)}}};\n")
        file.write(f"localparam int SYNC_INDEX [SYNC_FLOPS] = '{{{column(item[1] for item in found)}}};\n")
        file.write(f"localparam bit SYNC_INVERTS [SYNC_FLOPS] = '{{{column(item[2] for item in found)}}};\n")
    print("PASS sync_bits")
    return 0


if __name__ == "__main__":
    sys.exit(main())
