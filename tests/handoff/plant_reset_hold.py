# ------------------------------------------------------------------
# plant_reset_hold.py
# Timing model with a hold arc on a reset pin
# ------------------------------------------------------------------

import re
import sys


def give_up(text):
    sys.exit(f"plant_reset_hold: {text}")


if len(sys.argv) != 4:
    give_up("usage: plant_reset_hold.py MODEL.lib PIN FAULTY.lib")
model, pin, output = sys.argv[1:]
try:
    text = open(model).read()
except OSError:
    give_up(f"cannot read {model}")

pin_start = text.find(f'pin("{pin}") {{')
if pin_start < 0:
    give_up(f"no pin {pin} in {model}")
timing = re.compile(r"\n\s*timing\(\) \{").search(text, pin_start)
if not timing:
    give_up(f"{pin} has no timing group")

# Closing brace of the pin's first timing group
depth = 0
for end in range(text.index("{", timing.start()), len(text)):
    depth += {"{": 1, "}": -1}.get(text[end], 0)
    if depth == 0:
        break
group = text[timing.start():end + 1]
hold, count = re.subn(r"timing_type : (setup|recovery)_(\w+);", r"timing_type : hold_\2;", group)
if count != 1:
    give_up(f"the first timing group of {pin} is no setup check")

with open(output, "w") as file:
    file.write(text[:timing.start()] + hold + text[timing.start():])
print(f"plant_reset_hold: {pin} got a hold arc, wrote {output}")
