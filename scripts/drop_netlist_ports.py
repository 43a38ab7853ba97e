#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Copy a flat netlist with some ports made into wires.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--ports", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    header = re.search(rf"^module {re.escape(args.module)}\s*\((.*?)\);", text, re.MULTILINE | re.DOTALL)
    if not header:
        print(f"drop ports: FAIL {args.netlist} has no module {args.module}")
        return 1
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in args.ports if port not in names]
    if missing:
        print(f"drop ports: FAIL {args.netlist} has no port {' '.join(missing)}")
        return 1
    kept = [name for name in names if name not in args.ports]
    body = text[header.end():]

    # Each dropped port keeps its net, declared as a wire of the same width.
    for port in args.ports:
        body, count = re.subn(rf"^(\s*)(?:output|input|inout)(\s+(?:\[[^\]]*\]\s*)?{re.escape(port)}\s*;)",
                              r"\1wire\2", body, count=1, flags=re.MULTILINE)
        if count != 1:
            print(f"drop ports: FAIL no declaration of {port}")
            return 1

    ports = ",\n    ".join(kept)
    Path(args.out).write_text(f"{text[:header.start()]}module {args.module} ({ports});{body}")
    print(f"drop ports: {args.out} is {args.netlist} with {' '.join(args.ports)} as wires, {len(kept)} ports left")
    return 0


if __name__ == "__main__":
    sys.exit(main())
