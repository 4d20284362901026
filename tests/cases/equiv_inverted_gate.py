#!/usr/bin/env python3
# usage: tests/cases/equiv_inverted_gate.py GOOD.v BAD.v [PORT]
# inverts one gate, which the equivalence check must refuse: the first XOR2 becomes an XNOR2 of the same size,
# or with PORT the buffer that drives that output becomes an inverter
import re
import sys

source, target = sys.argv[1], sys.argv[2]
port = sys.argv[3] if len(sys.argv) > 3 else None
with open(source) as file:
    text = file.read()

if port is None:
    pattern = r"^\s*(XOR2)(x\w+_ASAP7_75t_\w+\s+(\\\S+|\S+)\s*\()"
    replacement = "XNOR2"
else:
    pattern = r"^\s*(BUF)(x\d+_ASAP7_75t_\w+\s+(\\\S+|\S+)\s*\(\s*\.A\([^)]*\),\s*\.Y\(" + re.escape(port) + r"\)\);)"
    replacement = "INV"
gate = re.search(pattern, text, re.M)
if gate is None:
    sys.exit("equiv_inverted_gate: no such gate in " + source)

with open(target, "w") as file:
    file.write(text[:gate.start(1)] + replacement + text[gate.end(1):])
print("equiv_inverted_gate: " + gate.group(3) + " is now " + replacement + gate.group(2).split()[0])
