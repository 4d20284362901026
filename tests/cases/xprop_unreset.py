#!/usr/bin/env python3
# usage: tests/cases/xprop_unreset.py RTL_DIR OUT_DIR
# copies the RTL with the reset of m_coh_tvalid taken out, which the reset X test must refuse
import shutil
import sys
from pathlib import Path

source, target = Path(sys.argv[1]), Path(sys.argv[2])
target.mkdir(parents=True, exist_ok=True)
for path in source.glob("*.sv"):
    shutil.copy(path, target / path.name)

patched = target / "ccd_stream_out.sv"
text = patched.read_text()
line = "      m_coh_tvalid <= 1'b0;\n"
if text.count(line) != 1:
    sys.exit("xprop_unreset: the reset of m_coh_tvalid is not where expected in " + str(source / patched.name))
patched.write_text(text.replace(line, ""))
