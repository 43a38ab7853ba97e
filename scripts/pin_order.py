#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

# PIN ORDER
# Each edge lists its buses in the order in which they stand along it, west
# from south to north and north from west to east. A bus stands in bit order
# with bit 0 first, so that its index grows with the coordinate, and its
# handshake stands before bit 0.
EDGE_ORDER = {
    "west": [
        "rd_tvalid", "rd_tready", "rd_tlast", "rd_tdata", "rd_tuser",
        "wd_tvalid", "wd_tready", "wd_tlast", "wd_tdata", "wd_tuser",
        "fr_valid", "fr_ready", "fr_cid", "fr_idx",
        "cq_valid", "cq_ready", "cq_data",
        "sq_valid", "sq_ready", "sq_data",
    ],
    "north": [
        "s_axil_awvalid", "s_axil_awready", "s_axil_awaddr",
        "s_axil_wvalid", "s_axil_wready", "s_axil_wdata", "s_axil_wstrb",
        "s_axil_bvalid", "s_axil_bready", "s_axil_bresp",
        "s_axil_arvalid", "s_axil_arready", "s_axil_araddr",
        "s_axil_rvalid", "s_axil_rready", "s_axil_rdata", "s_axil_rresp",
        "irq",
        "clk", "core_rst_n", "ctl_rst_n", "ctl_phase",
        "scan_en", "scan_in", "scan_out",
    ],
}


def split_name(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def expected_order(names):
    """The names of each edge in the order that the rule gives them."""
    buses = defaultdict(list)
    for name in names:
        bus, index = split_name(name)
        buses[bus].append((-1 if index is None else index, name))
    order = {}
    for edge, bus_names in EDGE_ORDER.items():
        order[edge] = [name for bus in bus_names for _, name in sorted(buses.get(bus, []))]
    return order


def order_faults(pins):
    """Faults of the pin order. pins maps each signal pin to (edge, coordinate
    along the edge), the edge being 'west', 'north' or anything else."""
    faults = []
    edge_of_bus = {bus: edge for edge, buses in EDGE_ORDER.items() for bus in buses}
    for name in sorted(pins):
        bus, _ = split_name(name)
        if bus not in edge_of_bus:
            faults.append(f"pin {name} has no place in the pin order")
        elif pins[name][0] != edge_of_bus[bus]:
            faults.append(f"pin {name} is not on the {edge_of_bus[bus]} edge, where the pin order puts it")

    expected = expected_order(pins)
    for edge in EDGE_ORDER:
        actual = sorted((coordinate, name) for name, (pin_edge, coordinate) in pins.items() if pin_edge == edge)
        actual = [name for _, name in actual if split_name(name)[0] in EDGE_ORDER[edge]]
        wanted = [name for name in expected[edge] if pins[name][0] == edge]
        position = {name: i for i, name in enumerate(actual)}

        # Each bus in bit order and in one piece
        for bus in EDGE_ORDER[edge]:
            bits = [name for name in wanted if split_name(name)[0] == bus]
            places = [position[name] for name in bits]
            if len(places) < 2:
                continue
            for (low, low_place), (high, high_place) in zip(zip(bits, places), zip(bits[1:], places[1:])):
                if high_place < low_place:
                    faults.append(f"bus {bus} is out of bit order on the {edge} edge: {high} stands before {low}")
                    break
            else:
                if max(places) - min(places) != len(places) - 1:
                    faults.append(f"bus {bus} is split on the {edge} edge by other pins")

        # Buses and handshakes in the order of the rule
        for i, (first, second) in enumerate(zip(actual, wanted)):
            if first != second:
                faults.append(f"position {i} of the {edge} edge holds {first}, where the pin order puts {second}")
                break
    return faults


def def_pin_places(path):
    """{name: (edge, coordinate)} of the signal pins of a DEF."""
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    x0, y0, x1, y1 = [float(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.MULTILINE | re.DOTALL)
    places = {}
    for block in re.split(r"^\s*- ", section.group(1) if section else "", flags=re.MULTILINE)[1:]:
        if "+ SPECIAL" in block or re.search(r"\+ USE (POWER|GROUND)", block):
            continue
        name = block.split()[0]
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
        if not place:
            places[name] = ("unplaced", 0.0)
            continue
        x, y = float(place.group(1)) / units, float(place.group(2)) / units
        places[name] = edge_place(x, y, (x0, y0, x1, y1))
    return places


def lef_pin_places(path, macro):
    """{name: (edge, coordinate)} of the signal pins of a LEF abstract, from
    the centre of each pin's shapes."""
    text = Path(path).read_text()
    body = re.search(rf"^MACRO {re.escape(macro)}\s*$(.*?)^END {re.escape(macro)}\s*$", text, re.MULTILINE | re.DOTALL)
    if not body:
        raise ValueError(f"{path} has no macro {macro}")
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", body.group(1), re.MULTILINE)
    die = (0.0, 0.0, float(size.group(1)), float(size.group(2)))
    places = {}
    for name, pin_body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body.group(1), re.MULTILINE | re.DOTALL):
        if re.search(r"USE (POWER|GROUND)", pin_body):
            continue
        rects = [[float(v) for v in rect] for rect in
                 re.findall(r"RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)", pin_body)]
        if not rects:
            places[name] = ("unplaced", 0.0)
            continue
        x = sum(r[0] + r[2] for r in rects) / (2 * len(rects))
        y = sum(r[1] + r[3] for r in rects) / (2 * len(rects))
        places[name] = edge_place(x, y, die)
    return places


def edge_place(x, y, die, reach=0.5):
    x0, y0, x1, y1 = die
    if x - x0 < reach:
        return ("west", y)
    if y1 - y < reach:
        return ("north", x)
    if x1 - x < reach:
        return ("east", y)
    if y - y0 < reach:
        return ("south", x)
    return ("inside", 0.0)


def bus_table(places):
    """One row a bus: edge, first and last bit with their coordinates."""
    rows = []
    expected = expected_order(places)
    for edge in EDGE_ORDER:
        for bus in EDGE_ORDER[edge]:
            bits = [name for name in expected[edge] if split_name(name)[0] == bus]
            if not bits:
                continue
            first, last = places[bits[0]][1], places[bits[-1]][1]
            rows.append((bus, edge, len(bits), first, last))
    return rows


def main():
    parser = argparse.ArgumentParser(description="Hold the pins of a DEF or a LEF abstract to the pin order.")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--lef")
    parser.add_argument("--macro")
    parser.add_argument("--table", action="store_true", help="print each bus's place along its edge")
    args = parser.parse_args()

    try:
        if args.def_file:
            places = def_pin_places(args.def_file)
            source = args.def_file
        elif args.lef and args.macro:
            places = lef_pin_places(args.lef, args.macro)
            source = args.lef
        else:
            parser.error("give --def, or --lef with --macro")
    except (OSError, ValueError, AttributeError) as error:
        print(f"pin order: FAIL {error}")
        return 1

    if args.table:
        print(f"{'bus':<16} {'edge':<6} {'pins':>5} {'bit 0 at um':>12} {'last bit at um':>15}")
        for bus, edge, count, first, last in bus_table(places):
            print(f"{bus:<16} {edge:<6} {count:>5} {first:>12.3f} {last:>15.3f}")
    faults = order_faults(places)
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"pin order: {source}, {len(places)} signal pins: " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
