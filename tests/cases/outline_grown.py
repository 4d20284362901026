#!/usr/bin/env python3
# usage: tests/cases/outline_grown.py GOOD.def BAD.def
# widens the die by one row height each way, keeping 1.3, which scripts/check_floorplan.py must refuse
# since the outline is fixed
import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as file:
    text = file.read()

die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
if die is None:
    sys.exit("outline_grown: no DIEAREA in " + source)
width = int(die.group(3))
height = int(die.group(4)) + 270
width = round(height * 1.3 / 54) * 54
text = text[:die.start()] + f"DIEAREA ( {die.group(1)} {die.group(2)} ) ( {width} {height} )" + text[die.end():]

with open(target, "w") as file:
    file.write(text)
