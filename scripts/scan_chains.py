#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from liberty_models import LibertyError, evaluate, read_cells, write_models

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
SEARCH_DEPTH = 12


def read_netlist(path):
    text = Path(path).read_text()
    body = text[text.index(");") + 2:] if text.lstrip().startswith("module") else text
    instances = {}
    for master, name, pins in INSTANCE.findall(body):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        instances[name.strip()] = (master, dict(CONNECTION.findall(pins)))
    if re.search(r"^\s*assign\b", body, re.MULTILINE):
        raise LibertyError(f"{path}: assign statements are not traced")
    return instances


def classify(cells):
    """Buffers and inverters by function, and the scan-path polarity of scan flops."""
    repeaters = {}
    scan_flops = {}
    for name, cell in cells.items():
        inputs = [pin for pin, data in cell["pins"].items() if data.get("direction") == "input"]
        outputs = [pin for pin, data in cell["pins"].items() if data.get("direction") == "output"]
        if len(outputs) != 1:
            continue
        function = cell["pins"][outputs[0]].get("function")
        if not cell["sequential"] and len(inputs) == 1 and function:
            values = [evaluate(function, {inputs[0]: level}) for level in (0, 1)]
            if values == [False, True]:
                repeaters[name] = (inputs[0], outputs[0], 0)
            elif values == [True, False]:
                repeaters[name] = (inputs[0], outputs[0], 1)
        if "SI" in inputs and "SE" in inputs and len(cell["sequential"]) == 1 and function:
            group = cell["sequential"][0]
            first, second = group["vars"]
            results = set()
            for level in (0, 1):
                for data in (0, 1):
                    state = evaluate(group["next_state"], {"SE": 1, "SI": level, "D": data})
                    output = evaluate(function, {first: state, second: not state})
                    results.add(int(output) ^ level)
            if len(results) != 1:
                raise LibertyError(f"{name}: the output does not follow SI while SE is high")
            scan_flops[name] = (outputs[0], results.pop())
    return repeaters, scan_flops


def trace(instances, repeaters, scan_flops, chains, scan_in, scan_out):
    loads = defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            loads[net].append((name, pin))

    # From a net, the next SI pin or the scan output, through buffers and
    # inverters that repair may have put in the path.
    def next_stop(net, end):
        frontier = [(net, 0)]
        for _ in range(SEARCH_DEPTH):
            following = []
            for current, parity in frontier:
                if current == end:
                    return "end", None, parity
                flops = [name for name, pin in loads[current]
                         if pin == "SI" and instances[name][0] in scan_flops]
                if len(flops) > 1:
                    raise LibertyError(f"net {current} feeds {len(flops)} SI pins")
                if flops:
                    return "flop", flops[0], parity
                for name, pin in loads[current]:
                    master, pins = instances[name]
                    if master in repeaters and pin == repeaters[master][0]:
                        following.append((pins.get(repeaters[master][1]), parity ^ repeaters[master][2]))
            frontier = [item for item in following if item[0]]
        return "lost", None, 0

    result = []
    visited = set()
    for chain in range(chains):
        end = f"{scan_out}[{chain}]"
        net = f"{scan_in}[{chain}]"
        flops = []
        inversions = 0
        while True:
            kind, name, parity = next_stop(net, end)
            inversions += parity
            if kind != "flop":
                break
            if name in visited:
                kind = "loop"
                break
            visited.add(name)
            master, pins = instances[name]
            output, polarity = scan_flops[master]
            inversions += polarity
            flops.append(name)
            net = pins.get(output)
            if net is None:
                kind = "open"
                break
        result.append({"chain": chain, "end": kind, "flops": flops, "inverted": inversions % 2})
    unchained = sorted(name for name, (master, _) in instances.items() if master in scan_flops and name not in visited)
    return result, unchained


def write_map(chains, path):
    lengths = ", ".join(str(len(chain["flops"])) for chain in chains)
    inverted = ", ".join(str(chain["inverted"]) for chain in chains)
    Path(path).write_text(
        "package scan_chain_map;\n"
        f"  localparam int CHAINS = {len(chains)};\n"
        f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};\n"
        f"  localparam bit INVERTED [CHAINS] = '{{{inverted}}};\n"
        "endpackage\n")


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist for the shift simulation.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--map", required=True, help="SystemVerilog package with each chain's length and polarity")
    parser.add_argument("--order", help="text file with each chain's flops from scan input to scan output")
    parser.add_argument("--models", help="cell models to write")
    parser.add_argument("--empty", nargs="*", default=[], help="physical cells without pins")
    parser.add_argument("--spare-prefix", required=True, help="name prefix of the spare cells")
    parser.add_argument("libs", nargs="+")
    args = parser.parse_args()

    try:
        cells = read_cells(args.libs)
        repeaters, scan_flops = classify(cells)
        instances = read_netlist(args.netlist)
        chains, unchained = trace(instances, repeaters, scan_flops, args.chains, args.scan_in, args.scan_out)
        if args.models:
            write_models(cells, args.models, empty=args.empty)
    except (LibertyError, OSError, ValueError) as error:
        print(f"scan chains: FAIL {error}")
        return 1

    print(f"scan chains: {args.netlist}, {len(instances)} instances, "
          f"{sum(master in scan_flops for master, _ in instances.values())} scan flops")
    failures = []
    for chain in chains:
        polarity = "inverted" if chain["inverted"] else "true"
        print(f"chain {chain['chain']:2d}: {len(chain['flops']):5d} flops, {polarity}, ends at {chain['end']}")
        if chain["end"] != "end" or not chain["flops"]:
            failures.append(f"chain {chain['chain']} does not reach {args.scan_out}[{chain['chain']}] ({chain['end']})")
    lengths = [len(chain["flops"]) for chain in chains]
    if lengths and max(lengths) - min(lengths) > 1:
        failures.append(f"chains hold {min(lengths)} to {max(lengths)} flops, more than one apart")

    # Spare flops stay outside the chains until a metal-only change stitches
    # one in. They are listed, and every other flop outside fails.
    spares = [name for name in unchained if name.startswith(args.spare_prefix)]
    others = [name for name in unchained if not name.startswith(args.spare_prefix)]
    print(f"spare flops outside the chains: {len(spares)}" + (f", {' '.join(spares)}" if spares else ""))
    if others:
        failures.append(f"{len(others)} scan flops on no chain, such as {others[0]}")
    write_map(chains, args.map)
    if args.order:
        Path(args.order).write_text("".join(f"{chain['chain']} {name}\n" for chain in chains for name in chain["flops"]))
    for failure in failures:
        print(f"FAIL {failure}")
    print("scan chains: " + ("FAIL" if failures else "traced"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
