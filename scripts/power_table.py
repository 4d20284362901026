#!/usr/bin/env python3
import argparse
import csv
import json
import sys
from collections import Counter
from pathlib import Path

# macro power that the specification adds to each macro instance
MACRO_MW = 1.5

STORES = [
    ("new-pass tile buffer", "u_tb_new."),
    ("reference tile buffer", "u_tb_ref."),
    ("chip store", "u_correlator.u_chip_store."),
    ("warp grid", "u_warp_grid."),
    ("line store", "u_coherence."),
]
CLOCK_NAMES = ("clkbuf", "clkload", "clkinv", "sram_clock")
GROUPS = [store for store, _ in STORES] + ["clock network", "sequential", "combinational", "total", "of which leakage"]


def fail(message):
    print(f"power_table: FAIL: {message}")
    sys.exit(1)


def group_of(instance, cell):
    if cell.startswith("fake"):
        for store, prefix in STORES:
            if instance.startswith(prefix):
                return store
        fail(f"macro {instance} belongs to no store")
    if cell.startswith("ICG") or instance.startswith(CLOCK_NAMES):
        return "clock network"
    if cell.startswith(("DFF", "SDF")):
        return "sequential"
    return "combinational"


def read(folder):
    instances = Path(folder) / "power" / "instances.tsv"
    report = Path(folder) / "report.json"
    for path in (instances, report):
        if not path.is_file():
            fail(f"{path} is missing")
    power = Counter()
    macros = Counter()
    with open(instances) as file:
        for row in csv.DictReader(file, delimiter="\t"):
            group = group_of(row["instance"], row["cell"])
            power[group] += float(row["total_w"]) * 1e3
            power["of which leakage"] += float(row["leakage_w"]) * 1e3
            if row["cell"].startswith("fake"):
                power[group] += MACRO_MW
                macros[group] += 1
    power["total"] = sum(power[group] for group in GROUPS[:-2])
    figures = json.loads(report.read_text())["figures"]
    if abs(power["total"] - figures["power_mw"]) > 0.1:
        fail(f"{folder}: the instances add up to {power['total']:.2f} mW, the report says {figures['power_mw']:.2f} mW")
    if abs(power["clock network"] - figures["clock_power_mw"]) > 0.1:
        fail(f"{folder}: clock network {power['clock network']:.2f} mW, the report's clock power {figures['clock_power_mw']:.2f} mW")
    return power, macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="sign-off folder of the earlier run")
    parser.add_argument("--after", required=True, help="sign-off folder of the later run")
    parser.add_argument("--duty", help="duty.tsv of the workload run, for the enabled share of each store")
    args = parser.parse_args()

    before, macros = read(args.before)
    after, _ = read(args.after)
    shares = {}
    if args.duty:
        with open(args.duty) as file:
            rows = list(csv.DictReader(file, delimiter="\t"))
        for store, prefix in STORES:
            members = [float(row["share"]) for row in rows if row["instance"].startswith(prefix)
                       and (row["instance"].endswith(".u_clock_gate") or store == "line store")]
            if members:
                shares[store] = sum(members) / len(members)

    width = max(len(group) for group in GROUPS)
    rule = f"{'=' * width}  ======  =======  ========  ========  ========"
    print(rule)
    print(f"{'group':<{width}}  {'macros':>6}  {'enabled':>7}  {'before':>8}  {'after':>8}  {'change':>8}")
    print(rule)
    for group in GROUPS:
        count = str(macros[group]) if macros[group] else ""
        share = f"{shares[group]:.3f}" if group in shares else ""
        print(f"{group:<{width}}  {count:>6}  {share:>7}  {before[group]:>8.1f}  {after[group]:>8.1f}  {after[group] - before[group]:>+8.1f}")
    print(rule)


if __name__ == "__main__":
    main()
