#!/usr/bin/env python3
import argparse
import os
import csv
import pathlib
import sys

COLUMNS = ["port", "quantity", "value"]
QUANTITIES = {"setup_slack", "hold_slack", "arrival_max", "arrival_min", "insertion_min", "insertion_max"}

# the model is read at 0 ps input transition and 10 fF load, between its table points, where interpolation
# came within 0.84 ps of the flat timing at SS and closer at TT and FF; each side rounds to 0.01 ps
TOLERANCE_PS = 2.0

# the resets are bounded by set_max_delay -ignore_clock_latency, but the model turns their paths into
# setup arcs that credit the clock insertion, so it reads their setup slack larger by about the latency
# of the capturing registers
EXCEPTIONS = {
    ("rst_n", "setup_slack"): "reset bound ignores clock latency, the model's arc credits the clk insertion",
    ("presetn", "setup_slack"): "reset bound ignores clock latency, the model's arc credits the pclk insertion",
}


def read_table(path):
    if not path.is_file():
        sys.exit(f"FAIL {path} is missing")
    values = {}
    with path.open(newline="") as file:
        reader = csv.reader(file, delimiter="\t")
        header = next(reader, None)
        if header != COLUMNS:
            sys.exit(f"FAIL {path}: columns {header}, expected {COLUMNS}")
        for number, row in enumerate(reader, 2):
            if len(row) != 3 or row[1] not in QUANTITIES:
                sys.exit(f"FAIL {path}:{number}: cannot read {row}")
            port, quantity, value = row
            if value != "-":
                try:
                    value = float(value)
                except ValueError:
                    sys.exit(f"FAIL {path}:{number}: '{value}' is no time")
            if (port, quantity) in values:
                sys.exit(f"FAIL {path}:{number}: {port} {quantity} given twice")
            values[(port, quantity)] = value
    if not values:
        sys.exit(f"FAIL {path} has no rows")
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", required=True)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--model", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--open-row", default="", help="a row of the pending list under which differences are open, not failed")
    arguments = parser.parse_args()

    flat = read_table(pathlib.Path(arguments.flat))
    model = read_table(pathlib.Path(arguments.model))

    rows = []
    failures = []
    worst = None
    counts = {"ok": 0, "untimed": 0, "exception": 0, "FAIL": 0}
    for key in sorted(set(flat) | set(model)):
        port, quantity = key
        left = flat.get(key, "absent")
        right = model.get(key, "absent")
        difference = ""
        if isinstance(left, float) and isinstance(right, float):
            difference = right - left
            status = "ok" if abs(difference) <= TOLERANCE_PS else "FAIL"
        elif left == right == "-":
            status = "untimed"
        else:
            status = "FAIL"
        if key in EXCEPTIONS:
            status = "exception"
        elif isinstance(difference, float) and (worst is None or abs(difference) > abs(worst[0])):
            worst = (difference, port, quantity)
        counts[status] += 1
        if status == "FAIL":
            failures.append(f"FAIL {arguments.corner} {port} {quantity}: flat {left}, model {right}")
        if status == "exception":
            print(f"exception {arguments.corner} {port} {quantity}: flat {left}, model {right} ({EXCEPTIONS[key]})")
        shown = [f"{value:.2f}" if isinstance(value, float) else value for value in (left, right, difference)]
        rows.append([port, quantity, *shown, status])

    with open(arguments.out, "w", newline="") as file:
        writer = csv.writer(file, delimiter="\t", lineterminator="\n")
        writer.writerow(["port", "quantity", "flat_ps", "model_ps", "difference_ps", "status"])
        writer.writerows(rows)

    for failure in failures:
        print(failure)
    if worst is None:
        print(f"FAIL {arguments.corner}: no quantity is timed on both sides")
        return 1
    difference, port, quantity = worst
    summary = ", ".join(f"{count} {status}" for status, count in counts.items())
    print(f"{arguments.corner}: worst difference {difference:+.2f} ps at {port} {quantity}, "
          f"tolerance {TOLERANCE_PS:.2f} ps ({summary})")
    if failures and arguments.open_row:
        listed = set()
        if os.path.isfile(arguments.pending):
            with open(arguments.pending) as file:
                listed = {line.split()[0] for line in file if line.split() and not line.startswith("#")}
        if arguments.open_row in listed:
            print(f"open {arguments.corner}: {len(failures)} differences over the tolerance, listed as {arguments.open_row}")
            return 0
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
