#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

# Cells as sign-off counts them: no fill, decap, tap or macro.
NOT_COUNTED = re.compile(r"^(FILLER|DECAP|TAPCELL)|^fakeram")

# Each cell's origin, from the name that the stage gave it. Spares go first,
# by the prefix given.
ORIGINS = [
    ("hold repair", re.compile(r"^hold\d+$")),
    ("port buffers", re.compile(r"_port_buffer\d*$")),
    ("clock tree", re.compile(r"^(clkbuf|clkload)")),
    ("scan enable tree", re.compile(r"^scan_en_buffer")),
    ("timing repair", re.compile(r"^(rebuffer|remap|split|load_slew|max_cap|max_length|wire)\d*")),
]
OTHERS = "synthesis and placement"
SPARES = "spare cells"


def origin(name, origins):
    for label, pattern in origins:
        if pattern.search(name):
            return label
    return OTHERS


def stage_cells(path, origins):
    text = Path(path).read_text()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if not section:
        raise ValueError(f"{path} has no COMPONENTS section")
    counts = Counter()
    for name, master in re.findall(r"^\s*- (\S+) (\S+)", section.group(1), re.MULTILINE):
        if not NOT_COUNTED.search(master):
            counts[origin(name.replace("\\", ""), origins)] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description="Cells of each layout stage by origin, and what each stage adds.")
    parser.add_argument("--spare-prefix", required=True, help="name prefix of the spare cells")
    parser.add_argument("stages", nargs="+", help="STAGE=DEF, in flow order")
    args = parser.parse_args()
    origins = [(SPARES, re.compile("^" + re.escape(args.spare_prefix)))] + ORIGINS

    # The design's cells are all but the spares, hold cells among them.
    labels = [label for label, _ in ORIGINS] + [OTHERS]
    totals = ["design cells", SPARES, "total"]
    rows = []
    for entry in args.stages:
        stage, _, path = entry.partition("=")
        try:
            rows.append((stage, stage_cells(path, origins)))
        except (OSError, ValueError) as error:
            print(f"cell count: FAIL {error}")
            return 1

    def count(counts, label):
        if label == "total":
            return sum(counts.values())
        if label == "design cells":
            return sum(counts.values()) - counts[SPARES]
        return counts[label]

    width = max(len(label) for label in labels + totals)
    print(f"{'cells':<{width}} " + " ".join(f"{stage:>9}" for stage, _ in rows))
    for label in labels + totals:
        print(f"{label:<{width}} " + " ".join(f"{count(counts, label):>9}" for _, counts in rows))
    print()
    print(f"{'added by':<{width}} " + " ".join(f"{stage:>9}" for stage, _ in rows[1:]))
    for label in labels + totals:
        values = [count(after, label) - count(before, label) for (_, before), (_, after) in zip(rows, rows[1:])]
        print(f"{label:<{width}} " + " ".join(f"{value:>+9}" for value in values))
    return 0


if __name__ == "__main__":
    sys.exit(main())
