#!/usr/bin/env python3
# usage: tests/cases/lef_pin_moved.py GOOD.lef BAD.lef
# moves the pin of m_coh_tvalid one pin pitch (0.24 um) up the east edge, which scripts/check_abstract_lef.py
# must refuse
import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as file:
    text = file.read()

pin = re.search(r"^  PIN m_coh_tvalid\n.*?^        RECT\s+(\S+) (\S+) (\S+) (\S+) ;", text, re.M | re.S)
if pin is None:
    sys.exit("lef_pin_moved: no shape of m_coh_tvalid in " + source)
x1, y1, x2, y2 = (float(pin.group(index)) for index in range(1, 5))
moved = f"{x1:g} {y1 + 0.24:.3f} {x2:g} {y2 + 0.24:.3f}"
text = text[:pin.start(1)] + moved + text[pin.end(4):]

with open(target, "w") as file:
    file.write(text)
print(f"lef_pin_moved: m_coh_tvalid now at {moved}")
