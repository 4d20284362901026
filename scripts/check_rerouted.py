#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys

TOKEN = re.compile(r'"[^"]*"|\S+')
SECTIONS = {"COMPONENTS", "NETS", "SPECIALNETS", "VIAS"}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"}
WIRING_OPTIONS = {"SHAPE", "STYLE", "MASK"}
GEOMETRY = {"RECT", "POLYGON", "VIA"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
PLACEMENTS = {"PLACED", "FIXED", "COVER"}
SHOWN = 20


class DefError(Exception):
    pass


def coordinate(word, previous):
    if word == "*":
        if previous is None:
            raise DefError("'*' with no point before it")
        return previous
    try:
        return int(word)
    except ValueError:
        raise DefError(f"'{word}' is no coordinate")


def closing(tokens, start):
    try:
        return tokens.index(")", start)
    except ValueError:
        raise DefError("'(' is never closed")


def read_path(tokens, index, special, status, elements):
    layer = tokens[index]
    index += 1
    options = []
    if special:
        options.append(tokens[index])
        index += 1
        while index + 2 < len(tokens) and tokens[index] == "+" and tokens[index + 1] in WIRING_OPTIONS:
            options += tokens[index + 1:index + 3]
            index += 3
    else:
        while index < len(tokens) and tokens[index] in ("TAPER", "TAPERRULE", "STYLE"):
            step = 1 if tokens[index] == "TAPER" else 2
            options += tokens[index:index + step]
            index += step
    if index >= len(tokens) or tokens[index] != "(":
        raise DefError(f"wire on {layer} starts with no point")

    context = (status, tuple(options))
    point = None
    mask = ""
    count = len(elements)
    while index < len(tokens) and tokens[index] not in ("NEW", "+"):
        word = tokens[index]
        if word == "(":
            end = closing(tokens, index)
            values = tokens[index + 1:end]
            if len(values) not in (2, 3):
                raise DefError(f"point ( {' '.join(values)} )")
            x = coordinate(values[0], point and point[0])
            y = coordinate(values[1], point and point[1])
            extension = values[2] if len(values) == 3 else ""
            new_point = (x, y, extension)
            if point is not None:
                ends = sorted([point, new_point])
                elements.append(("wire", context, layer, mask, ends[0], ends[1]))
            point = new_point
            mask = ""
            index = end + 1
        elif word == "MASK":
            mask = tokens[index + 1]
            index += 2
        elif word in ("RECT", "VIRTUAL"):
            if index + 1 >= len(tokens) or tokens[index + 1] != "(":
                raise DefError(f"{word} with no values")
            end = closing(tokens, index + 1)
            values = tuple(tokens[index + 2:end])
            if word == "RECT":
                elements.append(("rect", context, layer, mask, point[:2], values))
            else:
                target = (coordinate(values[0], point[0]), coordinate(values[1], point[1]), "")
                ends = sorted([point, target])
                elements.append(("virtual", context, layer, ends[0], ends[1]))
                point = target
            mask = ""
            index = end + 1
        else:
            orient = ""
            if index + 1 < len(tokens) and tokens[index + 1] in ORIENTS:
                orient = tokens[index + 1]
            elements.append(("via", context, word, orient, mask, point[:2]))
            # the layer past a via is named by the via, since the vias' own layers are not read here
            layer = f"{layer}>{word}"
            mask = ""
            index += 2 if orient else 1
    if len(elements) == count:
        elements.append(("point", context, layer, point))
    return index


def read_net(tokens, special):
    if len(tokens) < 2 or tokens[0] != "-":
        raise DefError("statement does not start with '-'")
    name = tokens[1]
    index = 2
    connections = []
    while index < len(tokens) and tokens[index] == "(":
        end = closing(tokens, index)
        connections.append(" ".join(tokens[index + 1:end]))
        index = end + 1

    elements = []
    properties = []
    while index < len(tokens):
        if tokens[index] != "+" or index + 1 >= len(tokens):
            raise DefError(f"'{tokens[index]}' where '+' was expected")
        keyword = tokens[index + 1]
        index += 2
        if keyword in WIRING:
            status = keyword
            if keyword == "SHIELD":
                status += " " + tokens[index]
                index += 1
            index = read_path(tokens, index, special, status, elements)
            while index < len(tokens) and tokens[index] == "NEW":
                index = read_path(tokens, index + 1, special, status, elements)
        else:
            start = index
            while index < len(tokens) and not (tokens[index] == "+" and tokens[index + 1:index + 2] != ["MASK"]):
                index += 1
            entry = (keyword,) + tuple(tokens[start:index])
            if keyword in GEOMETRY:
                elements.append(entry)
            else:
                properties.append(entry)

    routing = digest(repr(element) for element in elements)
    rest = digest(sorted(connections) + [repr(entry) for entry in properties])
    return name, routing, rest, bool(elements)


def digest(lines):
    return hashlib.blake2b("\n".join(sorted(lines)).encode(), digest_size=16).digest()


def read_component(tokens):
    if len(tokens) < 3 or tokens[0] != "-":
        raise DefError("component statement does not start with '-'")
    place = None
    for index, word in enumerate(tokens[:-1]):
        if word != "+":
            continue
        keyword = tokens[index + 1]
        if keyword in PLACEMENTS:
            if tokens[index + 2] != "(" or tokens[index + 5] != ")" or tokens[index + 6] not in ORIENTS:
                raise DefError(f"placement of {tokens[1]}")
            place = (int(tokens[index + 3]), int(tokens[index + 4]), tokens[index + 6])
    return tokens[1], (tokens[2], place)


def statements(path, design):
    section = None
    expected = 0
    count = 0
    tokens = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            design["line"] = number
            words = TOKEN.findall(line)
            if not words or words[0].startswith("#"):
                continue
            if section is None:
                if words[0] in SECTIONS:
                    section = words[0]
                    if section in design["sections"]:
                        raise DefError(f"second {section} section")
                    design["sections"].add(section)
                    expected = int(words[1])
                    count = 0
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    design["units"] = int(words[3])
                elif words[:2] == ["END", "DESIGN"]:
                    return
                continue
            if words[0] == "END" and not tokens:
                if words[1:2] != [section]:
                    raise DefError(f"'{line.strip()}' inside {section}")
                if count != expected:
                    raise DefError(f"{section} gives {expected} statements and holds {count}")
                section = None
                continue
            for word in words:
                if word == ";":
                    count += 1
                    yield section, tokens
                    tokens = []
                else:
                    tokens.append(word)
    raise DefError("no END DESIGN")


def store(table, name, value, kind):
    if name in table:
        raise DefError(f"{kind} {name} is given twice")
    table[name] = value


def read_def(path):
    design = {"nets": {}, "special": {}, "components": {}, "vias": {}, "units": None, "sections": set(), "line": 0}
    try:
        for section, tokens in statements(path, design):
            if section == "NETS":
                name, routing, rest, routed = read_net(tokens, False)
                store(design["nets"], name, (routing, rest, routed), "net")
            elif section == "SPECIALNETS":
                name, routing, rest, routed = read_net(tokens, True)
                store(design["special"], name, (routing, rest), "special net")
            elif section == "COMPONENTS":
                name, value = read_component(tokens)
                store(design["components"], name, value, "component")
            else:
                store(design["vias"], tokens[1], " ".join(tokens[2:]), "via")
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    except (DefError, IndexError, ValueError, TypeError) as error:
        fail(f"{path}:{design['line']}: cannot parse: {error}")
    for section in ("COMPONENTS", "NETS"):
        if section not in design["sections"]:
            fail(f"{path} has no {section} section")
    if design["units"] is None:
        fail(f"{path} gives no UNITS DISTANCE MICRONS")
    return design


def fail(reason):
    print(f"check_rerouted: FAIL: {reason}")
    sys.exit(1)


def show(title, names):
    if not names:
        return
    print(f"{title}: {len(names)}")
    for name in sorted(names)[:SHOWN]:
        print(f"  {name}")
    if len(names) > SHOWN:
        print(f"  ... and {len(names) - SHOWN} more")


def describe(component):
    if component is None:
        return "absent"
    master, place = component
    if place is None:
        return f"{master} unplaced"
    return f"{master} ( {place[0]} {place[1]} ) {place[2]}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--changed", required=True)
    arguments = parser.parse_args()

    try:
        with open(arguments.changed) as file:
            changed = {line.strip() for line in file if line.strip()}
    except OSError as error:
        fail(f"cannot read {arguments.changed}: {error.strerror}")
    base = read_def(arguments.base)
    eco = read_def(arguments.eco)
    if base["units"] != eco["units"]:
        fail(f"DEF units differ ({base['units']} and {eco['units']})")

    # nets
    names = base["nets"].keys() | eco["nets"].keys()
    missing = (None, None, False)
    rerouted = set()
    reconnected = set()
    for name in names:
        before = base["nets"].get(name, missing)
        after = eco["nets"].get(name, missing)
        if before[0] != after[0]:
            rerouted.add(name)
        if before[1] != after[1]:
            reconnected.add(name)
    unlisted = (rerouted | reconnected) - changed
    unrouted = {name for name in changed if not eco["nets"].get(name, missing)[2]}
    print(f"nets: {len(base['nets'])} in base, {len(eco['nets'])} in ECO, {len(changed)} listed as changed")
    print(f"nets with different routing: {len(rerouted)}")
    print(f"nets with different connections or properties: {len(reconnected)}")
    show("unlisted nets that differ", unlisted)
    show("listed nets with no routing in the ECO", unrouted)
    show("listed nets with unchanged routing (allowed)", changed - rerouted - unrouted)

    # special nets
    special = {name for name in base["special"].keys() | eco["special"].keys()
               if base["special"].get(name) != eco["special"].get(name)}
    show("special nets that differ", special)

    # components
    moved = []
    for name in base["components"].keys() | eco["components"].keys():
        before = base["components"].get(name)
        after = eco["components"].get(name)
        if before != after:
            moved.append(f"{name}: {describe(before)} -> {describe(after)}")
    print(f"components: {len(base['components'])} in base, {len(eco['components'])} in ECO")
    show("components that differ", moved)

    # via definitions
    redefined = {name for name in base["vias"].keys() & eco["vias"].keys() if base["vias"][name] != eco["vias"][name]}
    show("vias defined differently", redefined)

    reasons = []
    if unlisted:
        reasons.append(f"{len(unlisted)} unlisted nets differ")
    if unrouted:
        reasons.append(f"{len(unrouted)} listed nets have no routing")
    if special:
        reasons.append(f"{len(special)} special nets differ")
    if moved:
        reasons.append(f"{len(moved)} components differ")
    if redefined:
        reasons.append(f"{len(redefined)} vias are defined differently")
    if reasons:
        fail(", ".join(reasons))
    print("check_rerouted: PASS")


if __name__ == "__main__":
    main()
