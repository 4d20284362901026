#!/usr/bin/env python3
import argparse
import re
import sys

UTILIZATION_PCT = 62.0
# the outline is fixed, so utilization follows the netlist; outside this band the outline is derived again
FLOORPLAN_TOLERANCE_PCT = 2.0
OUTLINE_TOLERANCE_UM = 0.001
# taps are left out and repair buffers are counted, so placement may only add
PLACED_MARGIN_PCT = (-FLOORPLAN_TOLERANCE_PCT, 8.0)
KEEPOUT_WIDTH_SHARE = 1 / 4
KEEPOUT_HEIGHT_SHARE = 1 / 3
LOW_LAYERS = {"M1", "M2", "M3", "M4", "V1", "V2", "V3", "V4"}
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
MACRO_ORIENTS = {"N", "FN", "S", "FS"}
MACRO_COUNTS = {"fakeram7_128x64": 36, "fakeregfile_128x64": 9}
NOT_COUNTED = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SCAN_TWIN = re.compile(r"^DFF([HL])QN(x[123])_ASAP7_75t_(L|R|SL)$")

PIN_SIDES = [
    (re.compile(r"^s_new_"), "west", "north"),
    (re.compile(r"^s_ref_"), "west", "south"),
    (re.compile(r"^m_coh_"), "east", "below_keepout"),
    (re.compile(r"^(clk|rst_n|pclk|presetn|apb_.*|irq|scan_.*|test_mode)(\[\d+\])?$"), "south", None),
]


