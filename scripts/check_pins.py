#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import pathlib
import re
import sys

EDGES = [
    ("s_new_*", "west"),
    ("s_ref_*", "west"),
    ("m_coh_*", "east"),
    ("clk", "south"),
    ("rst_n", "south"),
    ("pclk", "south"),
    ("presetn", "south"),
    ("apb_*", "south"),
    ("irq", "south"),
    ("scan_*", "south"),
    ("test_mode", "south"),
]

# the keep-out takes the top third of the east edge
KEEPOUT_HEIGHT_SHARE = 1.0 / 3.0
EDGE_TOLERANCE_UM = 0.5
COLUMNS = ["pin", "direction", "bus_index", "edge", "layer", "x_um", "y_um"]


def netlist_ports(path):
    text = path.read_text()
    header = re.search(r"\bmodule\s+\w+\s*\(.*?\);(.*?)\bendmodule\b", text, re.S)
    if not header:
        sys.exit(f"FAIL no module in {path}")
    ports = {}
    pattern = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", re.M)
    for match in pattern.finditer(header.group(1)):
        direction, left, right, names = match.groups()
        for name in (word.strip() for word in names.split(",")):
            if left is None:
                ports[name] = direction
                continue
            low, high = sorted((int(left), int(right)))
            for index in range(low, high + 1):
                ports[f"{name}[{index}]"] = direction
    if not ports:
        sys.exit(f"FAIL no ports in {path}")
    return ports


def die_size(path):
    match = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", path.read_text(), re.M)
    if not match:
        sys.exit(f"FAIL no SIZE in {path}")
    return float(match.group(1)), float(match.group(2))


def expected_edge(name):
    base = name.split("[")[0]
    for pattern, edge in EDGES:
        if fnmatch.fnmatchcase(base, pattern):
            return edge
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("pins")
    arguments = parser.parse_args()

    ports = netlist_ports(pathlib.Path(arguments.netlist))
    width, height = die_size(pathlib.Path(arguments.lef))
    keepout_bottom = height * (1.0 - KEEPOUT_HEIGHT_SHARE)

    with open(arguments.pins, newline="") as file:
        reader = csv.DictReader(file)
        if reader.fieldnames != COLUMNS:
            sys.exit(f"FAIL columns {reader.fieldnames}, expected {COLUMNS}")
        rows = list(reader)

    problems = []
    seen = {}
    for number, row in enumerate(rows, 2):
        name = row["pin"]
        where = f"{arguments.pins}:{number}: {name}"
        if name in seen:
            problems.append(f"{where} listed again (first on line {seen[name]})")
            continue
        seen[name] = number
        if name not in ports:
            problems.append(f"{where} is no port of the netlist")
            continue
        if row["direction"] != ports[name]:
            problems.append(f"{where} is {row['direction']}, the netlist has {ports[name]}")
        index = re.search(r"\[(\d+)\]$", name)
        if row["bus_index"] != (index.group(1) if index else ""):
            problems.append(f"{where} has bus index '{row['bus_index']}'")
        edge = expected_edge(name)
        if edge is None:
            problems.append(f"{where} has no edge rule")
        elif row["edge"] != edge:
            problems.append(f"{where} is on the {row['edge']} edge, expected {edge}")
        x, y = float(row["x_um"]), float(row["y_um"])
        on_edge = {
            "west": x <= EDGE_TOLERANCE_UM,
            "east": x >= width - EDGE_TOLERANCE_UM,
            "south": y <= EDGE_TOLERANCE_UM,
            "north": y >= height - EDGE_TOLERANCE_UM,
        }
        if not on_edge.get(row["edge"], False):
            problems.append(f"{where} at ({x}, {y}) is not on the {row['edge']} edge")
        if edge == "east" and y >= keepout_bottom:
            problems.append(f"{where} at y {y} is not below the keep-out ({keepout_bottom:.3f})")

    for name in sorted(set(ports) - set(seen)):
        problems.append(f"{arguments.pins}: {name} is missing")

    for problem in problems:
        print(f"FAIL {problem}")
    counts = {}
    for row in rows:
        counts[row["edge"]] = counts.get(row["edge"], 0) + 1
    summary = ", ".join(f"{edge} {count}" for edge, count in sorted(counts.items()))
    print(f"pins: {len(ports)} ports, {len(rows)} rows ({summary}), {len(problems)} problems")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
