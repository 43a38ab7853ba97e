#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

# Cells as sign-off counts them: no fill, decap, tap or macro.
NOT_COUNTED = re.compile(r"^(FILLER|DECAP|TAPCELL)|^fakeram")

# Each cell's origin, from the name that the stage gave it.
ORIGINS = [
    ("hold repair", re.compile(r"^hold\d+$")),
    ("port buffers", re.compile(r"_port_buffer\d*$")),
    ("clock tree", re.compile(r"^(clkbuf|clkload)")),
    ("scan enable tree", re.compile(r"^scan_en_buffer")),
    ("timing repair", re.compile(r"^(rebuffer|remap|split|load_slew|max_cap|max_length|wire)\d*")),
]
OTHERS = "synthesis and placement"


def origin(name):
    for label, pattern in ORIGINS:
        if pattern.search(name):
            return label
    return OTHERS


def stage_cells(path):
    text = Path(path).read_text()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if not section:
        raise ValueError(f"{path} has no COMPONENTS section")
    counts = Counter()
    for name, master in re.findall(r"^\s*- (\S+) (\S+)", section.group(1), re.MULTILINE):
        if not NOT_COUNTED.search(master):
            counts[origin(name.replace("\\", ""))] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description="Cells of each layout stage by origin, and what each stage adds.")
    parser.add_argument("stages", nargs="+", help="STAGE=DEF, in flow order")
    args = parser.parse_args()

    labels = [label for label, _ in ORIGINS] + [OTHERS]
    rows = []
    for entry in args.stages:
        stage, _, path = entry.partition("=")
        try:
            rows.append((stage, stage_cells(path)))
        except (OSError, ValueError) as error:
            print(f"cell count: FAIL {error}")
            return 1

    width = max(len(label) for label in labels + ["total"])
    print(f"{'cells':<{width}} " + " ".join(f"{stage:>9}" for stage, _ in rows))
    for label in labels + ["total"]:
        values = [sum(counts.values()) if label == "total" else counts[label] for _, counts in rows]
        print(f"{label:<{width}} " + " ".join(f"{value:>9}" for value in values))
    print()
    print(f"{'added by':<{width}} " + " ".join(f"{stage:>9}" for stage, _ in rows[1:]))
    for label in labels + ["total"]:
        values = []
        for (_, before), (_, after) in zip(rows, rows[1:]):
            if label == "total":
                values.append(sum(after.values()) - sum(before.values()))
            else:
                values.append(after[label] - before[label])
        print(f"{label:<{width}} " + " ".join(f"{value:>+9}" for value in values))
    return 0


if __name__ == "__main__":
    sys.exit(main())
