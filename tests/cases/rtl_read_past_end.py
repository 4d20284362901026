#!/usr/bin/env python3
# usage: tests/cases/rtl_read_past_end.py RTL_DIR OUT_DIR
# copies the RTL with the accumulator bank read by its 5-bit index straight from the 25 entries, which can
# pass the end; the equivalence job must refuse the copy rather than accept any netlist value there
import pathlib
import sys

source, target = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
target.mkdir(parents=True, exist_ok=True)
for path in sorted(source.glob("*.sv")):
    (target / path.name).write_text(path.read_text())

correlator = target / "ccd_correlator.sv"
text = correlator.read_text()
total = "bank_by_index[mac3_index]"
if total not in text:
    sys.exit("rtl_read_past_end: no total bank read in " + str(correlator))
correlator.write_text(text.replace(total, "bank[mac3_index]"))
print(f"rtl_read_past_end: {correlator} reads bank[mac3_index]")
