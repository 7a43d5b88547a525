#!/usr/bin/env python3
# ====================================================================
# cut_registers.py
# Same cut points applied to two flat netlists
# ====================================================================
"""Cuts the points of a list alike in a new and an old flat netlist.

    cut_registers.py LIST --lib LIB... --new IN OUT --old IN OUT

A line of the list is 'cut NAME reason' or 'drop NAME reason'. A cut
NAME is a register, whose data pin is cut, or INSTANCE/PIN. Each cut
point must be found once in each netlist and is driven in both by a
new input of its own. A dropped register must be found once in the new
netlist and never in the old one. It is removed, and after the cuts
nothing but other dropped registers may read it.
"""

import argparse
import re
import sys
from collections import deque

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>/\*.*?\*/|//[^\n]*)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<string>"[^"]*")
  | (?P<punct>.)
""", re.X | re.S)

PORT_PREFIX = "cut_"

# Word cells without state, each with its result at Y
WORD_CELLS = set("""
    not pos neg and or xor xnor reduce_and reduce_or reduce_xor reduce_xnor reduce_bool
    logic_not logic_and logic_or shl shr sshl sshr shift shiftx lt le eq ne eqx nex ge gt
    add sub mul div mod divfloor modfloor pow mux pmux bmux demux bwmux
""".split())


class CutError(Exception):
    pass


class Token:
    __slots__ = ("kind", "text", "start", "end")

    def __init__(self, kind, text, start, end):
        self.kind = kind
        self.text = text
        self.start = start
        self.end = end

    @property
    def word(self):
        return self.text[1:] if self.kind == "escaped" else self.text


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment", "attribute"):
            continue
        tokens.append(Token(kind, match.group(), match.start(), match.end()))
    return tokens


def matching(tokens, index, opening, closing):
    depth = 0
    for position in range(index, len(tokens)):
        if tokens[position].text == opening:
            depth += 1
        elif tokens[position].text == closing:
            depth -= 1
            if depth == 0:
                return position
    raise CutError(f"unbalanced '{opening}' at offset {tokens[index].start}")


# ==================================================================
# Liberty
# ==================================================================

GROUP = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*"?([^";{}\n]*)"?\s*;')
STATEFUL = {"ff", "latch", "ff_bank", "latch_bank", "statetable", "memory"}


def read_liberty(paths):
    """Each cell's output pins and whether it holds state"""
    cells = {}
    for path in paths:
        with open(path) as file:
            text = re.sub(r"/\*.*?\*/", " ", file.read(), flags=re.S).replace("\\\n", " ")
        stack = []
        for match in GROUP.finditer(text):
            if match.group(1):
                stack.append((match.group(1), match.group(2).strip().strip('"')))
                if len(stack) == 2 and stack[1][0] == "cell":
                    cell = cells.setdefault(stack[1][1], {"stateful": False, "outputs": set(), "pins": set()})
                elif len(stack) == 3 and stack[1][0] == "cell":
                    if stack[2][0] in STATEFUL:
                        cell["stateful"] = True
                    elif stack[2][0] in ("pin", "bus"):
                        cell["pins"].add(stack[2][1])
            elif match.group(0) == "}":
                if not stack:
                    raise CutError(f"{path}: unbalanced braces")
                stack.pop()
            elif len(stack) == 2 and stack[1][0] == "cell":
                if match.group(3) == "clock_gating_integrated_cell":
                    cell["stateful"] = True
            elif len(stack) == 3 and stack[1][0] == "cell" and stack[2][0] in ("pin", "bus"):
                if match.group(3) == "direction" and match.group(4).strip() == "output":
                    cell["outputs"].add(stack[2][1])
        if stack:
            raise CutError(f"{path}: unbalanced braces")
    if not cells:
        raise CutError("no cells in the libraries")
    return cells


# ==================================================================
# Netlist
# ==================================================================

class Instance:
    def __init__(self, cell, name, start, end):
        self.cell = cell
        self.name = name
        self.start = start
        self.end = end
        self.pins = {}

    @property
    def register(self):
        return self.name.split("$", 1)[0]


