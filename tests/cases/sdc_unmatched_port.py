#!/usr/bin/env python3
# usage: tests/cases/sdc_unmatched_port.py GOOD.sdc BAD.sdc
# misspells m_coh_tready in the first constraint that names it, which flow/sdc_check.tcl must refuse
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as file:
    text = file.read()

port = "[get_ports {m_coh_tready}]"
if port not in text:
    sys.exit("sdc_unmatched_port: no constraint on m_coh_tready in " + source)

with open(target, "w") as file:
    file.write(text.replace(port, "[get_ports {m_coh_ready}]", 1))
print("sdc_unmatched_port: the first constraint on m_coh_tready now names m_coh_ready")
