#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^[ \t]*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);[ \t]*\n?", re.MULTILINE | re.DOTALL)
NET = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?")
DECLARATION = re.compile(r"^\s*(?:input|output|inout|wire)\b[^;]*;", re.MULTILINE)


# Spare cells whose nets reach no port and no other cell than spares cannot
# change an output, so they leave the copy. A spare that a metal-only change
# has joined to the design stays, and so does every spare that shares a net
# with it.
def drop_unused_spares(body, prefix, ports):
    spans = {}
    nets = {}
    for match in INSTANCE.finditer(body):
        master, name, pins = match.groups()
        if master in ("module", "assign"):
            continue
        name = name.strip()
        spans[name] = match.span()
        nets[name] = set(NET.findall(" ".join(re.findall(r"\.\w+\s*\(([^()]*)\)", pins))))

    rest = DECLARATION.sub("", "".join(body[start:end] for start, end in
                                       zip([0] + [end for _, end in sorted(spans.values())],
                                           [start for start, _ in sorted(spans.values())] + [len(body)])))
    reached = set(NET.findall(rest))
    for name in nets:
        if not name.startswith(prefix):
            reached |= nets[name]

    def reaches(net):
        return net in reached or (not net.startswith("\\") and net.split("[")[0] in ports)

    dropped = {name for name in nets if name.startswith(prefix)}
    changed = True
    while changed:
        changed = False
        for name in sorted(dropped):
            if any(reaches(net) for net in nets[name]):
                dropped.discard(name)
                reached |= nets[name]
                changed = True

    for start, end in sorted((spans[name] for name in dropped), reverse=True):
        body = body[:start] + body[end:]
    return body, len(dropped)


def main():
    parser = argparse.ArgumentParser(description="Copy a flat netlist with some ports made into wires, "
                                     "and without the spare cells that nothing uses.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--ports", nargs="+", required=True)
    parser.add_argument("--spare-prefix", help="name prefix of the spare cells")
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

    spares = 0
    if args.spare_prefix:
        body, spares = drop_unused_spares(body, args.spare_prefix, set(kept))

    ports = ",\n    ".join(kept)
    Path(args.out).write_text(f"{text[:header.start()]}module {args.module} ({ports});{body}")
    print(f"drop ports: {args.out} is {args.netlist} with {' '.join(args.ports)} as wires, {len(kept)} ports left"
          + (f", without {spares} unused spare cells" if args.spare_prefix else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
