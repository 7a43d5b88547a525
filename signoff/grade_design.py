#!/usr/bin/env python3
# ====================================================================
# grade_design.py
# Design description of a speed grade
# ====================================================================
"""Writes a grade's design description from design.json.

The clock periods and targets come from the grade's sign-off limits,
for the clocks of the functional mode. Everything else is design.json's,
so the two descriptions differ in their clocks alone.

    grade_design.py design.json signoff/dimity_asrc_156m.limits.toml design_156m.json
"""

import json
import sys
import tomllib


def grade_periods(limits_path):
    with open(limits_path, "rb") as handle:
        limits = tomllib.load(handle)
    periods = {}
    for clock in limits.get("timing", {}).get("clock", []):
        if "func" not in clock.get("modes", ["func"]):
            continue
        for name in clock["name"]:
            periods.setdefault(name, clock["period_ns"])
    return periods


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    source, limits_path, output = sys.argv[1:]
    with open(source) as handle:
        design = json.load(handle)
    periods = grade_periods(limits_path)

    for clock in design["clocks"]:
        if clock["port"] not in periods:
            sys.exit(f"{limits_path} gives no functional period for {clock['port']}")
        clock["period_ns"] = periods[clock["port"]]
        clock["target_ns"] = periods[clock["port"]]

    with open(output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
