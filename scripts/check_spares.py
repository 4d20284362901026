#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys

SPARE_NAME = re.compile(r"^spare_c(\d+)_([a-z0-9]+)_(\d+)$")
NOT_LOGIC = re.compile(r"^(TAPCELL|FILLER|DECAP|TIE)")
PLACED = ("PLACED", "FIXED", "COVER")
REGIONS = [
    ["south-west", "south", "south-east"],
    ["west", "centre", "east"],
    ["north-west", "north", "north-east"],
]
REGION_ORDER = [name for row in REGIONS for name in row]
BUCKET_UM = 2.0
LISTED_FAILURES = 20
# the pool's plan by region, a cluster each: flops, drivers (true buffers and inverters of x4 drive or
# more), drivers of the x8 class among them, gates and ties
PLAN = {
    "middle": {"flops": 6, "drivers": 16, "x8 drivers": 4, "gates": 20, "ties": 2},
    "outer": {"flops": 4, "drivers": 6, "x8 drivers": 2, "gates": 18, "ties": 2},
}
PLAN_MIDDLE_CLUSTERS = 18
# a legalized cluster centre may stand this far from its site, so the middle clusters are held to be
# no farther from the region's centre than the nearest outer one and this much
RANK_SLACK_UM = 3.0
DRIVER = re.compile(r"^(BUF|INV)x(\d+)")


class ParseError(Exception):
    pass


def read_settings(path):
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        raise ParseError(f"settings {path}: {error.strerror}")
    settings = {}
    for key in ("macro_halo", "spare_tie_low", "spare_tie_high"):
        match = re.search(r"^set\s+%s\s+(\S+)\s*$" % key, text, re.M)
        if match is None:
            raise ParseError(f"settings {path}: no {key}")
        settings[key] = match.group(1)
    try:
        settings["macro_halo"] = float(settings["macro_halo"])
    except ValueError:
        raise ParseError(f"settings {path}: macro_halo {settings['macro_halo']} is not a number")

    for region in ("middle", "outer"):
        match = re.search(r"^set\s+spare_mix_%s\s+\{(.*?)\}" % region, text, re.M | re.S)
        if match is None:
            raise ParseError(f"settings {path}: no spare_mix_{region} block")
        words = match.group(1).split()
        if not words or len(words) % 3:
            raise ParseError(f"settings {path}: spare_mix_{region} is not a list of kind, master and count")
        mix = []
        for index in range(0, len(words), 3):
            kind, master, count = words[index:index + 3]
            if not count.isdigit():
                raise ParseError(f"settings {path}: spare_mix_{region} count {count} of {kind} is not a number")
            mix.append((kind, master, int(count)))
        settings["mix_" + region] = mix
    middle_kinds = {kind: master for kind, master, count in settings["mix_middle"]}
    outer_kinds = {kind: master for kind, master, count in settings["mix_outer"]}
    if middle_kinds != outer_kinds:
        raise ParseError(f"settings {path}: the middle and outer mixes differ in their kinds or masters")
    settings["mix"] = settings["mix_middle"]
    match = re.search(r"^set\s+spare_middle_centre\s+\{\s*(\S+)\s+(\S+)\s*\}\s*$", text, re.M)
    if match is None:
        raise ParseError(f"settings {path}: no spare_middle_centre")
    match_count = re.search(r"^set\s+spare_middle_clusters\s+(\d+)\s*$", text, re.M)
    if match_count is None:
        raise ParseError(f"settings {path}: no spare_middle_clusters")
    try:
        settings["middle_centre"] = (float(match.group(1)), float(match.group(2)))
    except ValueError:
        raise ParseError(f"settings {path}: spare_middle_centre is not two numbers")
    settings["middle_clusters"] = int(match_count.group(1))
    return settings


