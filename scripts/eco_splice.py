#!/usr/bin/env python3
import argparse
import re
import sys

ENTRY_START = re.compile(r"^\s*- (\S+)")
ROUTED = re.compile(r"\+\s+ROUTED\b")
ATTRIBUTE = re.compile(r"\n\s*\+\s+(?!ROUTED)")


class Failure(Exception):
    pass


# DEF NETS
# The NETS section as {name: entry text}, and the text around it.
def read_nets(path):
    with open(path) as handle:
        text = handle.read()
    start = re.search(r"^NETS \d+ ;\n", text, re.M)
    end = re.search(r"^END NETS\n", text, re.M)
    if not start or not end:
        raise Failure(f"{path} has no NETS section")
    entries = {}
    order = []
    current = None
    lines = []
    for line in text[start.end():end.start()].splitlines(keepends=True):
        match = ENTRY_START.match(line)
        if match and current is None:
            current = match.group(1)
            lines = [line]
        elif current is not None:
            lines.append(line)
        else:
            raise Failure(f"{path}: text outside a net entry in NETS: {line.strip()}")
        if current is not None and line.rstrip().endswith(";"):
            entries[current] = "".join(lines)
            order.append(current)
            current = None
    if current is not None:
        raise Failure(f"{path}: net {current} has no end")
    return text[:start.start()], order, entries, text[end.start():]


# An entry as its connections and attributes, and its routing without the
# leading + ROUTED and the closing semicolon.
def split_entry(entry):
    body = entry.rstrip()
    if not body.endswith(";"):
        raise Failure(f"entry without its end: {entry[:80]}")
    body = body[:-1].rstrip()
    routed = ROUTED.search(body)
    if not routed:
        return body, ""
    rest = body[routed.end():]
    attribute = ATTRIBUTE.search(rest)
    if attribute:
        raise Failure(f"an attribute follows the routing of {entry[:80]}")
    return body[:routed.start()].rstrip(), rest.strip()


# A branch was routed to the old segment as to a pin, so some of its wire
# lies on that segment. Each branch wire on the segment's layer is cut back
# to the part outside the segment, and a via at its end stays.
STATEMENT = re.compile(r"^(\w+)\s+((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+-?\d+)?\s*\)\s*)+)(.*)$", re.S)
POINT = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+-?\d+)?\s*\)")


def outside(low, high, box_low, box_high):
    """The parts of [low, high] outside [box_low, box_high]."""
    parts = []
    if low < box_low:
        parts.append((low, min(high, box_low)))
    if high > box_high:
        parts.append((max(low, box_high), high))
    return [(a, b) for a, b in parts if b > a]


def trim_branch(routing, layer, box):
    x_min, y_min, x_max, y_max = box
    kept = []
    cut = 0
    for statement in re.split(r"\s+NEW\s+", routing.strip()):
        statement = statement.strip()
        match = STATEMENT.match(statement)
        if not match or match.group(1) != layer:
            kept.append(statement)
            continue
        points = []
        for x, y in POINT.findall(match.group(2)):
            last_x, last_y = points[-1] if points else (None, None)
            points.append((last_x if x == "*" else int(x), last_y if y == "*" else int(y)))
        rest = match.group(3).strip()
        if rest.startswith("RECT"):
            x, y = points[0]
            if x_min <= x <= x_max and y_min <= y <= y_max:
                cut += 1
            else:
                kept.append(statement)
            continue
        if len(points) == 2:
            (xa, ya), (xb, yb) = points
            if xa == xb and x_min <= xa <= x_max:
                parts = [((xa, a), (xa, b)) for a, b in outside(min(ya, yb), max(ya, yb), y_min, y_max)]
            elif ya == yb and y_min <= ya <= y_max:
                parts = [((a, ya), (b, ya)) for a, b in outside(min(xa, xb), max(xa, xb), x_min, x_max)]
            else:
                parts = None
            if parts is not None:
                if parts != [tuple(sorted(points))]:
                    cut += 1
                for (p, q), (r, t) in parts:
                    kept.append(f"{layer} ( {p} {q} ) ( {r} {t} )")
                if rest:
                    kept.append(f"{layer} ( {xb} {yb} ) {rest}")
                continue
        kept.append(statement)
    return "\n      NEW ".join(kept), cut


