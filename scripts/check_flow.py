#!/usr/bin/env python3
import argparse
import pathlib
import sys

BARS = {
    "setup_wns_ps": ("flow-setup", lambda value: value >= 0.0, "negative setup slack"),
    "hold_worst_ps": ("flow-hold", lambda value: value >= 0.0, "negative hold slack"),
    "router_violations": ("flow-drc", lambda value: value == 0, "router DRC violations"),
    "unrouted_nets": ("flow-unrouted", lambda value: value == 0, "unrouted nets"),
    "slvt_pct": ("flow-slvt", lambda value: value <= 28.0, "SLVT share of cells over 28%"),
}


def read_figures(path):
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 2:
            sys.exit(f"{path}:{number}: cannot read '{line}'")
        key, value = words
        figures[key] = value if key == "stage" else float(value)
    return figures


def pending_keys(path):
    if not path.is_file():
        return set()
    rows = [line.split(None, 1) for line in path.read_text().splitlines()]
    return {row[0] for row in rows if row and not row[0].startswith("#")}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--require", nargs="+", default=["setup_wns_ps", "hold_worst_ps", "router_violations", "slvt_pct"])
    parser.add_argument("figures")
    arguments = parser.parse_args()

    path = pathlib.Path(arguments.figures)
    if not path.is_file():
        sys.exit(f"MISS no figures at {path}")
    figures = read_figures(path)
    listed = pending_keys(pathlib.Path(arguments.pending))

    failed = 0
    for key in arguments.require:
        if key not in figures:
            print(f"MISS {key}: not in {path}")
            failed += 1
            continue
        row, passes, what = BARS[key]
        value = figures[key]
        if passes(value):
            print(f"ok   {key} {value:g}")
        elif row in listed:
            print(f"open {key} {value:g}: {what}, listed as {row}")
        else:
            print(f"MISS {key} {value:g}: {what}, not listed in {arguments.pending}")
            failed += 1
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
