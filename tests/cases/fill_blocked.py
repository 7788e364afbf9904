#!/usr/bin/env python3
# ------------------------------------------------------------------
# fill_blocked.py
# Sealed die whose Metal2 the fill may not enter
# ------------------------------------------------------------------
"""Usage: fill_blocked.py OUT_GDS"""

import sys

import klayout.db as db

# A 1,000 um die with a seal ring and Metal1 to Metal5 drawn at 40%,
# except Metal2, which is empty and covered by its no-fill layer. The
# fill must refuse it, since no window of Metal2 can reach 25%.
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("chicory")


def um(value):
    return int(round(value * 1000))


die = db.Box(0, 0, um(1000), um(1000))
top.shapes(layout.layer(189, 0)).insert(die)
ring = db.Region(die) - db.Region(die.enlarged(-um(20), -um(20)))
top.shapes(layout.layer(39, 0)).insert(ring)

stripes = db.Region([db.Box(um(x), um(30), um(x + 4), um(970)) for x in range(30, 970, 10)])
for number in (8, 30, 50, 67):
    top.shapes(layout.layer(number, 0)).insert(stripes)
top.shapes(layout.layer(10, 23)).insert(die.enlarged(-um(20), -um(20)))

layout.write(sys.argv[1])
