#!/usr/bin/env python3
# usage: tests/cases/scan_broken_link.py GOOD.v BAD.v
# feeds the first scan flop of the netlist from its own output, which cuts its chain there
import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as file:
    text = file.read()

flop = re.search(r"^\s*SDF[HL]x\d_ASAP7_75t_\w+\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S)
if flop is None:
    sys.exit("scan_broken_link: no scan flop in " + source)
pins = flop.group(2)
output = re.search(r"\.QN\(([^)]*)\)", pins)
if output is None or ".SI(" not in pins:
    sys.exit("scan_broken_link: " + flop.group(1) + " has no QN or SI connection")
broken = re.sub(r"\.SI\([^)]*\)", lambda match: f".SI({output.group(1)})", pins, count=1)

with open(target, "w") as file:
    file.write(text[:flop.start(2)] + broken + text[flop.end(2):])
print("scan_broken_link: " + flop.group(1) + " now shifts its own output")
