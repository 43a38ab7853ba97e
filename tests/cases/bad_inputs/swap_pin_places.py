#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def swap_def(text, first, second):
    places = {}
    for name in (first, second):
        found = re.search(rf"^\s*- {re.escape(name)} .*?(\+ (?:PLACED|FIXED) \( -?\d+ -?\d+ \) \w+)",
                          text, re.MULTILINE | re.DOTALL)
        if not found:
            raise ValueError(f"no placed pin {name}")
        places[name] = found
    one, two = sorted(places.values(), key=lambda found: found.start(1))
    return (text[:one.start(1)] + two.group(1) + text[one.end(1):two.start(1)]
            + one.group(1) + text[two.end(1):])


def swap_lef(text, first, second):
    shapes = {}
    for name in (first, second):
        found = re.search(rf"^\s*PIN {re.escape(name)}\s*$.*?^(\s*PORT\s*$.*?^\s*END\s*$)",
                          text, re.MULTILINE | re.DOTALL)
        if not found:
            raise ValueError(f"no pin {name} with a PORT")
        shapes[name] = found
    one, two = sorted(shapes.values(), key=lambda found: found.start(1))
    return (text[:one.start(1)] + two.group(1) + text[one.end(1):two.start(1)]
            + one.group(1) + text[two.end(1):])


def main():
    parser = argparse.ArgumentParser(description="Copy a DEF or LEF with two pins' places swapped.")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("first")
    parser.add_argument("second")
    args = parser.parse_args()

    text = Path(args.source).read_text()
    swap = swap_lef if args.source.endswith(".lef") else swap_def
    try:
        Path(args.target).write_text(swap(text, args.first, args.second))
    except ValueError as error:
        print(f"{args.source}: {error}")
        return 1
    print(f"{args.target}: {args.source} with {args.first} and {args.second} swapped")
    return 0


if __name__ == "__main__":
    sys.exit(main())
