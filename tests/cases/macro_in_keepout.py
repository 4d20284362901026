#!/usr/bin/env python3
# usage: tests/cases/macro_in_keepout.py GOOD.def BAD.def
# moves the first SRAM into the northeast keep-out, which scripts/check_floorplan.py must refuse
import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as file:
    text = file.read()

die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
width = int(die.group(3))
height = int(die.group(4))
x = width - width // 8
y = height - height // 6

pattern = re.compile(r"^(\s*- \S+ fakeram7_128x64 \+ (?:FIXED|PLACED|FIRM)) \( -?\d+ -?\d+ \) (\S+) ;", re.M)
text, count = pattern.subn(lambda match: f"{match.group(1)} ( {x} {y} ) {match.group(2)} ;", text, count=1)
if count != 1:
    sys.exit("macro_in_keepout: no placed fakeram7_128x64 in " + source)

with open(target, "w") as file:
    file.write(text)
