#!/usr/bin/env python3
# usage: tests/cases/abstract_slow_arc.py GOOD.lib BAD.lib
# makes the late clk to m_coh_tvalid arc of a timing model 5 ps slower, which the abstract check must refuse
import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as file:
    text = file.read()

pin = re.search(r'^    pin\("m_coh_tvalid"\) \{\n(.*?)^    \}\n', text, re.M | re.S)
if pin is None:
    sys.exit("abstract_slow_arc: no pin m_coh_tvalid in " + source)
groups = list(re.finditer(r"^      timing\(\) \{\n(.*?)^      \}\n", pin.group(1), re.M | re.S))
late = [group for group in groups if "timing_type : rising_edge;" in group.group(1) and "sdf_cond" not in group.group(1)]
if len(late) != 1:
    sys.exit(f"abstract_slow_arc: m_coh_tvalid has {len(late)} late rising_edge arcs in {source}")


def slower(match):
    numbers = ",".join(f"{float(number) + 5.0:g}" for number in match.group(1).split(","))
    return f'"{numbers}"'


def slower_tables(match):
    return re.sub(r'"([-0-9.e,]+)"', slower, match.group(0))


arc = late[0].group(0)
changed = re.sub(r"cell_(rise|fall)\(\w+\) \{.*?\}", slower_tables, arc, flags=re.S)
start = pin.start(1) + late[0].start()
text = text[:start] + changed + text[start + len(arc):]

with open(target, "w") as file:
    file.write(text)
print("abstract_slow_arc: clk to m_coh_tvalid is 5 ps slower in " + target)