class Netlist:
    def __init__(self, path):
        self.path = path
        with open(path) as file:
            self.text = file.read()
        self.tokens = tokenize(self.text)
        self.ranges = {}
        self.directions = {}
        self.instances = {}
        self.assigns = []
        self.header_close = None
        self.header_end = None
        self.parse()

    def parse(self):
        tokens = self.tokens
        index = 0
        modules = 0
        while index < len(tokens):
            first = tokens[index]
            if first.text == "endmodule":
                index += 1
                continue
            end = index
            while end < len(tokens) and tokens[end].text != ";":
                end += 1
            if end == len(tokens):
                raise CutError(f"{self.path}: statement without ';' at offset {first.start}")
            statement = tokens[index:end]
            word = first.text
            if word == "module":
                modules += 1
                self.header_close = statement[-1]
                self.header_end = tokens[end]
            elif word in ("input", "output", "inout", "wire"):
                self.declare(statement)
            elif word == "assign":
                equals = [position for position, token in enumerate(statement) if token.text == "="]
                if not equals:
                    raise CutError(f"{self.path}: assign without '=' at offset {first.start}")
                self.assigns.append((statement[1:equals[0]], statement[equals[0] + 1:]))
            else:
                self.add_instance(statement, tokens[end].end)
            index = end + 1
        if modules != 1:
            raise CutError(f"{self.path}: {modules} modules, one flat module expected")

    def declare(self, statement):
        kind = statement[0].text
        rest = statement[1:]
        width = None
        if rest and rest[0].text == "[":
            close = matching(rest, 0, "[", "]")
            numbers = [token.text for token in rest[1:close] if token.text != ":"]
            width = (int(numbers[0]), int(numbers[-1]))
            rest = rest[close + 1:]
        for token in rest:
            if token.text == ",":
                continue
            if token.kind not in ("name", "escaped"):
                raise CutError(f"{self.path}: unexpected '{token.text}' in a declaration at offset {token.start}")
            if width is not None:
                self.ranges[token.word] = width
            else:
                self.ranges.setdefault(token.word, None)
            if kind != "wire":
                self.directions[token.word] = kind

    def add_instance(self, statement, end):
        position = 1
        if statement[position].text == "#":
            position = matching(statement, position + 1, "(", ")") + 1
        name = statement[position]
        instance = Instance(statement[0].word, name.word, statement[0].start, end)
        close = matching(statement, position + 1, "(", ")")
        index = position + 2
        while index < close:
            token = statement[index]
            if token.text == ",":
                index += 1
                continue
            if token.text != ".":
                raise CutError(f"{self.path}: {instance.name} has a connection by order")
            pin = statement[index + 1].word
            pin_close = matching(statement, index + 2, "(", ")")
            instance.pins[pin] = (statement[index + 3:pin_close], statement[index + 2].end, statement[pin_close].start)
            index = pin_close + 1
        if instance.name in self.instances:
            raise CutError(f"{self.path}: {instance.name} is declared twice")
        self.instances[instance.name] = instance

    # Bits of a net, most significant first
    def net_bits(self, name, select=None):
        if name not in self.ranges:
            raise CutError(f"{self.path}: undeclared net {name}")
        declared = self.ranges[name]
        if declared is None:
            if select not in (None, (0, 0)):
                raise CutError(f"{self.path}: select of the scalar {name}")
            return [(name, 0)]
        high, low = select if select else declared
        step = -1 if high >= low else 1
        return [(name, bit) for bit in range(high, low + step, step)]

    def wiring(self, tokens):
        """Bits of a concatenation, select or constant, or None for logic"""
        if not tokens:
            return []
        bits, position = self.primary(tokens, 0)
        return bits if bits is not None and position == len(tokens) else None

    def primary(self, tokens, position):
        if position >= len(tokens):
            return None, position
        token = tokens[position]
        if token.kind == "number":
            if "'" not in token.text:
                return None, position
            size = token.text.split("'")[0]
            return [None] * int(size or 32), position + 1
        if token.kind in ("name", "escaped"):
            if position + 1 < len(tokens) and tokens[position + 1].text == "[":
                close = matching(tokens, position + 1, "[", "]")
                numbers = [int(item.text) for item in tokens[position + 2:close] if item.text != ":"]
                if len(numbers) not in (1, 2) or close - position - 2 != 2 * len(numbers) - 1:
                    return None, position
                return self.net_bits(token.word, (numbers[0], numbers[-1])), close + 1
            return self.net_bits(token.word), position + 1
        if token.text == "{":
            close = matching(tokens, position, "{", "}")
            inner = tokens[position + 1:close]
            if len(inner) > 1 and inner[0].kind == "number" and inner[1].text == "{":
                repeated = self.wiring(inner[1:])
                if repeated is None:
                    return None, position
                return repeated * int(inner[0].text), close + 1
            bits = []
            index = 0
            while index < len(inner):
                part, index = self.primary(inner, index)
                if part is None:
                    return None, position
                bits.extend(part)
                if index < len(inner):
                    if inner[index].text != ",":
                        return None, position
                    index += 1
            return bits, close + 1
        return None, position

    def references(self, tokens):
        """Every bit that an expression with logic may read"""
        bits = []
        position = 0
        while position < len(tokens):
            token = tokens[position]
            if token.kind in ("name", "escaped"):
                part, after = self.primary(tokens, position)
                if part is None:
                    raise CutError(f"{self.path}: select of {token.word} not understood")
                bits.extend(part)
                position = after
            else:
                position += 1
        return [bit for bit in bits if bit is not None]


