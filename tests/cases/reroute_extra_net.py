#!/usr/bin/env python3
# usage: tests/cases/reroute_extra_net.py GOOD.def BAD.def CHANGED_NETS.txt
# lengthens one wire of the first routed net that the list leaves out by 54 nm, which scripts/check_rerouted.py
# must refuse since only listed nets may be rerouted
import re
import sys

source, target, listing = sys.argv[1:4]
with open(listing) as file:
    changed = {line.strip() for line in file if line.strip()}

WIRE = re.compile(r"^(\s+(?:\+ ROUTED|NEW) M\d+ \( -?\d+ -?\d+ \) \( )(\*|-?\d+) (\*|-?\d+)( \).*)$")

section = None
net = None
edited = None
with open(source) as reader, open(target, "w") as writer:
    for line in reader:
        words = line.split()
        if words[:1] == ["NETS"]:
            section = "NETS"
        elif words[:2] == ["END", "NETS"]:
            section = None
        elif section and words[:1] == ["-"]:
            net = words[1]
        elif section and edited is None and net not in changed:
            match = WIRE.match(line)
            if match:
                x, y = match.group(2), match.group(3)
                if x != "*":
                    x = str(int(x) + 54)
                else:
                    y = str(int(y) + 54)
                line = f"{match.group(1)}{x} {y}{match.group(4)}\n"
                edited = net
        writer.write(line)

if edited is None:
    sys.exit(f"reroute_extra_net: no wire of an unlisted net in {source}")
print(edited)
