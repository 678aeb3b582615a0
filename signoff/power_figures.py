#!/usr/bin/env python3
import argparse
import json
import os
import sys

KINDS = ["internal", "switching", "leakage"]
GROUPS = ["clock", "sequential", "combinational", "macro", "pad"]
FIGURES = ["power_mw"] + ["%s_power_mw" % name for name in KINDS + GROUPS] + ["workload_ns"]

# the kinds and the groups each add up to the total within this share
SUM_TOLERANCE = 0.001


def read_power(path):
    with open(path) as handle:
        report = json.load(handle)
    power = report["checks"]["power"]
    if power["status"] != "pass":
        raise ValueError("power check %s" % power["status"])
    figures = {}
    for name in FIGURES:
        value = power["figures"][name]["value"]
        if not isinstance(value, (int, float)):
            raise ValueError("%s is %r" % (name, value))
        figures[name] = value
    total = figures["power_mw"]
    for names in (KINDS, GROUPS):
        parts = sum(figures["%s_power_mw" % name] for name in names)
        if abs(parts - total) > SUM_TOLERANCE * total:
            raise ValueError("%s add up to %.4f mW against %.4f mW" % ("+".join(names), parts, total))
    runs = [item["text"] for item in power["items"] if item["name"] == "total"]
    if len(runs) != 1:
        raise ValueError("no total item")
    return figures, runs[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+")
    args = parser.parse_args()

    rows = []
    failed = False
    for path in args.reports:
        name = os.path.basename(os.path.dirname(os.path.abspath(path)))
        try:
            figures, run = read_power(path)
        except (OSError, ValueError, KeyError, TypeError) as error:
            print("FAIL %s: %s %s" % (name, type(error).__name__, error))
            failed = True
            continue
        rows.append((name, figures))
        print("%s: %s" % (name, run))

    # one row per run, in mW
    columns = ["power_mw"] + ["%s_power_mw" % name for name in KINDS + GROUPS[:-1]]
    print("%-24s %9s %9s %9s %9s %9s %9s %9s %9s %12s" % (
        "run", "total", "internal", "switching", "leakage", "clock", "sequential", "combin.", "macro",
        "window_ns"))
    for name, figures in rows:
        print("%-24s " % name + " ".join("%9.4f" % figures[column] for column in columns)
              + " %12.1f" % figures["workload_ns"])
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
