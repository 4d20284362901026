#!/usr/bin/env python3
# usage: tests/cases/pins_wrong_edge.py GOOD_pins.csv BAD_pins.csv
# lists m_coh_tvalid on the north edge and drops s_ref_tlast, which scripts/check_pins.py must refuse
import csv
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source, newline="") as file:
    reader = csv.DictReader(file)
    columns = reader.fieldnames
    rows = list(reader)

moved = 0
kept = []
for row in rows:
    if row["pin"] == "s_ref_tlast":
        continue
    if row["pin"] == "m_coh_tvalid":
        row["edge"] = "north"
        moved += 1
    kept.append(row)
if moved != 1 or len(kept) != len(rows) - 1:
    sys.exit("pins_wrong_edge: m_coh_tvalid or s_ref_tlast is not in " + source)

with open(target, "w", newline="") as file:
    writer = csv.DictWriter(file, fieldnames=columns, lineterminator="\n")
    writer.writeheader()
    writer.writerows(kept)