# ==================================================================
# Cut list
# ==================================================================

def read_list(path):
    entries = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split(None, 2)
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) < 3 or fields[0] not in ("cut", "drop"):
                raise CutError(f"{path}:{number}: expected 'cut NAME reason' or 'drop NAME reason'")
            entries.append((fields[0], fields[1], fields[2].strip()))
    names = [name for _, name, _ in entries]
    repeated = sorted({name for name in names if names.count(name) > 1})
    if repeated:
        raise CutError(f"{path}: listed twice: {', '.join(repeated)}")
    if not entries:
        raise CutError(f"{path}: no cut points")
    return entries


def port_name(name):
    return PORT_PREFIX + re.sub(r"\W", "_", name)


def find_point(netlist, cells, name):
    """Instance and pin of a cut point"""
    if "/" in name:
        instance_name, pin = name.rsplit("/", 1)
        matches = [netlist.instances[instance_name]] if instance_name in netlist.instances else []
    else:
        pin = "D"
        matches = [instance for instance in netlist.instances.values()
                   if instance.register == name and "$" in instance.name]
    if len(matches) != 1:
        raise CutError(f"{name} matches {len(matches)} instances in {netlist.path}")
    instance = matches[0]
    if "/" not in name and not cells.get(instance.cell, {}).get("stateful"):
        raise CutError(f"{name} is a {instance.cell} in {netlist.path}, not a register")
    if pin not in instance.pins:
        raise CutError(f"{name}: {instance.name} has no pin {pin} in {netlist.path}")
    return instance, pin


def find_register(netlist, cells, name):
    matches = [instance for instance in netlist.instances.values()
               if instance.register == name and "$" in instance.name
               and cells.get(instance.cell, {}).get("stateful")]
    return matches


def cut(netlist, cells, entries, dropping):
    """Edited text of a netlist, and what was cut or removed in it"""
    edits = []
    found = {}
    ports = []
    for action, name, _ in entries:
        if action == "cut":
            instance, pin = find_point(netlist, cells, name)
            port = port_name(name)
            if port in netlist.ranges:
                raise CutError(f"{netlist.path} already has a net {port}")
            _, start, end = instance.pins[pin]
            edits.append((start, end, port))
            ports.append(port)
            found[name] = f"{instance.name}/{pin}"
        else:
            matches = find_register(netlist, cells, name)
            if dropping:
                if len(matches) != 1:
                    raise CutError(f"{name} matches {len(matches)} registers in {netlist.path}")
                start = netlist.text.rfind("\n", 0, matches[0].start) + 1
                end = matches[0].end + (netlist.text[matches[0].end:matches[0].end + 1] == "\n")
                edits.append((start, end, ""))
                found[name] = matches[0].name
            elif matches:
                raise CutError(f"{name} is also a register of {netlist.path} ({matches[0].name}), "
                               "so it must be compared, not dropped")
    edits.append((netlist.header_close.start, netlist.header_close.start,
                  "".join(f", {port}" for port in ports)))
    edits.append((netlist.header_end.end, netlist.header_end.end,
                  "".join(f"\n  input {port};\n  wire {port};" for port in ports)))
    text = netlist.text
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    return text, found


# ==================================================================
# Checks of a cut netlist
# ==================================================================

def check_cut(netlist, cells, entries, dropped_names):
    for action, name, _ in entries:
        if action == "cut":
            instance, pin = find_point(netlist, cells, name)
            connected = [token.word for token in instance.pins[pin][0]]
            if connected != [port_name(name)] or netlist.directions.get(port_name(name)) != "input":
                raise CutError(f"{name} is not driven by input {port_name(name)} in {netlist.path}")
    left = [name for name in dropped_names if find_register(netlist, cells, name)]
    if left:
        raise CutError(f"still in {netlist.path}: {', '.join(left)}")


