#!/usr/bin/env python3
# ====================================================================
# compare_grades.py
# Functional constraints of two speed grades compared
# ====================================================================
"""Compares the written functional constraints of two grades.

    compare_grades.py SDC_A LIMITS_A SDC_B LIMITS_B

Both files must hold the same commands in the same order. They may
differ only in clock periods and in the bounds of set_max_delay. Every
period must equal the grade's limit, and every bound must be derived
from the periods of its two clocks (the shorter one), or, from the
reset ports, from the shortest period of the functional mode.
"""

import re
import sys
import tomllib

NUMBER = re.compile(r"-?\d+(\.\d+)?")
TOLERANCE = 1e-4


def periods_of(limits_path):
    with open(limits_path, "rb") as handle:
        limits = tomllib.load(handle)
    periods = {}
    for clock in limits.get("timing", {}).get("clock", []):
        if "func" in clock.get("modes", ["func"]):
            for name in clock["name"]:
                periods.setdefault(name, clock["period_ns"])
    if not periods:
        raise SystemExit(f"FAIL grades: {limits_path} gives no functional clock")
    return periods


def commands_of(sdc_path):
    try:
        text = open(sdc_path).read()
    except OSError as error:
        raise SystemExit(f"FAIL grades: cannot read {sdc_path}: {error}")
    text = text.replace("\\\n", " ")
    commands = []
    for line in text.splitlines():
        line = " ".join(line.split())
        if line and not line.startswith("#"):
            commands.append(line)
    if not any(command.startswith("create_clock") for command in commands):
        raise SystemExit(f"FAIL grades: {sdc_path} creates no clock")
    return commands


def skeleton(command):
    return " ".join("#" if NUMBER.fullmatch(word) else word for word in command.split())


def numbers(command):
    return [float(word) for word in command.split() if NUMBER.fullmatch(word)]


def clocks_after(command, option):
    match = re.search(option + r" (\[list .*?\]\]|\[get_clocks \{[^}]*\}\])", command)
    if not match:
        return []
    return re.findall(r"\[get_clocks \{([^}]*)\}\]", match.group(1))


def expected(command, periods):
    """The value that a period or bound must have, or None if free."""
    if command.startswith("create_clock"):
        name = re.search(r"-name (\S+)", command).group(1)
        if name not in periods:
            return "no limit for clock " + name
        return periods[name]
    if command.startswith("set_max_delay"):
        sources = clocks_after(command, "-from")
        targets = clocks_after(command, "-to")
        if sources and targets:
            missing = [name for name in sources + targets if name not in periods]
            if missing:
                return "no limit for clock " + missing[0]
            return min(periods[name] for name in sources + targets)
        if "-from [list [get_ports" in command or "-from [get_ports" in command:
            return min(periods.values())
        return "a bound that is neither between clocks nor from ports"
    return None


def main():
    if len(sys.argv) != 5:
        raise SystemExit(__doc__)
    sdc_a, limits_a, sdc_b, limits_b = sys.argv[1:]
    grades = [(sdc_a, periods_of(limits_a), commands_of(sdc_a)),
              (sdc_b, periods_of(limits_b), commands_of(sdc_b))]
    faults = []

    commands_a, commands_b = grades[0][2], grades[1][2]
    if len(commands_a) != len(commands_b):
        faults.append(f"{len(commands_a)} commands against {len(commands_b)}")

    bounds = 0
    differing = 0
    for command_a, command_b in zip(commands_a, commands_b):
        if skeleton(command_a) != skeleton(command_b):
            faults.append(f"extra difference: '{command_a[:90]}' against '{command_b[:90]}'")
            continue
        if command_a != command_b:
            differing += 1
        for sdc, periods, command in ((sdc_a, grades[0][1], command_a), (sdc_b, grades[1][1], command_b)):
            goal = expected(command, periods)
            if goal is None:
                continue
            if isinstance(goal, str):
                faults.append(f"{sdc}: {goal}: '{command[:90]}'")
                continue
            bounds += 1
            value = numbers(command)[-1]
            if abs(value - goal) > TOLERANCE:
                faults.append(f"{sdc}: {value:g} ns is not derived from the grade's periods ({goal:g} ns): '{command[:90]}'")
        if command_a != command_b and expected(command_a, grades[0][1]) is None:
            faults.append(f"extra difference: '{command_a[:90]}' against '{command_b[:90]}'")

    for fault in faults:
        print(f"FAIL grades: {fault}")
    if faults:
        raise SystemExit(1)
    print(f"PASS grades: {len(commands_a)} commands alike but for {differing} periods and bounds, "
          f"{bounds} of them derived from the grades' periods")


if __name__ == "__main__":
    main()