# The supply pins go to the end of PINS. The database that reads the DEF
# then holds its pins in the order of the release's, whose supply pins came
# last, so that the abstract lists them in release 1.2's order; the DEF
# written from it puts them first again.
def supplies_last(text):
    start = re.search(r"^PINS \d+ ;\n", text, re.M)
    end = re.search(r"^END PINS\n", text, re.M)
    if not start or not end:
        raise Failure("the base DEF has no PINS section")
    entries = re.findall(r"^\s*- .*?;\s*$\n", text[start.end():end.start()], re.M | re.S)
    if "".join(entries) != text[start.end():end.start()]:
        raise Failure("unparsed text in PINS")
    supplies = [entry for entry in entries if re.search(r"\+ USE (POWER|GROUND)", entry)]
    signals = [entry for entry in entries if entry not in supplies]
    return text[:start.end()] + "".join(signals + supplies) + text[end.start():]


# The wiring statements of a net, with each point written out in full, as
# a set.
def statements(routing):
    result = set()
    for statement in re.split(r"\s+NEW\s+", routing.strip()):
        text = " ".join(statement.split())
        points = []
        for x, y in POINT.findall(text):
            last_x, last_y = points[-1] if points else ("", "")
            points.append((last_x if x == "*" else x, last_y if y == "*" else y))
        result.add((POINT.sub("", text), tuple(points)))
    return result


def main():
    parser = argparse.ArgumentParser(description="Put the changed nets' wiring of a routed scratch DEF into the patched DEF")
    parser.add_argument("--base", required=True, help="the patched DEF, with every old wire")
    parser.add_argument("--scratch", required=True, help="the scratch session's DEF with the changed nets routed")
    parser.add_argument("--plan", required=True, help="reroute and branch lines of the route stage")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        head, order, base, tail = read_nets(arguments.base)
        _, _, scratch, _ = read_nets(arguments.scratch)
        rerouted = []
        neighbours = []
        branches = []
        with open(arguments.plan) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "reroute":
                    rerouted.append(fields[1])
                elif fields[0] == "neighbour":
                    neighbours.append(fields[1])
                elif fields[0] == "branch":
                    branches.append((fields[1], fields[2], fields[3], tuple(int(value) for value in fields[4:8])))
                else:
                    raise Failure(f"unknown plan line: {line.strip()}")

        wire_lines = 0
        for name in rerouted:
            if name not in base or name not in scratch:
                raise Failure(f"net {name} is missing from the base or the scratch DEF")
            header, _ = split_entry(base[name])
            _, routing = split_entry(scratch[name])
            base[name] = header + ("\n      + ROUTED " + routing if routing else "") + "\n    ;\n"
            wire_lines += routing.count("\n") + (1 if routing else 0)
        # A neighbour that the router left alone keeps its text.
        moved = 0
        for name in neighbours:
            if name not in base or name not in scratch:
                raise Failure(f"net {name} is missing from the base or the scratch DEF")
            old_header, old_routing = split_entry(base[name])
            _, new_routing = split_entry(scratch[name])
            if statements(old_routing) != statements(new_routing):
                base[name] = old_header + "\n      + ROUTED " + new_routing + "\n    ;\n"
                moved += 1
        trimmed = 0
        for branch, net, layer, box in branches:
            if branch not in scratch or net not in base:
                raise Failure(f"branch {branch} of {net} is missing")
            _, routing = split_entry(scratch[branch])
            if not routing:
                raise Failure(f"branch {branch} of {net} was not routed")
            routing, dropped = trim_branch(routing, layer, box)
            trimmed += dropped
            header, old_routing = split_entry(base[net])
            if not old_routing:
                raise Failure(f"net {net} has no wiring to branch from")
            base[net] = header + "\n      + ROUTED " + old_routing + "\n      NEW " + routing + "\n    ;\n"
            wire_lines += routing.count("\n") + 1
    except Failure as failure:
        print(f"SPLICE FAIL: {failure}")
        return 1

    head = supplies_last(head)
    with open(arguments.out, "w") as handle:
        handle.write(head)
        handle.write(f"NETS {len(order)} ;\n")
        for name in order:
            handle.write(base[name])
        handle.write(tail)
    print(f"SPLICE {len(rerouted)} changed nets rerouted, {len(branches)} branches added, {wire_lines} wiring statements, "
          f"{trimmed} branch wires on old segments cut back; {moved} of {len(neighbours)} neighbours moved")
    return 0


if __name__ == "__main__":
    sys.exit(main())
