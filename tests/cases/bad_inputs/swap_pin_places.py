#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


# The part of each pin's entry that gives its place: the PLACED or FIXED
# clause in a DEF, the PORT block in a LEF.
PLACES = {
    "def": (r"^\s*- {name} .*?(\+ (?:PLACED|FIXED) \( -?\d+ -?\d+ \) \w+)", "no placed pin {name}"),
    "lef": (r"^\s*PIN {name}\s*$.*?^(\s*PORT\s*$.*?^\s*END\s*$)", "no pin {name} with a PORT"),
}


def swap(text, first, second, kind):
    pattern, missing = PLACES[kind]
    places = []
    for name in (first, second):
        found = re.search(pattern.format(name=re.escape(name)), text, re.MULTILINE | re.DOTALL)
        if not found:
            raise ValueError(missing.format(name=name))
        places.append(found)
    one, two = sorted(places, key=lambda found: found.start(1))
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
    kind = "lef" if args.source.endswith(".lef") else "def"
    try:
        Path(args.target).write_text(swap(text, args.first, args.second, kind))
    except ValueError as error:
        print(f"{args.source}: {error}")
        return 1
    print(f"{args.target}: {args.source} with {args.first} and {args.second} swapped")
    return 0


if __name__ == "__main__":
    sys.exit(main())
