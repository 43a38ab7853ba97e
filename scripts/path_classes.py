#!/usr/bin/env python3
"""Group the worst setup endpoints that scripts/worst_paths.tcl wrote by
class: the register (or port) group at each end, with bit indices and the
synthesis suffix taken off. The enables of the SRAM clock gates form one
class of their own. Prints one row per class, worst first."""
import argparse
import re
import sys


SRAM_GATE_ENABLE = re.compile(r"\.u_clock_gate\.u_cell/ENA$")


def group(pin):
    if SRAM_GATE_ENABLE.search(pin):
        return "SRAM clock-gate enables"
    name = pin.rsplit("/", 1)[0] if "/" in pin else pin
    name = re.sub(r"\$.*$", "", name)          # synthesis suffix
    name = re.sub(r"\[\d+\]", "[]", name)       # bit and entry indices
    name = re.sub(r"_\d+_$", "_N_", name)       # numbered copies
    return name if "/" in pin else "port " + name


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tsv", help="table from scripts/worst_paths.tcl")
    parser.add_argument("--below", type=float, default=50.0,
                        help="count endpoints with less slack than this (ps)")
    parser.add_argument("--rows", type=int, default=25)
    args = parser.parse_args()

    header = None
    classes = {}
    seen = set()
    with open(args.tsv) as table:
        for line in table:
            if line.startswith("#"):
                print(line.rstrip())
                continue
            fields = line.rstrip("\n").split("\t")
            if header is None:
                header = fields
                continue
            if len(fields) != len(header):
                sys.exit(f"path classes: unparsed line in {args.tsv}: {line.rstrip()}")
            row = dict(zip(header, fields))
            if row["endpoint"] in seen:
                continue
            seen.add(row["endpoint"])
            slack = float(row["slack_ps"])
            end = group(row["endpoint"])
            start = "any" if end == "SRAM clock-gate enables" else group(row["startpoint"])
            key = (start, end)
            entry = classes.setdefault(key, {"worst": slack, "count": 0, "below": 0,
                                             "negative": 0, "cells": 0})
            entry["worst"] = min(entry["worst"], slack)
            entry["count"] += 1
            entry["below"] += slack < args.below
            entry["negative"] += slack < 0
            entry["cells"] = max(entry["cells"], int(row["cells"]))
    if header is None:
        sys.exit(f"path classes: {args.tsv} holds no table")
    rows = sorted(classes.items(), key=lambda item: item[1]["worst"])
    print(f"{'worst ps':>9} {'<0':>5} {'<%g' % args.below:>5} {'ends':>5} {'cells':>5}  from -> to")
    for (start, end), entry in rows[:args.rows]:
        print(f"{entry['worst']:9.1f} {entry['negative']:5d} {entry['below']:5d} {entry['count']:5d} "
              f"{entry['cells']:5d}  {start} -> {end}")
    print(f"{len(classes)} classes, {sum(e['count'] for e in classes.values())} endpoints")


if __name__ == "__main__":
    main()
