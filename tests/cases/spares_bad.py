#!/usr/bin/env python3
# usage: tests/cases/spares_bad.py GOOD.def BAD.def FAULT [FAULT ...]
# faults: halo (a spare 1 um off a macro edge), keepout (a spare in the north-east keep-out),
# input (a spare input on a logic net), output (a logic input on a still tied spare's output),
# driver (a middle cluster short of one x8 driver).
# scripts/check_spares.py must refuse each of them.
import re
import sys

FAULTS = ("halo", "keepout", "input", "output", "driver")

if len(sys.argv) < 4 or any(fault not in FAULTS for fault in sys.argv[3:]):
    sys.exit("usage: spares_bad.py GOOD.def BAD.def " + "|".join(FAULTS) + " ...")
source, target, faults = sys.argv[1], sys.argv[2], sys.argv[3:]
with open(source) as file:
    text = file.read()

first = re.search(r"^\s*- spare_c(\d+)_", text, re.M)
if first is None:
    sys.exit("spares_bad: no spare cells in " + source)
cluster = first.group(1)


def move(name, x, y):
    global text
    pattern = re.compile(r"^(\s*- %s \S+ .*?\+ (?:PLACED|FIXED)) \( -?\d+ -?\d+ \)" % re.escape(name), re.M)
    text, count = pattern.subn(lambda match: f"{match.group(1)} ( {x} {y} )", text, count=1)
    if count != 1:
        sys.exit(f"spares_bad: no placed {name} in {source}")
    print(f"spares_bad: {name} moved to ( {x} {y} )")


def nets_section():
    match = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if match is None:
        sys.exit("spares_bad: no NETS section in " + source)
    return match.start(1), match.group(1)


def take_connection(component, pin):
    global text
    start, section = nets_section()
    match = re.search(r" \( %s %s \)" % (re.escape(component), re.escape(pin)), section)
    if match is None:
        sys.exit(f"spares_bad: {component} {pin} is on no net")
    text = text[:start + match.start()] + text[start + match.end():]


def logic_net():
    start, section = nets_section()
    match = re.search(r"^\s*- (?!spare_)(\S+) \( (?!PIN )(?!spare_)(\S+) (\S+) \)", section, re.M)
    if match is None:
        sys.exit("spares_bad: no logic net in " + source)
    return start + match.end(1), match.group(1), match.group(2), match.group(3)


if "halo" in faults:
    macro = re.search(r"^\s*- (\S+) fake(?:ram7|regfile)_128x64 \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", text, re.M)
    if macro is None:
        sys.exit("spares_bad: no placed macro in " + source)
    print(f"spares_bad: next to {macro.group(1)}")
    move(f"spare_c{cluster}_flop_1", int(macro.group(2)) - 1000, int(macro.group(3)) + 1000)

if "keepout" in faults:
    die = re.search(r"^DIEAREA \( -?\d+ -?\d+ \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if die is None:
        sys.exit("spares_bad: no rectangular die area in " + source)
    corner = re.search(r"^\s*- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( %s %s \)" % (die.group(1), die.group(2)), text, re.M)
    if corner is None:
        sys.exit("spares_bad: no placement blockage at the north-east corner in " + source)
    move(f"spare_c{cluster}_nor2_1", (int(corner.group(1)) + int(die.group(1))) // 2, (int(corner.group(2)) + int(die.group(2))) // 2)

if "input" in faults:
    spare = f"spare_c{cluster}_nand2_0"
    take_connection(spare, "B")
    position, net, component, pin = logic_net()
    text = text[:position] + f" ( {spare} B )" + text[position:]
    print(f"spares_bad: {spare} B moved onto {net}")

# the first connection of a logic net whose pin is A is taken as the load, which holds for the ASAP7 cells
if "output" in faults:
    spare = f"spare_c{cluster}_nand2_1"
    start, section = nets_section()
    match = re.search(r"^\s*- (?!spare_)(\S+) (?:\( \S+ \S+ \) )*?\( (?!PIN )(?!spare_)(\S+) A \)", section, re.M)
    if match is None:
        sys.exit("spares_bad: no logic cell input A in " + source)
    net, component = match.group(1), match.group(2)
    take_connection(component, "A")
    text, count = re.subn(r"^NETS (\d+) ;", lambda found: f"NETS {int(found.group(1)) + 1} ;", text, count=1, flags=re.M)
    text = re.sub(r"^END NETS", f"    - eco_net_0 ( {spare} Y ) ( {component} A ) + USE SIGNAL ;\nEND NETS", text, count=1, flags=re.M)
    print(f"spares_bad: {component} A moved from {net} onto {spare} Y")

# a middle cluster is one with a fourth x8 buffer; the last of them leaves the layout with its connections
if "driver" in faults:
    middle = re.search(r"^\s*- (spare_c\d+_buf8_3) ", text, re.M)
    if middle is None:
        sys.exit("spares_bad: no middle cluster with four x8 buffers in " + source)
    spare = middle.group(1)
    text, count = re.subn(r"^\s*- %s \S+ .*?;\n" % re.escape(spare), "", text, count=1, flags=re.M | re.S)
    if count != 1:
        sys.exit(f"spares_bad: {spare} could not be removed from {source}")
    text = re.sub(r" \( %s \S+ \)" % re.escape(spare), "", text)
    text, count = re.subn(r"^COMPONENTS (\d+) ;", lambda found: f"COMPONENTS {int(found.group(1)) - 1} ;", text, count=1, flags=re.M)
    if count != 1:
        sys.exit("spares_bad: no COMPONENTS section in " + source)
    print(f"spares_bad: {spare} removed")

with open(target, "w") as file:
    file.write(text)