def mix_figures(mix):
    """flops, drivers by drive, and gates of one cluster's mix, with the names of its drivers' drives"""
    figures = {"flops": 0, "drivers": 0, "x8 drivers": 0, "gates": 0, "ties": 2, "weak drivers": 0}
    for kind, master, count in mix:
        driver = DRIVER.match(master)
        if master.startswith("SDF") or master.startswith("DFF"):
            figures["flops"] += count
        elif driver:
            figures["drivers"] += count
            if int(driver.group(2)) >= 8:
                figures["x8 drivers"] += count
            if int(driver.group(2)) < 4:
                figures["weak drivers"] += count
        else:
            figures["gates"] += count
    return figures


def read_lefs(list_path):
    try:
        with open(list_path) as listing:
            paths = [line.strip() for line in listing if line.strip()]
    except OSError as error:
        raise ParseError(f"LEF list {list_path}: {error.strerror}")
    if not paths:
        raise ParseError(f"LEF list {list_path} is empty")

    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            beside = os.path.join(os.path.dirname(list_path), path)
            if not os.path.isfile(beside):
                raise ParseError(f"LEF {path} named in {list_path} is missing")
            path = beside
        macro = None
        pin = None
        properties = False
        with open(path) as file:
            for number, line in enumerate(file, 1):
                words = line.split()
                if not words:
                    continue
                if words[0] == "PROPERTYDEFINITIONS" or properties:
                    properties = words != ["END", "PROPERTYDEFINITIONS"]
                    continue
                if words[0] == "MACRO":
                    macro = {"class": None, "size": None, "pins": {}}
                    masters[words[1]] = macro
                    name = words[1]
                    continue
                if macro is None:
                    continue
                if words[0] == "END" and len(words) > 1:
                    if pin is not None and words[1] == pin[0]:
                        pin = None
                    elif words[1] == name:
                        macro = None
                    continue
                if words[0] == "CLASS" and pin is None:
                    macro["class"] = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE" and pin is None:
                    try:
                        macro["size"] = (float(words[1]), float(words[3]))
                    except (IndexError, ValueError):
                        raise ParseError(f"{path} line {number}: size of {name} not understood")
                elif words[0] == "PIN":
                    pin = (words[1], {"direction": None, "use": "SIGNAL"})
                    macro["pins"][words[1]] = pin[1]
                elif pin is not None and words[0] == "DIRECTION":
                    pin[1]["direction"] = words[1]
                elif pin is not None and words[0] == "USE":
                    pin[1]["use"] = words[1]
    for name, macro in masters.items():
        if macro["class"] is None or macro["size"] is None:
            raise ParseError(f"LEF macro {name} has no class or size")
    return masters


