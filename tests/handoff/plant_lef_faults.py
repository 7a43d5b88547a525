# ------------------------------------------------------------------
# plant_lef_faults.py
# Copy of the abstract with four planted faults
# ------------------------------------------------------------------

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
height = float(re.search(r"SIZE\s+[\d.]+\s+BY\s+([\d.]+)", text).group(1))


def pin_block(name):
    match = re.search(rf"^  PIN {re.escape(name)}\n.*?^  END {re.escape(name)}\n", text, re.S | re.M)
    if not match:
        sys.exit(f"plant_lef_faults: no pin {name} in {source}")
    return match


# A DAC pin moved from the south edge to the north edge
block = pin_block("dac_i_data[0]").group(0)
moved = re.sub(r"RECT\s+([\d.]+)\s+[\d.]+\s+([\d.]+)\s+([\d.]+)\s*;",
               lambda m: f"RECT  {m.group(1)} {height - 0.8:.2f} {m.group(2)} {height:.2f} ;", block)
text = text.replace(block, moved)

# A link pin on Metal4
block = pin_block("link_valid").group(0)
text = text.replace(block, block.replace("      LAYER Metal2 ;", "      LAYER Metal4 ;"))

# A scan output without its pin
text = text.replace(pin_block("scan_out[7]").group(0), "")

# VSS on TopMetal2, and TopMetal2 blocked
block = pin_block("VSS").group(0)
text = text.replace(block, block.replace("LAYER TopMetal1 ;", "LAYER TopMetal2 ;"))
text = re.sub(r"(^  OBS\n)", r"\1    LAYER TopMetal2 ;\n     RECT  0 0 100 100 ;\n", text, flags=re.M)

open(target, "w").write(text)
print(f"plant_lef_faults: wrote {target}")
