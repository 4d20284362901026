#!/usr/bin/env python3
# usage: tests/cases/lef_obstruction_cut.py GOOD.lef BAD.lef
# drops the M2 obstruction that covers most of the northeast keep-out, which scripts/check_abstract_lef.py
# must refuse
import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as file:
    text = file.read()

size = re.search(r"^  SIZE (\S+) BY (\S+) ;", text, re.M)
obstruction = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
if size is None or obstruction is None:
    sys.exit("lef_obstruction_cut: no SIZE or OBS in " + source)
width, height = float(size.group(1)), float(size.group(2))
keepout = (width * 3 / 4, height * 2 / 3, width, height)

best = None
layer = None
offset = obstruction.start(1)
for line in re.finditer(r"^.*\n", obstruction.group(1), re.M):
    words = line.group(0).replace(";", " ").split()
    if words and words[0] == "LAYER":
        layer = words[1]
    elif words and words[0] == "RECT" and layer == "M2":
        x1, y1, x2, y2 = (float(word) for word in words[-4:])
        overlap = max(0.0, min(x2, keepout[2]) - max(x1, keepout[0])) * max(0.0, min(y2, keepout[3]) - max(y1, keepout[1]))
        if best is None or overlap > best[0]:
            best = (overlap, offset + line.start(), offset + line.end())
if best is None or best[0] == 0.0:
    sys.exit("lef_obstruction_cut: no M2 obstruction over the keep-out in " + source)

with open(target, "w") as file:
    file.write(text[:best[1]] + text[best[2]:])
print(f"lef_obstruction_cut: dropped {text[best[1]:best[2]].strip()} on M2")