def read_def(path):
    design = {
        "dbu": None,
        "die": None,
        "components": {},
        "blockages": [],
        "nets": {},
        "pin_nets": {},
    }
    declared = {}
    section = None
    pending = []
    wiring = False
    finished = False

    def component(words):
        if len(words) < 3 or words[0] != "-":
            raise ParseError(f"{path}: component statement {' '.join(words[:4])} not understood")
        place = None
        status = None
        for index, word in enumerate(words):
            if word in PLACED or word == "UNPLACED":
                status = word
                if word in PLACED:
                    try:
                        place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
                    except (IndexError, ValueError):
                        raise ParseError(f"{path}: location of component {words[1]} not understood")
        design["components"][words[1]] = (words[2], status, place)

    def net(words):
        if len(words) < 2 or words[0] != "-":
            raise ParseError(f"{path}: net statement {' '.join(words[:4])} not understood")
        name = words[1]
        pins = []
        index = 2
        while index < len(words) and words[index] == "(":
            if index + 3 >= len(words) or words[index + 3] != ")":
                raise ParseError(f"{path}: connection of net {name} not understood")
            pins.append((words[index + 1], words[index + 2]))
            index += 4
        if index < len(words) and words[index] not in ("+", ";"):
            raise ParseError(f"{path}: net {name} has {words[index]} among its connections")
        design["nets"][name] = pins
        for pin in pins:
            if pin[0] != "PIN":
                design["pin_nets"][pin] = name

    def blockage(words):
        if len(words) < 2 or words[0] != "-":
            raise ParseError(f"{path}: blockage statement {' '.join(words[:4])} not understood")
        if words[1] != "PLACEMENT":
            return
        if "POLYGON" in words:
            raise ParseError(f"{path}: polygon placement blockages are not read")
        for index, word in enumerate(words):
            if word == "RECT":
                try:
                    numbers = [int(words[index + offset]) for offset in (2, 3, 6, 7)]
                except (IndexError, ValueError):
                    raise ParseError(f"{path}: placement blockage rectangle not understood")
                design["blockages"].append((min(numbers[0], numbers[2]), min(numbers[1], numbers[3]), max(numbers[0], numbers[2]), max(numbers[1], numbers[3])))

    handlers = {"COMPONENTS": component, "NETS": net, "BLOCKAGES": blockage}
    counted = {"COMPONENTS": lambda: len(design["components"]), "NETS": lambda: len(design["nets"])}

    try:
        file = open(path)
    except OSError as error:
        raise ParseError(f"DEF {path}: {error.strerror}")
    with file:
        for line in file:
            # routed wiring is skipped up to the end of its net
            if wiring:
                if line.rstrip().endswith(";"):
                    wiring = False
                continue
            words = line.split()
            if not words:
                continue

            if section is None:
                if words[0] in handlers:
                    section = words[0]
                    declared[section] = int(words[1]) if len(words) > 1 and words[1].isdigit() else None
                elif words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    design["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.match(r"^-?\d+$", word)]
                    if len(numbers) < 4 or len(numbers) % 2:
                        raise ParseError(f"{path}: die area not understood")
                    xs, ys = numbers[0::2], numbers[1::2]
                    design["die"] = (min(xs), min(ys), max(xs), max(ys))
                elif words[:2] == ["END", "DESIGN"]:
                    finished = True
                continue

            if words[0] == "END" and not pending:
                if words[1:2] != [section]:
                    raise ParseError(f"{path}: {' '.join(words)} inside {section}")
                if section in counted and counted[section]() != declared[section]:
                    raise ParseError(f"{path}: {section} declares {declared[section]} but holds {counted[section]()}")
                section = None
                continue
            pending.extend(words)
            if section == "NETS" and "+" in words:
                net(pending)
                pending = []
                wiring = words[-1] != ";"
            elif words[-1] == ";":
                handlers[section](pending)
                pending = []

    if section is not None or pending:
        raise ParseError(f"{path}: ends inside {section or 'a statement'}")
    if not finished:
        raise ParseError(f"{path}: no END DESIGN, the file is cut short")
    if design["dbu"] is None or design["die"] is None:
        raise ParseError(f"{path}: no units or die area")
    for section in ("COMPONENTS", "NETS"):
        if section not in declared:
            raise ParseError(f"{path}: no {section} section")
    return design


def table(headers, rows):
    cells = [[str(value) for value in row] for row in [headers] + rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    lines = []
    for row in cells:
        lines.append("  ".join(value.ljust(width) if column == 0 else value.rjust(width) for column, (value, width) in enumerate(zip(row, widths))))
    lines.insert(1, "  ".join("-" * width for width in widths))
    return "\n".join(lines)


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def box_distances(box, other):
    dx = max(0.0, other[0] - box[2], box[0] - other[2])
    dy = max(0.0, other[1] - box[3], box[1] - other[3])
    far_x = max(abs(box[2] - other[0]), abs(other[2] - box[0]))
    far_y = max(abs(box[3] - other[1]), abs(other[3] - box[1]))
    return math.hypot(dx, dy), math.hypot(far_x, far_y)


def bounding_box(points):
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return min(xs), min(ys), max(xs), max(ys)


def percentile(values, share):
    ordered = sorted(values)
    return ordered[max(0, math.ceil(share * len(ordered)) - 1)]


def main():
    parser = argparse.ArgumentParser(description="spare cell pool of a placed or routed DEF")
    parser.add_argument("def_file")
    parser.add_argument("--lef-list", required=True, help="file with one LEF path a line")
    parser.add_argument("--settings", default="flow/common.tcl", help="flow settings with macro_halo and spare_mix")
    parser.add_argument("--used", help="file with the names of spares taken into use, one a line")
    parser.add_argument("--reach", type=float, default=25.0, help="um from a logic cell to the nearest cluster centre")
    parser.add_argument("--class-flops", type=int, default=32)
    parser.add_argument("--class-gates", type=int, default=200)
    arguments = parser.parse_args()

    try:
        settings = read_settings(arguments.settings)
        masters = read_lefs(arguments.lef_list)
        design = read_def(arguments.def_file)
        used_names = None
        if arguments.used:
            used_names = set()
            with open(arguments.used) as file:
                for number, line in enumerate(file, 1):
                    words = line.split()
                    if len(words) > 1:
                        raise ParseError(f"{arguments.used} line {number}: more than one name")
                    used_names.update(words)
    except ParseError as error:
        print(f"check_spares: FAIL: {error}")
        return 1
    except OSError as error:
        print(f"check_spares: FAIL: {error.filename}: {error.strerror}")
        return 1

    failures = []

    def fail(rule, messages):
        for message in messages[:LISTED_FAILURES]:
            failures.append(f"{rule}: {message}")
        if len(messages) > LISTED_FAILURES:
            failures.append(f"{rule}: and {len(messages) - LISTED_FAILURES} more")

    dbu = design["dbu"]
    die = tuple(value / dbu for value in design["die"])
    components = design["components"]
    nets = design["nets"]
    pin_nets = design["pin_nets"]

    # masters and geometry
    unknown = sorted({master for master, status, place in components.values() if master not in masters})
    if unknown:
        fail("masters", [f"{master} has no LEF" for master in unknown])

    def cell_box(name):
        master, status, place = components[name]
        width, height = masters[master]["size"]
        if place[2] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = place[0] / dbu, place[1] / dbu
        return x, y, x + width, y + height

    def centre(name):
        box = cell_box(name)
        return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2

    def region(x, y):
        column = min(2, max(0, int(3 * (x - die[0]) / (die[2] - die[0]))))
        row = min(2, max(0, int(3 * (y - die[1]) / (die[3] - die[1]))))
        return REGIONS[row][column]

    def pins_of(master, direction):
        return [pin for pin, data in masters.get(master, {"pins": {}})["pins"].items() if data["direction"] == direction and data["use"] not in ("POWER", "GROUND")]

    # spares by name, master and placement
    kind_masters = {kind: master for kind, master, count in settings["mix"]}
    kind_masters["tielo"] = settings["spare_tie_low"]
    kind_masters["tiehi"] = settings["spare_tie_high"]
    region_counts = {}
    for plan_region in ("middle", "outer"):
        counts = {kind: count for kind, master, count in settings["mix_" + plan_region]}
        counts["tielo"] = 1
        counts["tiehi"] = 1
        region_counts[plan_region] = counts

    # the settings against the plan
    if settings["middle_clusters"] != PLAN_MIDDLE_CLUSTERS:
        fail("plan", [f"the settings put {settings['middle_clusters']} clusters in the middle region, the plan {PLAN_MIDDLE_CLUSTERS}"])
    for plan_region, plan in PLAN.items():
        figures = mix_figures(settings["mix_" + plan_region])
        wrong = [f"{figures[key]} {key}, not {value}" for key, value in plan.items() if figures[key] != value]
        if figures["weak drivers"]:
            wrong.append(f"{figures['weak drivers']} drivers below x4")
        if wrong:
            fail("plan", [f"the {plan_region} mix of the settings has " + ", ".join(wrong)])

    members = {}
    spares = {}
    misnamed, wrong_master, unplaced = [], [], []
    for name, (master, status, place) in components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if match is None:
            misnamed.append(f"{name} is not named spare_cNN_KIND_I")
            continue
        cluster, kind = match.group(1), match.group(2)
        if kind not in kind_masters:
            wrong_master.append(f"{name}: kind {kind} is not in the spare mix")
            continue
        members[name] = (cluster, kind, master)
        if master != kind_masters[kind]:
            wrong_master.append(f"{name} is a {master}, not {kind_masters[kind]}")
            continue
        if status not in ("PLACED", "FIXED"):
            unplaced.append(f"{name} is {status or 'not placed'}")
            continue
        if master not in masters:
            continue
        spares[name] = (cluster, kind, master)
    fail("names", misnamed)
    fail("masters", wrong_master)
    fail("placement", unplaced)

    # logic cells
    logic = []
    unplaced_logic = 0
    for name, (master, status, place) in components.items():
        if name.startswith("spare_") or master not in masters:
            continue
        if masters[master]["class"] != "CORE" or NOT_LOGIC.match(master):
            continue
        if status not in PLACED:
            unplaced_logic += 1
            continue
        x, y = centre(name)
        logic.append((name, x, y))
    if unplaced_logic:
        fail("placement", [f"{unplaced_logic} logic cells are not placed"])
    if not logic:
        fail("logic", ["no placed logic cells"])

    if not spares:
        fail("pool", ["no spare cells in the DEF"])
        for failure in failures:
            print(f"check_spares: FAIL: {failure}")
        return 1

    # clusters
    found = {}
    for name, (cluster, kind, master) in members.items():
        found.setdefault(cluster, {}).setdefault(kind, 0)
        found[cluster][kind] += 1
    clusters = {}
    for name, (cluster, kind, master) in spares.items():
        clusters.setdefault(cluster, []).append(name)
    cluster_centres = {}
    for cluster, names in clusters.items():
        points = [centre(name) for name in names]
        cluster_centres[cluster] = (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))

    # regions: the clusters nearest the middle region's centre are its own
    middle_x, middle_y = settings["middle_centre"]
    distance_to_middle = {cluster: math.hypot(x - middle_x, y - middle_y) for cluster, (x, y) in cluster_centres.items()}
    ranked = sorted(distance_to_middle, key=lambda cluster: (distance_to_middle[cluster], cluster))
    cluster_region = {cluster: "middle" if rank < settings["middle_clusters"] else "outer" for rank, cluster in enumerate(ranked)}
    for cluster in found:
        cluster_region.setdefault(cluster, "outer")
    # a cluster whose cells match the other region's mix is a fault unless it stands at the boundary,
    # within the slack that legalization leaves
    boundary = distance_to_middle[ranked[settings["middle_clusters"] - 1]] if len(ranked) >= settings["middle_clusters"] else math.inf
    for cluster, kinds in sorted(found.items()):
        plan_region = cluster_region[cluster]
        short = [f"{kinds.get(kind, 0)} {kind}, not {count}" for kind, count in region_counts[plan_region].items() if kinds.get(kind, 0) != count]
        if short and cluster in distance_to_middle and abs(distance_to_middle[cluster] - boundary) <= RANK_SLACK_UM:
            other = "outer" if plan_region == "middle" else "middle"
            if all(kinds.get(kind, 0) == count for kind, count in region_counts[other].items()):
                cluster_region[cluster] = other
                short = []
        if short:
            fail("clusters", [f"c{cluster} ({plan_region} region) has " + ", ".join(short)])
    in_middle = sorted(cluster for cluster, plan_region in cluster_region.items() if plan_region == "middle")
    if len(in_middle) != settings["middle_clusters"]:
        fail("regions", [f"{len(in_middle)} clusters hold the middle mix, not {settings['middle_clusters']}"])

    # connections
    def is_output(component, pin):
        if component == "PIN" or component not in components:
            return component == "PIN"
        master = components[component][0]
        data = masters.get(master, {"pins": {}})["pins"].get(pin)
        return data is not None and data["direction"] in ("OUTPUT", "INOUT")

    ties = {}
    for name, (cluster, kind, master) in spares.items():
        if kind in ("tielo", "tiehi"):
            ties.setdefault(cluster, set()).add(name)

    def tie_driven(cluster, net_name):
        drivers = [pin for pin in nets.get(net_name, []) if is_output(*pin)]
        return len(drivers) == 1 and drivers[0][0] in ties.get(cluster, ())

    def loads(component, pin):
        net_name = pin_nets.get((component, pin))
        if net_name is None:
            return net_name, []
        return net_name, [other for other in nets[net_name] if other != (component, pin)]

    # used spares
    # without a list, a spare counts as used once its output is loaded and one of its inputs has left the
    # tie nets, so that a load hung on a still tied spare is caught as a fault
    used = set()
    if used_names is not None:
        strangers = sorted(used_names - set(spares))
        if strangers:
            fail("used", [f"{name} is not a placed spare" for name in strangers])
        used = used_names & set(spares)
    else:
        for name, (cluster, kind, master) in spares.items():
            if kind in ("tielo", "tiehi"):
                continue
            loaded = any(loads(name, pin)[1] for pin in pins_of(master, "OUTPUT"))
            moved = any(not tie_driven(cluster, pin_nets.get((name, pin))) for pin in pins_of(master, "INPUT"))
            if loaded and moved:
                used.add(name)

    # tie nets
    untied, tie_loads, loaded_outputs = [], [], []
    for name, (cluster, kind, master) in sorted(spares.items()):
        if kind in ("tielo", "tiehi"):
            for pin in pins_of(master, "OUTPUT"):
                net_name, others = loads(name, pin)
                for other in others:
                    member = members.get(other[0])
                    if member is None or member[0] != cluster or member[1] in ("tielo", "tiehi") or other[1] not in pins_of(member[2], "INPUT"):
                        tie_loads.append(f"{name} drives {other[0]} {other[1]} on {net_name}, outside the inputs of cluster c{cluster}")
            continue
        if name in used:
            continue
        for pin in pins_of(master, "INPUT"):
            net_name = pin_nets.get((name, pin))
            if net_name is None:
                untied.append(f"{name} {pin} is not connected")
            elif not tie_driven(cluster, net_name):
                drivers = [" ".join(other) for other in nets[net_name] if is_output(*other)]
                untied.append(f"{name} {pin} is on {net_name}, driven by {', '.join(drivers) or 'nothing'}, not by a tie cell of cluster c{cluster}")
        for pin in pins_of(master, "OUTPUT"):
            net_name, others = loads(name, pin)
            if others:
                loaded_outputs.append(f"{name} {pin} is unused but loads {net_name} with " + ", ".join(" ".join(other) for other in others[:3]))
    fail("ties", untied + tie_loads)
    fail("outputs", loaded_outputs)

    # keep-out and macro halos
    corner = [box for box in design["blockages"] if box[2] >= design["die"][2] and box[3] >= design["die"][3]]
    if not corner:
        fail("keep-out", ["no placement blockage at the north-east corner of the die"])
    keepouts = [tuple(value / dbu for value in box) for box in corner]
    halo = settings["macro_halo"]
    halos = []
    for name, (master, status, place) in components.items():
        if master in masters and masters[master]["class"] == "BLOCK" and place is not None:
            box = cell_box(name)
            halos.append((name, (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)))
    blocked = []
    for name in sorted(spares):
        box = cell_box(name)
        if any(overlaps(box, keepout) for keepout in keepouts):
            blocked.append(f"{name} at ({box[0]:.3f}, {box[1]:.3f}) is inside the keep-out")
        for macro, halo_box in halos:
            if overlaps(box, halo_box):
                blocked.append(f"{name} at ({box[0]:.3f}, {box[1]:.3f}) is inside the halo of {macro}")
    fail("keep-out", blocked)

    # logic cells in buckets for the distance searches
    buckets = {}
    for index, (name, x, y) in enumerate(logic):
        buckets.setdefault((int(x // BUCKET_UM), int(y // BUCKET_UM)), []).append(index)

    # reach
    centre_points = list(cluster_centres.values())
    nearest = [0.0] * len(logic)
    for indices in buckets.values():
        box = bounding_box([logic[index][1:] for index in indices])
        bounds = [box_distances(box, (x, y, x, y)) + ((x, y),) for x, y in centre_points]
        limit = min(far for near, far, point in bounds)
        candidates = [point for near, far, point in bounds if near <= limit]
        for index in indices:
            x, y = logic[index][1:]
            nearest[index] = min(math.hypot(x - cx, y - cy) for cx, cy in candidates)
    reach_max = max(nearest) if logic else 0.0
    reach_p99 = percentile(nearest, 0.99) if logic else 0.0
    out_of_reach = [index for index, distance in enumerate(nearest) if distance > arguments.reach]
    if out_of_reach:
        worst = max(out_of_reach, key=lambda index: nearest[index])
        fail("reach", [f"{len(out_of_reach)} logic cells are farther than {arguments.reach:g} um from every cluster centre, the worst {logic[worst][0]} at {nearest[worst]:.2f} um"])

    # class of late fixes
    # the radius that holds the class in free spares, counted by cluster centres, is a figure of the pool
    # and has no bar
    def is_flop(master):
        return any(data["use"] == "CLOCK" and data["direction"] == "INPUT" for data in masters[master]["pins"].values())

    free = {}
    for name, (cluster, kind, master) in spares.items():
        if kind in ("tielo", "tiehi") or name in used:
            continue
        counts = free.setdefault(cluster, [0, 0])
        counts[0 if is_flop(master) else 1] += 1
    free_centres = [(cluster_centres[cluster], counts) for cluster, counts in free.items()]
    class_radii = []
    for name, x, y in logic:
        flops = gates = 0
        radius = math.inf
        for distance, counts in sorted((math.hypot(cx - x, cy - y), counts) for (cx, cy), counts in free_centres):
            flops += counts[0]
            gates += counts[1]
            if flops >= arguments.class_flops and gates >= arguments.class_gates:
                radius = distance
                break
        class_radii.append(radius)
    class_radii.sort()

    # tables
    by_master = {}
    for name, (cluster, kind, master) in spares.items():
        row = by_master.setdefault(master, [kind, 0, 0])
        row[1] += 1
        row[2] += name in used
    print("spares by master")
    kind_order = ["tielo", "tiehi"] + [kind for kind, master, count in settings["mix"]]
    rows = sorted(by_master.items(), key=lambda item: (kind_order.index(item[1][0]), item[0]))
    print(table(["master", "kind", "cells", "used"], [[master] + row for master, row in rows]))
    print()

    print("spares by cluster")
    rows = []
    for cluster, names in sorted(clusters.items()):
        x, y = cluster_centres[cluster]
        flops = sum(1 for name in names if spares[name][1] not in ("tielo", "tiehi") and is_flop(spares[name][2]))
        gates = sum(1 for name in names if spares[name][1] not in ("tielo", "tiehi") and not is_flop(spares[name][2]))
        rows.append([f"c{cluster}", len(names), flops, gates, sum(name in used for name in names), f"{x:.2f}", f"{y:.2f}", region(x, y), cluster_region.get(cluster, "-")])
    print(table(["cluster", "cells", "flops", "gates and drivers", "used", "centre x", "centre y", "region", "plan region"], rows))
    print()

    print("spares by region of the die")
    region_rows = {name: [0, 0, 0] for name in REGION_ORDER}
    for cluster, (x, y) in cluster_centres.items():
        region_rows[region(x, y)][0] += 1
    for name in spares:
        region_rows[region(*centre(name))][1] += 1
    for name, x, y in logic:
        region_rows[region(x, y)][2] += 1
    for row in region_rows.values():
        row.append(f"{1000 * row[1] / row[2]:.1f}" if row[2] else "-")
    print(table(["region", "clusters", "spare cells", "logic cells", "spares per 1000"], [[name] + region_rows[name] for name in REGION_ORDER]))
    print()

    if used:
        print("used spares")
        used_rows = {}
        for name in used:
            cluster, kind, master = spares[name]
            used_rows[(master, cluster)] = used_rows.get((master, cluster), 0) + 1
        print(table(["master", "cluster", "cells"], [[master, f"c{cluster}", count] for (master, cluster), count in sorted(used_rows.items())]))
        print()

    print("spares by region of the plan")
    plan_rows = []
    for plan_region in ("middle", "outer"):
        names = [name for name, (cluster, kind, master) in spares.items() if cluster_region.get(cluster) == plan_region]
        count = sum(1 for cluster in clusters if cluster_region.get(cluster) == plan_region)
        flops = sum(1 for name in names if is_flop(spares[name][2]))
        drive = {}
        for name in names:
            driver = DRIVER.match(spares[name][2])
            if driver:
                drive[int(driver.group(2))] = drive.get(int(driver.group(2)), 0) + 1
        drivers = sum(drive.values())
        ties = sum(1 for name in names if spares[name][1] in ("tielo", "tiehi"))
        gates = len(names) - flops - drivers - ties
        plan = PLAN[plan_region]
        plan_rows.append([plan_region, count, flops, drivers, " ".join(f"x{key}:{value}" for key, value in sorted(drive.items())), gates, ties, len(names),
                          f"{plan['flops']}/{plan['drivers']}({plan['x8 drivers']} x8)/{plan['gates']}/{plan['ties']}"])
        wrong = []
        if flops != plan["flops"] * count:
            wrong.append(f"{flops} flops, not {plan['flops'] * count}")
        if drivers != plan["drivers"] * count:
            wrong.append(f"{drivers} drivers, not {plan['drivers'] * count}")
        if sum(value for key, value in drive.items() if key >= 8) != plan["x8 drivers"] * count:
            wrong.append(f"{sum(value for key, value in drive.items() if key >= 8)} x8-class drivers, not {plan['x8 drivers'] * count}")
        if any(key < 4 for key in drive):
            wrong.append(f"{sum(value for key, value in drive.items() if key < 4)} drivers below x4")
        if gates != plan["gates"] * count:
            wrong.append(f"{gates} gates, not {plan['gates'] * count}")
        if wrong:
            fail("regions", [f"the {plan_region} region's {count} clusters hold " + ", ".join(wrong)])
    print(table(["region", "clusters", "flops", "drivers", "by drive", "gates", "ties", "cells", "plan a cluster"], plan_rows))
    print()

    print(f"pool: {len(spares)} spare cells in {len(clusters)} clusters, {len(used)} used, {len(logic)} logic cells")
    print(f"reach: max {reach_max:.2f} um, 99th percentile {reach_p99:.2f} um, limit {arguments.reach:g} um")
    if logic:
        print(f"class: {arguments.class_flops} free flops and {arguments.class_gates} free gates lie within {percentile(class_radii, 0.5):.1f} um of the median logic cell, {percentile(class_radii, 0.95):.1f} um at the 95th percentile, {class_radii[-1]:.1f} um at most")
    print(f"keep-out: {len(keepouts)} corner blockage, {len(halos)} macro halos of {halo:g} um")

    for failure in failures:
        print(f"check_spares: FAIL: {failure}")
    if failures:
        return 1
    print("check_spares: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
