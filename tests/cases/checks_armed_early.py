#!/usr/bin/env python3
# usage: tests/cases/checks_armed_early.py RTL_DIR OUT_DIR
# copies the RTL with every check armed from the first clock, as before the checks waited for a reset;
# scripts/assert_start_test must fail on the copy, since a random start stops it before reset
import pathlib
import sys

source, target = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
target.mkdir(parents=True, exist_ok=True)
count = 0
for path in sorted(source.glob("*.sv")):
    text = path.read_text()
    count += text.count("checks_armed && !rst")
    (target / path.name).write_text(text.replace("checks_armed && !rst", "!rst"))
if count == 0:
    sys.exit("checks_armed_early: no armed check in " + str(source))
print(f"checks_armed_early: {count} checks armed from the first clock in {target}")
