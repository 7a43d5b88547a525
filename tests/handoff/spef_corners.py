# ------------------------------------------------------------------
# spef_corners.py
# Capacitance of each parasitics corner against typical
# ------------------------------------------------------------------

import re
import statistics
import sys

# Slow and fast scale every capacitance of the typical extraction
SCALES = {"slow": 1.12, "fast": 0.88}
TOLERANCE = 0.005


def give_up(text):
    print(f"FAIL spef_corners: {text}")
    sys.exit(1)


def net_caps(path):
    names = {}
    caps = {}
    unit = None
    try:
        with open(path) as file:
            for line in file:
                if line.startswith("*D_NET"):
                    words = line.split()
                    caps[words[1]] = float(words[2])
                elif line.startswith("*C_UNIT"):
                    words = line.split()
                    unit = float(words[1]) * {"PF": 1.0, "FF": 1e-3}[words[2].upper()]
                elif re.match(r"\*\d+ \S+$", line):
                    key, name = line.split()
                    names[key] = name
    except OSError:
        give_up(f"cannot read {path}")
    if unit is None or not caps:
        give_up(f"{path} has no C_UNIT or no nets")
    return {names.get(key, key): value * unit for key, value in caps.items()}


if len(sys.argv) != 4:
    give_up("usage: spef_corners.py TYP.spef SLOW.spef FAST.spef")
typical = net_caps(sys.argv[1])

failures = 0
for corner, path in zip(("slow", "fast"), sys.argv[2:]):
    caps = net_caps(path)
    if set(caps) != set(typical):
        give_up(f"{path} has {len(set(caps) ^ set(typical))} nets that the typical file has not, or lacks")
    ratios = [caps[name] / typical[name] for name in typical if typical[name] > 1e-6]
    median = statistics.median(ratios)
    low, high = min(ratios), max(ratios)
    text = (f"spef_corners {corner}: capacitance {median:.4f} of typical (from {low:.4f} to {high:.4f}), "
            f"expected {SCALES[corner]:.2f}")
    if abs(median - SCALES[corner]) <= TOLERANCE and high - low <= 2 * TOLERANCE:
        print(f"PASS {text}")
    else:
        print(f"FAIL {text}")
        failures += 1
sys.exit(1 if failures else 0)
