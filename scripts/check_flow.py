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
    "limit_violations": ("flow-limits", lambda value: value == 0, "pins over the slew, capacitance or fanout limit"),
    "sram_shared_leaves": ("clock-leaves", lambda value: value == 0, "SRAM clock pins without a leaf buffer or gate of their own"),
    # the range over which the macro views characterise their clock pins
    "sram_slew_max_ps": ("clock-sram-slew", lambda value: value <= 227.0, "SRAM clock pin slew above the macro view's 227 ps"),
    "sram_slew_min_ps": ("clock-sram-slew", lambda value: value >= 9.0, "SRAM clock pin slew below the macro view's 9 ps"),
}

# clock figures are named CLOCK_CORNER_KEY
CLOCK_BARS = {
    "port_register_gap_ps": ("clock-ports", lambda value: value <= 30.0, "port register over 30 ps from the mean clock arrival"),
    "sram_offset_ps": ("clock-sram", lambda value: value <= 30.0, "SRAM clock pin over 30 ps from the mean register arrival"),
    "scan_en_slack_ps": ("clock-scan-enable", lambda value: value >= 0.0, "scan_en late at a scan enable pin in shift mode"),
}
CLOCK_REPORTED = ["insertion_min_ps", "insertion_mean_ps", "insertion_max_ps", "skew_ps"]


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


class Judge:
    def __init__(self, path, figures, pending, listed, prefix=""):
        self.prefix = prefix
        self.path = path
        self.figures = figures
        self.pending = pending
        self.listed = listed
        self.failed = 0

    def missing(self, key):
        if key in self.figures:
            return False
        print(f"MISS {key}: not in {self.path}")
        self.failed += 1
        return True

    def bar(self, key, bar):
        if self.missing(key):
            return
        row, passes, what = bar
        row = self.prefix + row
        value = self.figures[key]
        if passes(value):
            print(f"ok   {key} {value:g}")
        elif row in self.listed:
            print(f"open {key} {value:g}: {what}, listed as {row}")
        else:
            print(f"MISS {key} {value:g}: {what}, not listed in {self.pending}")
            self.failed += 1

    def report(self, key):
        if self.missing(key):
            return None
        print(f"info {key} {self.figures[key]:g}")
        return self.figures[key]

    def fail(self, message):
        print(f"MISS {message}")
        self.failed += 1


def check_clocks(judge, clocks, corners):
    for corner in corners:
        srams = 0
        for clock in clocks:
            prefix = f"{clock}_{corner}"
            if judge.report(f"{prefix}_register_pins") == 0:
                judge.fail(f"{prefix}_register_pins 0: no register clock pins")
            for key in CLOCK_REPORTED:
                judge.report(f"{prefix}_{key}")
            judge.bar(f"{prefix}_port_register_gap_ps", CLOCK_BARS["port_register_gap_ps"])
            sram_pins = judge.report(f"{prefix}_sram_pins")
            srams += sram_pins or 0
            if sram_pins:
                judge.report(f"{prefix}_sram_mean_ps")
                judge.bar(f"{prefix}_sram_offset_ps", CLOCK_BARS["sram_offset_ps"])
        # the layout holds SRAMs, so a corner without SRAM clock pins was not measured
        if srams == 0:
            judge.fail(f"no SRAM clock pins in corner {corner}")
    judge.bar("sram_shared_leaves", BARS["sram_shared_leaves"])
    judge.bar("sram_slew_max_ps", BARS["sram_slew_max_ps"])
    judge.bar("sram_slew_min_ps", BARS["sram_slew_min_ps"])
    check_scan_enable(judge)


# each scan flop and clock gate takes its enable from scan_en, and the layout holds both kinds
def check_scan_enable(judge):
    flops = judge.report("scan_en_flops")
    gates = judge.report("scan_en_gates")
    pins = judge.report("scan_en_pins")
    judge.report("scan_en_idle_spares")
    judge.report("scan_en_arrival_ps")
    judge.report("scan_en_delay_ps")
    judge.bar("scan_en_slack_ps", CLOCK_BARS["scan_en_slack_ps"])
    if flops == 0 or gates == 0:
        judge.fail(f"scan_en_flops {flops:g}, scan_en_gates {gates:g}: no scan flops or no clock gates found")
    if None not in (flops, gates, pins) and pins != flops + gates:
        judge.fail(f"scan_en_pins {pins:g}: scan_en reaches {pins:g} of {flops + gates:g} scan enable pins")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--kind", choices=["stage", "clocks"], default="stage")
    parser.add_argument("--require", nargs="+", default=["setup_wns_ps", "hold_worst_ps", "router_violations", "slvt_pct", "limit_violations"])
    parser.add_argument("--clocks", nargs="+", default=["clk", "pclk"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--row-prefix", default="", help="prefix of the pending rows that may list a miss, for a layout other than the base")
    parser.add_argument("figures")
    arguments = parser.parse_args()

    path = pathlib.Path(arguments.figures)
    if not path.is_file():
        sys.exit(f"MISS no figures at {path}")
    figures = read_figures(path)
    listed = pending_keys(pathlib.Path(arguments.pending))
    judge = Judge(path, figures, arguments.pending, listed, arguments.row_prefix)

    if arguments.kind == "clocks":
        check_clocks(judge, arguments.clocks, arguments.corners)
    else:
        for key in arguments.require:
            judge.bar(key, BARS[key])
    sys.exit(1 if judge.failed else 0)


if __name__ == "__main__":
    main()