def unread_check(netlist, cells, dropped_nets):
    """Points other than removed registers that the removed registers' outputs reach"""
    readers = {}
    outputs_of = {}

    def reads(bits, reader):
        for bit in bits:
            if bit is not None:
                readers.setdefault(bit, []).append(reader)

    for left, right in netlist.assigns:
        targets = netlist.wiring(left)
        if targets is None:
            raise CutError(f"{netlist.path}: assign to an expression")
        sources = netlist.wiring(right)
        if sources is not None and len(sources) == len(targets):
            for source, target in zip(sources, targets):
                reads([source], ("bits", [target]))
        else:
            reads(netlist.references(right), ("bits", targets))

    for instance in netlist.instances.values():
        if instance.cell.startswith("$"):
            if instance.cell[1:] not in WORD_CELLS:
                raise CutError(f"{netlist.path}: {instance.name} is a {instance.cell}, not known as logic")
            stateful = False
            outputs = {"Y"} & set(instance.pins)
        elif instance.cell in cells:
            stateful = cells[instance.cell]["stateful"]
            outputs = {pin for pin in instance.pins if pin in cells[instance.cell]["outputs"]}
        else:
            raise CutError(f"{netlist.path}: {instance.cell} of {instance.name} is in no library")
        driven = []
        for pin in outputs:
            bits = netlist.wiring(instance.pins[pin][0])
            if bits is None:
                raise CutError(f"{netlist.path}: output {instance.name}/{pin} drives an expression")
            driven.extend(bit for bit in bits if bit is not None)
        outputs_of[instance.name] = driven
        for pin, (tokens, _, _) in instance.pins.items():
            if pin in outputs:
                continue
            bits = netlist.wiring(tokens)
            bits = bits if bits is not None else netlist.references(tokens)
            reader = ("point", f"{instance.name}/{pin}") if stateful else ("cell", instance.name)
            reads(bits, reader)

    for name, direction in netlist.directions.items():
        if direction == "output":
            reads(netlist.net_bits(name), ("point", f"output {name}"))

    reached = set()
    points = set()
    queue = deque(dropped_nets)
    while queue:
        bit = queue.popleft()
        if bit in reached:
            continue
        reached.add(bit)
        for kind, target in readers.get(bit, []):
            if kind == "bits":
                queue.extend(target)
            elif kind == "cell":
                queue.extend(outputs_of[target])
            else:
                points.add(target)
    return sorted(points)


def main():
    parser = argparse.ArgumentParser(description="Cuts the points of a list alike in two flat netlists")
    parser.add_argument("list")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--new", nargs=2, required=True, metavar=("IN", "OUT"))
    parser.add_argument("--old", nargs=2, required=True, metavar=("IN", "OUT"))
    args = parser.parse_args()

    try:
        entries = read_list(args.list)
        cells = read_liberty(args.lib)
        dropped_names = [name for action, name, _ in entries if action == "drop"]

        new = Netlist(args.new[0])
        old = Netlist(args.old[0])
        dropped_nets = []
        for name in dropped_names:
            for register in find_register(new, cells, name):
                for pin in cells[register.cell]["outputs"] & set(register.pins):
                    bits = new.wiring(register.pins[pin][0]) or []
                    dropped_nets.extend(bit for bit in bits if bit is not None)

        new_text, new_found = cut(new, cells, entries, dropping=True)
        old_text, old_found = cut(old, cells, entries, dropping=False)
        for path, text in ((args.new[1], new_text), (args.old[1], old_text)):
            with open(path, "w") as file:
                file.write(text)

        new_cut = Netlist(args.new[1])
        check_cut(new_cut, cells, entries, dropped_names)
        check_cut(Netlist(args.old[1]), cells, entries, dropped_names)
        points = unread_check(new_cut, cells, dropped_nets)
        if points:
            raise CutError("the dropped registers still reach " + ", ".join(points[:8])
                           + (f" and {len(points) - 8} more" if len(points) > 8 else ""))
    except (CutError, OSError, ValueError, IndexError) as error:
        print(f"cut_registers: {error}", file=sys.stderr)
        return 1

    width = max(len(name) for _, name, _ in entries)
    print(f"Cut in both netlists, each point driven by an input {PORT_PREFIX}NAME:")
    for action, name, reason in entries:
        if action == "cut":
            place = new_found[name] if new_found[name] == old_found[name] else f"{new_found[name]}, {old_found[name]}"
            print(f"  {name:<{width}}  {place:<36}  {reason}")
    print("Left out of the new netlist, read by nothing that is compared:")
    for action, name, reason in entries:
        if action == "drop":
            print(f"  {name:<{width}}  {new_found[name]:<36}  {reason}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
