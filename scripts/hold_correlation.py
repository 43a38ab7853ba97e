#!/usr/bin/env python3
"""Compare the layout flow's hold slack at the fast corner, or its setup slack at the slow
corner, with sign-off's, endpoint by endpoint."""
import argparse
import re
import sys


CHECKS = {"hold": ("min", ("hold", "output hold")), "setup": ("max", ("setup", "output setup"))}


def signoff_slacks(path, check):
    delay, kinds = CHECKS[check]
    slacks = {}
    with open(path) as facts:
        for line in facts:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != delay or fields[2] not in kinds:
                continue
            endpoint = fields[5]
            slack_ps = 1e3 * float(fields[4])
            slacks[endpoint] = min(slack_ps, slacks.get(endpoint, slack_ps))
    return slacks


def flow_slacks(path):
    row = re.compile(r"^(\S+)(?: \([^)]*\))?\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$")
    slacks = {}
    with open(path) as report:
        for line in report:
            match = row.match(line.strip())
            if match:
                endpoint = match.group(1)
                slacks[endpoint] = min(float(match.group(4)), slacks.get(endpoint, float("inf")))
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", choices=sorted(CHECKS), default="hold")
    parser.add_argument("--signoff", required=True,
                        help="sign-off's sta.tsv of one mode, at the fast corner for hold, the slow one for setup")
    parser.add_argument("--flow", required=True, help="the flow's endpoint report of the same mode")
    parser.add_argument("--count", type=int, default=100)
    parser.add_argument("--tolerance", type=float, default=1.0, help="ps")
    parser.add_argument("--label", default="")
    parser.add_argument("--show", type=int, default=0, help="list this many of the largest differences")
    args = parser.parse_args()

    reference = signoff_slacks(args.signoff, args.check)
    flow = flow_slacks(args.flow)
    if not reference or not flow:
        print(f"{args.check} correlation {args.label}: FAIL, no endpoints read "
              f"({len(reference)} from sign-off, {len(flow)} from the flow)")
        return 1

    worst = sorted(reference, key=reference.get)[:args.count]
    missing = [endpoint for endpoint in worst if endpoint not in flow]
    if missing:
        print(f"{args.check} correlation {args.label}: FAIL, {len(missing)} of the worst {len(worst)} endpoints "
              f"are not in the flow's report, first {missing[0]}")
        return 1

    differences = sorted(((flow[e] - reference[e], e) for e in worst), key=lambda d: -abs(d[0]))
    largest, endpoint = differences[0]
    mean = sum(d for d, _ in differences) / len(differences)
    print(f"{args.check} correlation {args.label}: worst {len(worst)} endpoints, sign-off {reference[worst[0]]:.2f} "
          f"to {reference[worst[-1]]:.2f} ps, flow minus sign-off mean {mean:+.2f} ps, "
          f"largest {largest:+.2f} ps at {endpoint}")
    for difference, name in differences[:args.show]:
        print(f"  {difference:+8.2f} ps  sign-off {reference[name]:8.2f}  flow {flow[name]:8.2f}  {name}")
    if abs(largest) > args.tolerance:
        print(f"{args.check} correlation {args.label}: FAIL, {abs(largest):.2f} ps over the tolerance of {args.tolerance} ps")
        return 1
    print(f"{args.check} correlation {args.label}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
