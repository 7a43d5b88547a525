# ------------------------------------------------------------------
# tm2_spacing_case.py
# TopMetal2 test layouts for the TM2.bR spacing check
# ------------------------------------------------------------------

import argparse

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("variant", choices=["bad", "good"])
parser.add_argument("gds")
parser.add_argument("--layer", type=int, default=134)
parser.add_argument("--datatype", type=int, default=0)
args = parser.parse_args()

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("tm2_case")
metal = layout.layer(args.layer, args.datatype)


def line(x, y, width, length):
    """Horizontal line in um, lower left corner at (x, y)"""
    top.shapes(metal).insert(db.DBox(x, y, x + length, y + width))


# Pairs that keep the rule: 6 um apart over 100 um, 3 um apart over
# only 40 um, two 4 um lines 3 um apart, and a wide line alone
line(0, 0, 10, 100)
line(0, 16, 10, 100)
line(200, 0, 10, 100)
line(260, 13, 10, 100)
line(400, 0, 4, 100)
line(400, 7, 4, 100)
line(600, 0, 20, 300)

# Pairs that break it: two 10 um lines 3 um apart over 100 um, and a
# 10 um line beside a 2 um line 4 um apart over 80 um
if args.variant == "bad":
    line(0, 100, 10, 100)
    line(0, 113, 10, 100)
    line(200, 100, 10, 80)
    line(200, 114, 2, 80)

layout.write(args.gds)