def read_settings(path):
    settings = {}
    with open(path) as file:
        for line in file:
            match = re.match(r"^set\s+(\w+)\s+(.+?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_lefs(list_path):
    sizes = {}
    classes = {}
    with open(list_path) as listing:
        paths = [line.strip() for line in listing if line.strip()]
    for path in paths:
        macro = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "CLASS":
                    classes[macro] = words[1]
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, classes


def statements(text, section):
    match = re.search(r"^%s\b[^;]*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [part.split() for part in match.group(1).split(";") if part.strip()]


def transform(rect, orient):
    (x1, y1), (x2, y2) = rect
    points = [(x1, y1), (x2, y2)]
    turned = {
        "N": lambda x, y: (x, y),
        "S": lambda x, y: (-x, -y),
        "E": lambda x, y: (y, -x),
        "W": lambda x, y: (-y, x),
        "FN": lambda x, y: (-x, y),
        "FS": lambda x, y: (x, -y),
        "FE": lambda x, y: (y, x),
        "FW": lambda x, y: (-y, -x),
    }[orient]
    moved = [turned(x, y) for x, y in points]
    xs = [p[0] for p in moved]
    ys = [p[1] for p in moved]
    return min(xs), min(ys), max(xs), max(ys)


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def read_def(path):
    with open(path) as file:
        text = file.read()
    design = {}
    design["dbu"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    numbers = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()
    design["die"] = tuple(float(n) for n in numbers)

    design["rows"] = []
    for match in re.finditer(r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        name, site, x, y, orient, count_x, count_y, step_x, step_y = match.groups()
        design["rows"].append((name, int(x), int(y), int(count_x), int(step_x)))

    design["components"] = []
    for words in statements(text, "COMPONENTS"):
        if words[0] != "-":
            continue
        name, master = words[1], words[2]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
        design["components"].append((name, master, place))

    design["pins"] = []
    for words in statements(text, "PINS"):
        if words[0] != "-" or "SPECIAL" in words:
            continue
        name = words[1]
        layers = []
        location = None
        for index, word in enumerate(words):
            if word == "LAYER":
                rect = ((int(words[index + 3]), int(words[index + 4])), (int(words[index + 7]), int(words[index + 8])))
                layers.append((words[index + 1], rect))
            if word in ("PLACED", "FIXED", "COVER"):
                location = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
        design["pins"].append((name, layers, location))

    design["via_layers"] = {}
    for words in statements(text, "VIAS"):
        if words[0] != "-":
            continue
        layers = set()
        for index, word in enumerate(words):
            if word == "LAYERS":
                layers.update(words[index + 1:index + 4])
            if word == "RECT":
                layers.add(words[index + 1])
        design["via_layers"][words[1]] = layers

    design["wires"] = []
    for section, special in (("SPECIALNETS", True), ("NETS", False)):
        for words in statements(text, section):
            if words[0] != "-":
                continue
            net = words[1]
            design["wires"].extend((net, special) + shape for shape in wire_shapes(words))
    return design


def wire_shapes(words):
    """(layer, box) for each segment and via of a routed net, in database units."""
    shapes = []
    layer = None
    width = 0
    last = None
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(words):
            layer = words[index + 1]
            index += 2
            if index < len(words) and re.match(r"^\d+$", words[index]):
                width = int(words[index])
                index += 1
            else:
                width = 0
            last = None
            continue
        if word == "(" and layer:
            x, y = words[index + 1], words[index + 2]
            x = last[0] if x == "*" and last else int(x)
            y = last[1] if y == "*" and last else int(y)
            half = width // 2
            if last is not None:
                shapes.append((layer, (min(x, last[0]) - half, min(y, last[1]) - half, max(x, last[0]) + half, max(y, last[1]) + half)))
            last = (x, y)
            index += 4 if words[index + 3] == ")" else 5
            continue
        if layer and last is not None and re.match(r"^[A-Za-z]\w*$", word) and word not in ("SHAPE", "STRIPE", "FOLLOWPIN", "RING", "BLOCKRING", "COREWIRE", "PADRING", "IOWIRE", "MASK", "RECT", "VIRTUAL", "STYLE", "TAPER", "TAPERRULE", "USE", "POWER", "GROUND", "SIGNAL", "CLOCK"):
            shapes.append(("via:" + word, (last[0] - 1, last[1] - 1, last[0] + 1, last[1] + 1)))
        index += 1
    return shapes


def main():
    parser = argparse.ArgumentParser(description="floorplan rules on a DEF and the flow settings")
    parser.add_argument("def_file")
    parser.add_argument("--settings", required=True, help="the flow's shared settings (Tcl set lines)")
    parser.add_argument("--lefs", required=True, help="file with one LEF path a line")
    parser.add_argument("--stage", choices=["floorplan", "placed"], required=True)
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    sizes, classes = read_lefs(arguments.lefs)
    design = read_def(arguments.def_file)
    dbu = design["dbu"]
    misses = []

    die_llx, die_lly, die_urx, die_ury = (value / dbu for value in design["die"])
    width = die_urx - die_llx
    height = die_ury - die_lly
    keepout = (die_urx - KEEPOUT_WIDTH_SHARE * width, die_ury - KEEPOUT_HEIGHT_SHARE * height, die_urx, die_ury)
    keepout_dbu = tuple(value * dbu for value in keepout)
    print(f"die {width:.3f} by {height:.3f} um, keep-out from ({keepout[0]:.3f}, {keepout[1]:.3f})")

    # outline
    if abs(width / height - 1.3) > 0.005:
        misses.append(f"outline: width over height is {width / height:.4f}, not 1.3")
    for key, value in (("die_width", width), ("die_height", height)):
        if key not in settings:
            misses.append(f"settings: {key} is not set")
        elif abs(value - float(settings[key])) > OUTLINE_TOLERANCE_UM:
            misses.append(f"outline: {key} is {value:.3f} um, not the fixed {settings[key]} um")

    # routing layers of the flow
    for key in ("signal_layers", "clock_layers"):
        if key not in settings:
            misses.append(f"settings: {key} is not set")
            continue
        low, high = settings[key].split("-")
        if low not in SIGNAL_LAYERS or high not in SIGNAL_LAYERS:
            misses.append(f"settings: {key} {settings[key]} leaves M1 to M7")

    # core and utilization
    margin = float(settings.get("core_margin", "nan"))
    if margin != margin:
        misses.append("settings: core_margin is not set")
        margin = 0.0
    core = (die_llx + margin, die_lly + margin, die_urx - margin, die_ury - margin)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    keepout_in_core = max(0.0, core[2] - keepout[0]) * max(0.0, core[3] - keepout[1])
    cell_area = 0.0
    macro_area = 0.0
    macro_counts = {}
    for name, master, place in design["components"]:
        if master not in sizes:
            misses.append(f"component {name}: master {master} has no LEF")
            continue
        if NOT_COUNTED.match(master):
            continue
        size = sizes[master]
        if classes.get(master) == "BLOCK":
            macro_area += size[0] * size[1]
            macro_counts[master] = macro_counts.get(master, 0) + 1
            continue
        twin = SCAN_TWIN.match(master)
        if twin and arguments.stage == "floorplan":
            size = sizes["SDF%s%s_ASAP7_75t_%s" % twin.groups()]
        cell_area += size[0] * size[1]
    utilization = 100 * (cell_area + macro_area) / (core_area - keepout_in_core)
    print(f"utilization {utilization:.2f} % (cells {cell_area:.1f} um2, macros {macro_area:.1f} um2)")
    if arguments.stage == "floorplan":
        if abs(utilization - UTILIZATION_PCT) > FLOORPLAN_TOLERANCE_PCT:
            misses.append(f"utilization: {utilization:.2f} % at the floorplan, not {UTILIZATION_PCT} +/- {FLOORPLAN_TOLERANCE_PCT}")
    else:
        low, high = (UTILIZATION_PCT + margin_pct for margin_pct in PLACED_MARGIN_PCT)
        if not low <= utilization <= high:
            misses.append(f"utilization: {utilization:.2f} % after placement, outside {low} to {high}")

    # macros
    for master, count in MACRO_COUNTS.items():
        if macro_counts.get(master, 0) != count:
            misses.append(f"macros: {macro_counts.get(master, 0)} of {master}, not {count}")
    for master in macro_counts:
        if master not in MACRO_COUNTS:
            misses.append(f"macros: {master} is not a macro of this design")

    # components: placed, orientation, inside the die, off the keep-out
    for name, master, place in design["components"]:
        if master not in sizes:
            continue
        is_macro = classes.get(master) == "BLOCK"
        if place is None:
            if is_macro or arguments.stage == "placed":
                misses.append(f"component {name}: not placed")
            continue
        x, y, orient = place
        w, h = (value * dbu for value in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        box = (x, y, x + w, y + h)
        if is_macro and orient not in MACRO_ORIENTS:
            misses.append(f"macro {name}: orientation {orient}")
        if box[0] < design["die"][0] or box[1] < design["die"][1] or box[2] > design["die"][2] or box[3] > design["die"][3]:
            misses.append(f"component {name}: outside the die")
        if overlaps(box, keepout_dbu):
            misses.append(f"component {name} ({master}): inside the keep-out")

    # rows
    for name, x, y, count, step in design["rows"]:
        box = (x, y, x + count * step, y + 1)
        if overlaps(box, keepout_dbu):
            misses.append(f"row {name}: reaches into the keep-out")

    # wiring below M5 in the keep-out, and signal wiring above M7
    for net, special, layer, box in design["wires"]:
        if layer.startswith("via:"):
            layers = design["via_layers"].get(layer[4:], set())
            if not layers:
                continue
        else:
            layers = {layer}
        if layers & LOW_LAYERS and overlaps(box, keepout_dbu):
            misses.append(f"net {net}: {layer} inside the keep-out")
        if not special and not layer.startswith("via:") and layer not in SIGNAL_LAYERS:
            misses.append(f"net {net}: signal wire on {layer}")

    # pins
    for name, layers, location in design["pins"]:
        if location is None:
            misses.append(f"pin {name}: not placed")
            continue
        x, y, orient = location
        for layer, rect in layers:
            if layer not in SIGNAL_LAYERS:
                misses.append(f"pin {name}: on {layer}")
            box = transform(rect, orient)
            box = (box[0] + x, box[1] + y, box[2] + x, box[3] + y)
            if layer in LOW_LAYERS and overlaps(box, keepout_dbu):
                misses.append(f"pin {name}: {layer} inside the keep-out")
        px, py = x / dbu, y / dbu
        side = min((abs(px - die_llx), "west"), (abs(px - die_urx), "east"), (abs(py - die_lly), "south"), (abs(py - die_ury), "north"))[1]
        for pattern, wanted_side, part in PIN_SIDES:
            if not pattern.match(name):
                continue
            if side != wanted_side:
                misses.append(f"pin {name}: on the {side} edge, not the {wanted_side}")
            elif part == "north" and py < die_lly + height / 2:
                misses.append(f"pin {name}: in the south half")
            elif part == "south" and py > die_lly + height / 2:
                misses.append(f"pin {name}: in the north half")
            elif part == "below_keepout" and py >= keepout[1]:
                misses.append(f"pin {name}: beside the keep-out")
            break
        else:
            misses.append(f"pin {name}: belongs to no interface")

    for miss in misses[:50]:
        print("MISS " + miss)
    if len(misses) > 50:
        print(f"MISS and {len(misses) - 50} more")
    print(f"{arguments.stage} check: {'FAIL' if misses else 'PASS'} ({len(misses)} misses)")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
