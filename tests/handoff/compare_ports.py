# ------------------------------------------------------------------
# compare_ports.py
# Timing model against the block at every port
# ------------------------------------------------------------------

import re
import sys

# Both views see the same input slews (none) and output loads, so the
# model's tables agree with the block to a few ps
TOLERANCE_NS = 0.010


def give_up(text):
    print(f"FAIL liberty: {text}")
    sys.exit(1)


def load(path):
    found = {}
    try:
        with open(path) as file:
            for line in file:
                words = line.split("\t")
                if len(words) != 5:
                    give_up(f"unparsed line in {path}: {line.strip()}")
                name, direction, side, slack, time = words
                found[(name, side)] = (direction, float(time))
    except OSError:
        give_up(f"cannot read {path}")
    except ValueError:
        give_up(f"unparsed number in {path}")
    if not found:
        give_up(f"{path} holds no port")
    return found


if len(sys.argv) != 5:
    give_up("usage: compare_ports.py LABEL CONSTRAINTS.sdc BLOCK.tsv MODEL.tsv")
label = sys.argv[1]
block = load(sys.argv[3])
model = load(sys.argv[4])

# The reset ports are bounded by a maximum delay from the pin, so their
# figure is the slack under that bound. The block has no hold check on
# them, so a hold arc in the model fails as an untimed one.
try:
    constraints = open(sys.argv[2]).read()
except OSError:
    give_up(f"cannot read {sys.argv[2]}")
bounds = {}
for bound, names in re.findall(r"^set_max_delay -ignore_clock_latency ([\d.]+) -from \[get_ports \{([^}]*)\}\]",
                               constraints, re.M):
    bounds.update((name, float(bound)) for name in names.split())
if not bounds:
    give_up(f"no reset bound in {sys.argv[2]}")

failures = []
for name in sorted(bounds):
    if (name, "max") not in block:
        failures.append(f"{name} max: no reset path timed in the block")
    elif (name, "max") in model:
        print(f"liberty {label}: {name} max slack {model[(name, 'max')][1]:.4f} ns in the model, "
              f"{block[(name, 'max')][1]:.4f} ns in the block, under {bounds[name]} ns")
for key in sorted(set(block) - set(model)):
    failures.append(f"{key[0]} {key[1]}: timed in the block, no arc in the model")
for key in sorted(set(model) - set(block)):
    failures.append(f"{key[0]} {key[1]}: an arc in the model, untimed in the block")

worst = 0.0
worst_key = None
for key in sorted(set(block) & set(model)):
    direction, block_time = block[key]
    gap = model[key][1] - block_time
    if abs(gap) > abs(worst):
        worst, worst_key = gap, key
    if abs(gap) > TOLERANCE_NS:
        kind = "slack" if key[0] in bounds else "required" if direction == "input" else "arrival"
        failures.append(f"{key[0]} {key[1]}: {kind} {model[key][1]:.4f} ns in the model, "
                        f"{block_time:.4f} ns in the block")

for line in failures[:20]:
    print(f"FAIL liberty {label}: {line}")
if len(failures) > 20:
    print(f"FAIL liberty {label}: {len(failures) - 20} more")
where = f" at {worst_key[0]} {worst_key[1]}" if worst_key else ""
summary = (f"liberty {label}: {len(set(block) & set(model))} port checks, largest gap {worst * 1000:+.2f} ps{where}, "
           f"tolerance {TOLERANCE_NS * 1000:.0f} ps")
print(f"{'FAIL' if failures else 'PASS'} {summary}")
sys.exit(1 if failures else 0)
