#!/usr/bin/env python3
"""Compare the port arcs of two layouts' timing models, as the hand-off check
wrote them (model_CORNER.csv): per kind of arc, the largest and the mean
difference of the second layout's model less the first's."""
import argparse
import csv
import sys


def read_models(path):
    arcs = {}
    with open(path, newline="") as table:
        for row in csv.DictReader(table):
            arcs[(row["kind"], row["port"], row["transition"])] = float(row["model_ps"])
    return arcs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--label", default="")
    parser.add_argument("--exclude", default="", help="leave out ports whose name starts with this")
    args = parser.parse_args()

    first = read_models(args.first)
    second = read_models(args.second)
    if args.exclude:
        first = {key: value for key, value in first.items() if not key[1].startswith(args.exclude)}
        second = {key: value for key, value in second.items() if not key[1].startswith(args.exclude)}
    if not first or not second:
        sys.exit(f"compare models {args.label}: no arcs read")
    if set(first) != set(second):
        only = sorted(set(first) ^ set(second))
        sys.exit(f"compare models {args.label}: the models differ in their arcs, {len(only)} "
                 f"in one only, first {only[0]}")
    print(f"{args.label:4} {'kind':22} {'arcs':>5} {'mean ps':>8} {'median':>7} {'largest ps':>11}  port")
    for kind in sorted({key[0] for key in first}):
        keys = [key for key in first if key[0] == kind]
        differences = [(second[key] - first[key], key) for key in keys]
        mean = sum(d for d, _ in differences) / len(differences)
        median = sorted(d for d, _ in differences)[len(differences) // 2]
        largest, key = max(differences, key=lambda item: abs(item[0]))
        print(f"{args.label:4} {kind:22} {len(keys):5d} {mean:+8.2f} {median:+7.2f} {largest:+11.2f}  {key[1]} {key[2]}")


if __name__ == "__main__":
    main()
