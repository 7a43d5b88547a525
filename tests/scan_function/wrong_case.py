# ------------------------------------------------------------------
# wrong_case.py
# Coefficient case with one coefficient changed
# ------------------------------------------------------------------

import argparse
import sys

PHASES = 256


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="coefficient case, one 16-bit word a line")
    parser.add_argument("copy", help="where the changed copy goes")
    parser.add_argument("--phase", type=int, default=77)
    parser.add_argument("--tap", type=int, default=2)
    parser.add_argument("--offset", type=lambda text: int(text, 0), default=0x0400)
    parser.add_argument("--taps", type=int, help="taps per phase; default from the file's length")
    args = parser.parse_args()

    with open(args.source) as file:
        lines = file.read().splitlines()
    words = [number for number, line in enumerate(lines) if line.strip() and not line.startswith("//")]
    taps = args.taps or len(words) // PHASES
    if len(words) != PHASES * taps or not 0 <= args.tap < taps:
        print(f"FAIL wrong_case: {args.source} has {len(words)} words, not {PHASES} phases of "
              f"{taps} taps with tap {args.tap}")
        return 1
    target = args.phase * taps + args.tap
    line = words[target]
    old = int(lines[line], 16)
    new = (old + args.offset) & 0xFFFF
    lines[line] = f"{new:04x}"
    with open(args.copy, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"phase {args.phase} tap {args.tap}: 0x{old:04x} changed to 0x{new:04x} in {args.copy}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
