#!/usr/bin/env python3
import argparse
import csv
import re
import sys

# LEF and DEF both give coordinates to 0.001 um
TOLERANCE_UM = 0.0005
# the keep-out is snapped to the rows, so it may fall short of its shares of the die by a row height
ROW_HEIGHT_UM = 0.27
SUPPLY_LAYER = "M9"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}


def read_settings(path):
    settings = {}
    with open(path) as file:
        for line in file:
            match = re.match(r"^set\s+(\w+)\s+(.+?)\s*$", line)
            if not match:
                continue
            value = match.group(2)
            ratio = re.fullmatch(r"\[expr \{\s*([0-9.]+)\s*/\s*([0-9.]+)\s*\}\]", value)
            if ratio:
                value = str(float(ratio.group(1)) / float(ratio.group(2)))
            settings[match.group(1)] = value.strip("{}")
    return settings


def read_lef(path, macro):
    with open(path) as file:
        text = file.read()
    body = re.search(r"^MACRO %s\n(.*?)^END %s\b" % (re.escape(macro), re.escape(macro)), text, re.M | re.S)
    if body is None:
        sys.exit(f"FAIL no macro {macro} in {path}")
    lef = {"size": None, "origin": (0.0, 0.0), "pins": {}, "obstructions": {}}
    pin = None
    shapes = None
    layer = None
    for number, line in enumerate(body.group(1).splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            lef["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "ORIGIN":
            lef["origin"] = (float(words[1]), float(words[2]))
        elif words[0] == "PIN":
            pin = {"direction": None, "use": None, "shapes": []}
            lef["pins"][words[1]] = pin
            shapes = pin["shapes"]
        elif words[0] == "OBS":
            pin = None
            shapes = None
        elif words[0] == "DIRECTION" and pin is not None:
            pin["direction"] = words[1].lower()
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            box = tuple(float(word) for word in words[-4:])
            if shapes is not None:
                shapes.append((layer, box))
            else:
                lef["obstructions"].setdefault(layer, []).append(box)
        elif words[0] not in ("FOREIGN", "CLASS", "SYMMETRY", "SITE", "PORT", "END", "SHAPE"):
            sys.exit(f"FAIL {path}: cannot read line {number} of {macro}: {line.strip()}")
    if lef["size"] is None:
        sys.exit(f"FAIL no SIZE for {macro} in {path}")
    return lef


def orient_box(box, orient):
    x1, y1, x2, y2 = box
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
    corners = [turned(x1, y1), turned(x2, y2)]
    xs = [corner[0] for corner in corners]
    ys = [corner[1] for corner in corners]
    return min(xs), min(ys), max(xs), max(ys)


def read_def(path):
    with open(path) as file:
        text = file.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    blockages = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if not (units and die and pins and blockages):
        sys.exit(f"FAIL {path} lacks UNITS, DIEAREA, PINS or BLOCKAGES")
    scale = float(units.group(1))
    design = {"die": tuple(int(number) / scale for number in die.groups()), "pins": {}, "placement_blockages": []}

    for statement in pins.group(1).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-":
            sys.exit(f"FAIL {path}: cannot read pin statement '{' '.join(words[:8])}'")
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        shapes = []
        for port in " ".join(words).split("+ PORT")[1:]:
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if place is None:
                sys.exit(f"FAIL {path}: pin {words[1]} has a port without a place")
            x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            for layer, *numbers in re.findall(r"\+ LAYER (\S+)[^(]*\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                x1, y1, x2, y2 = orient_box(tuple(int(number) for number in numbers), orient)
                shapes.append((layer, ((x + x1) / scale, (y + y1) / scale, (x + x2) / scale, (y + y2) / scale)))
        design["pins"][words[1]] = {"use": use, "shapes": shapes}

    for match in re.finditer(r"- PLACEMENT(?: \+ \w+(?: \S+)?)* RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", blockages.group(1)):
        design["placement_blockages"].append(tuple(int(number) / scale for number in match.groups()))
    return design


def same_box(box, other):
    return all(abs(a - b) <= TOLERANCE_UM for a, b in zip(box, other))


def uncovered(box, rects):
    """Pieces of box that no rect covers, on the grid of all their edges."""
    clipped = []
    for rect in rects:
        piece = (max(rect[0], box[0]), max(rect[1], box[1]), min(rect[2], box[2]), min(rect[3], box[3]))
        if piece[0] < piece[2] and piece[1] < piece[3]:
            clipped.append(piece)
    xs = sorted({box[0], box[2], *(piece[0] for piece in clipped), *(piece[2] for piece in clipped)})
    ys = sorted({box[1], box[3], *(piece[1] for piece in clipped), *(piece[3] for piece in clipped)})
    holes = []
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            x, y = (left + right) / 2, (bottom + top) / 2
            if not any(piece[0] <= x <= piece[2] and piece[1] <= y <= piece[3] for piece in clipped):
                holes.append((left, bottom, right, top))
    return holes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--macro", default="mahaleb_ccd")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    lef = read_lef(arguments.lef, arguments.macro)
    design = read_def(arguments.def_path)
    with open(arguments.pins, newline="") as file:
        rows = list(csv.DictReader(file))
    if not rows:
        sys.exit(f"FAIL {arguments.pins} has no pins")
    problems = []

    # outline
    x1, y1, x2, y2 = design["die"]
    width, height = lef["size"]
    if (x1, y1) != (0.0, 0.0) or lef["origin"] != (0.0, 0.0):
        problems.append(f"die starts at ({x1}, {y1}) and the LEF origin is {lef['origin']}, expected both at 0 0")
    if abs(width - (x2 - x1)) > TOLERANCE_UM or abs(height - (y2 - y1)) > TOLERANCE_UM:
        problems.append(f"SIZE {width} BY {height}, DIEAREA {x2 - x1:.3f} by {y2 - y1:.3f}")

    # signal pins
    listed = set()
    for row in rows:
        name = row["pin"]
        listed.add(name)
        pin = lef["pins"].get(name)
        routed = design["pins"].get(name)
        if pin is None or routed is None:
            problems.append(f"{name} is in the pin order but not in the {'LEF' if pin is None else 'DEF'}")
            continue
        if len(pin["shapes"]) != 1 or len(routed["shapes"]) != 1:
            problems.append(f"{name} has {len(pin['shapes'])} shapes in the LEF and {len(routed['shapes'])} in the DEF, expected one")
            continue
        (layer, box), (routed_layer, routed_box) = pin["shapes"][0], routed["shapes"][0]
        if pin["direction"] != row["direction"]:
            problems.append(f"{name} is {pin['direction']} in the LEF and {row['direction']} in the pin order")
        if not layer == routed_layer == row["layer"]:
            problems.append(f"{name} is on {layer} in the LEF, {routed_layer} in the DEF and {row['layer']} in the pin order")
        if not same_box(box, routed_box):
            problems.append(f"{name} is at {box} in the LEF and {routed_box} in the DEF")
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        if not same_box(centre, (float(row["x_um"]), float(row["y_um"]))):
            problems.append(f"{name} is centred at ({centre[0]:.3f}, {centre[1]:.3f}) in the LEF and ({row['x_um']}, {row['y_um']}) in the pin order")
    for name, pin in sorted(lef["pins"].items()):
        if pin["use"] == "SIGNAL" and name not in listed:
            problems.append(f"{name} is in the LEF but not in the pin order")
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] == "SIGNAL" and name not in listed:
            problems.append(f"{name} is in the DEF but not in the pin order")

    # supply pins
    for name, use in SUPPLIES.items():
        pin = lef["pins"].get(name)
        if pin is None or pin["use"] != use:
            problems.append(f"{name} is no {use} pin of the LEF")
            continue
        layers = sorted({layer for layer, box in pin["shapes"]})
        if layers != [SUPPLY_LAYER]:
            problems.append(f"{name} has shapes on {layers}, expected {SUPPLY_LAYER} alone")
        routed = sorted(tuple(round(value, 3) for value in box) for layer, box in design["pins"].get(name, {"shapes": []})["shapes"])
        shapes = sorted(tuple(round(value, 3) for value in box) for layer, box in pin["shapes"])
        if shapes != routed:
            problems.append(f"{name} has {len(shapes)} shapes in the LEF and {len(routed)} different or other ones in the DEF")

    # keep-out
    corner = [box for box in design["placement_blockages"] if abs(box[2] - x2) <= TOLERANCE_UM and abs(box[3] - y2) <= TOLERANCE_UM]
    if len(corner) != 1:
        problems.append(f"{len(corner)} placement blockages in the northeast corner of the DEF, expected one")
    else:
        keepout = corner[0]
        shares = (float(settings["keepout_width_share"]), float(settings["keepout_height_share"]))
        for size, share, extent in ((keepout[2] - keepout[0], shares[0], x2 - x1), (keepout[3] - keepout[1], shares[1], y2 - y1)):
            if abs(size - share * extent) > ROW_HEIGHT_UM:
                problems.append(f"the northeast blockage {keepout} is not {share:.3f} of the die")
        for layer in settings["keepout_layers"].split():
            holes = uncovered(keepout, lef["obstructions"].get(layer, []))
            if holes:
                area = sum((hole[2] - hole[0]) * (hole[3] - hole[1]) for hole in holes)
                first = ", ".join(f"{value:.3f}" for value in holes[0])
                problems.append(f"{layer} leaves {area:.3f} um2 of the keep-out open, first ({first})")

    for problem in problems:
        print(f"FAIL {problem}")
    supplies = ", ".join(f"{name} {len(lef['pins'].get(name, {'shapes': []})['shapes'])}" for name in SUPPLIES)
    print(f"abstract: {width} by {height}, {len(rows)} signal pins, supply straps {supplies}, "
          f"keep-out on {settings['keepout_layers']}, {len(problems)} problems")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
