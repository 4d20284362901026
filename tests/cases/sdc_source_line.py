#!/usr/bin/env python3
# usage: tests/cases/sdc_source_line.py GOOD.sdc BAD.sdc
# adds the sign-off procedures by a source line after current_design, which flow/sdc_check.tcl must refuse
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as file:
    lines = file.read().splitlines(keepends=True)

heads = [number for number, line in enumerate(lines) if line.startswith("current_design ")]
if len(heads) != 1:
    sys.exit("sdc_source_line: no single current_design in " + source)
lines.insert(heads[0] + 1, "source /opt/signoff/sdc.tcl\n")

with open(target, "w") as file:
    file.writelines(lines)
print("sdc_source_line: " + target + " sources the sign-off procedures")
