#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from pin_order import edge_place, order_faults

# TARGETS
UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.01
ASPECT = 1.5
ASPECT_TOLERANCE = 0.005
SCAN_CHAINS = 16
WEST_PREFIXES = ("sq_", "cq_", "fr_", "wd_", "rd_")
WEST_LAYER = "M4"
NORTH_LAYER = "M5"
WEST_PIN_PITCH = 3 * 0.048
TOP_LAYER = "M7"
LAYERS_ABOVE_TOP = {"V7", "M8", "V8", "M9", "V9", "Pad"}
SRAM = "fakeram_256x64"
CHANNEL_WIDTH = 16.0
EAST_ORIENTS = ("N", "FS")
WEST_ORIENTS = ("FN", "S")
CMDTAB_ORIENT = "N"
ABUTMENT = 0.05


class Check:
    def __init__(self):
        self.failures = []

    def expect(self, condition, message):
        if not condition:
            self.failures.append(message)
        return condition


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"set (\w+) (.+?)\s*(;#.*)?$", line.strip())
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        for name, width, height in re.findall(
                r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", Path(path).read_text(), re.MULTILINE | re.DOTALL):
            sizes[name] = (float(width), float(height))
    return sizes


def netlist_area(path, sizes, spare_prefix):
    area = 0.0
    cells = 0
    for master, name in re.findall(r"^\s*(\w+)\s+\\?(\S+)\s*\($", Path(path).read_text(), re.MULTILINE):
        if master in sizes and not name.startswith(spare_prefix):
            width, height = sizes[master]
            area += width * height
            cells += 1
    return area, cells


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design = {"units": units}
    design["die"] = [float(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    rows = [(float(x) / units, float(y) / units, int(nx), float(step) / units)
            for x, y, nx, step in re.findall(
                r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.MULTILINE)]
    design["core"] = [min(r[0] for r in rows), min(r[1] for r in rows),
                      max(r[0] + r[2] * r[3] for r in rows), max(r[1] for r in rows)]

    section = lambda name: re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.MULTILINE | re.DOTALL)
    design["components"] = {}
    design["status"] = {}
    for name, master, status, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+)[^;]*?\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)",
            section("COMPONENTS").group(1), re.MULTILINE):
        design["components"][name] = (master, float(x) / units, float(y) / units, orient)
        design["status"][name] = status

    design["pins"] = {}
    pins = section("PINS")
    for block in re.split(r"^\s*- ", pins.group(1) if pins else "", flags=re.MULTILINE)[1:]:
        name = block.split()[0]
        layer = re.search(r"\+ LAYER (\S+)", block)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
        special = "+ SPECIAL" in block
        design["pins"][name] = (layer.group(1) if layer else None,
                                float(place.group(1)) / units if place else None,
                                float(place.group(2)) / units if place else None,
                                special)

    design["blockages"] = []
    blockages = section("BLOCKAGES")
    for line in (blockages.group(1) if blockages else "").splitlines():
        rect = re.search(r"- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if rect:
            design["blockages"].append([float(v) / units for v in rect.groups()])

    design["nets"] = {}
    for block in re.split(r"^\s*- ", section("NETS").group(1), flags=re.MULTILINE)[1:]:
        name = block.split()[0]
        design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", block.split("+ ROUTED")[0])

    design["layers"] = set(re.findall(r"\b(?:LAYER|ROUTED|NEW) (\w+)", text))
    for layers in re.findall(r"\+ LAYERS (\w+) (\w+) (\w+)", text):
        design["layers"] |= set(layers)
    design["layers"] |= set(re.findall(r"^TRACKS \w -?\d+ DO \d+ STEP \d+ LAYER (\w+)", text, re.MULTILINE))
    return design


def check_outline(check, design, settings, synthesized_area):
    x0, y0, x1, y1 = design["die"]
    aspect = (y1 - y0) / (x1 - x0)
    check.expect(abs(aspect - ASPECT) <= ASPECT_TOLERANCE, f"aspect {aspect:.3f}, target {ASPECT}")
    check.expect(float(settings.get("core_aspect", 0)) == ASPECT, "settings: core_aspect is not 1.5")
    check.expect(float(settings.get("core_utilization", 0)) == UTILIZATION, "settings: core_utilization is not 0.52")

    cx0, cy0, cx1, cy1 = design["core"]
    utilization = synthesized_area / ((cx1 - cx0) * (cy1 - cy0))
    check.expect(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"starting utilization {100 * utilization:.1f}%, target {100 * UTILIZATION:.0f}%")
    return aspect, utilization


def check_macros(check, design, settings, sizes, judge_channel=True):
    width, height = sizes[SRAM]
    die = design["die"]
    srams = {name: c for name, c in design["components"].items() if c[0] == SRAM}
    banks = sorted((c for name, c in srams.items() if "u_shadow" in name), key=lambda c: (c[1], c[2]))
    cmdtab = [c for name, c in srams.items() if "u_cmdtab" in name]
    if not check.expect(len(banks) == 8 and len(cmdtab) == 1, f"{len(banks)} shadow banks and {len(cmdtab)} command tables"):
        return None

    east = sorted((c for c in banks if abs(c[1] + width - die[2]) < 1e-3), key=lambda c: c[2])
    west = sorted((c for c in banks if abs(c[1] + width + CHANNEL_WIDTH - east[0][1]) < 1e-3), key=lambda c: c[2]) if east else []
    check.expect(len(east) == 4, f"{len(east)} banks against the east edge, 4 expected")
    check.expect(len(west) == 4, f"{len(west)} banks in the west column, a {CHANNEL_WIDTH:g} um channel away")
    for column, orients, side in ((east, EAST_ORIENTS, "east"), (west, WEST_ORIENTS, "west")):
        for index, bank in enumerate(column):
            check.expect(bank[3] == orients[index % 2],
                         f"{side} column bank {index} is {bank[3]}, {orients[index % 2]} expected")
            if index:
                gap = bank[2] - column[index - 1][2] - height
                check.expect(-1e-3 <= gap <= ABUTMENT, f"{side} column bank {index} is {gap:.3f} um off its neighbour")

    if len(west) == 4:
        _, x, y, orient = cmdtab[0]
        check.expect(orient == CMDTAB_ORIENT, f"command table is {orient}, {CMDTAB_ORIENT} expected")
        check.expect(abs(x + width - west[0][1]) < 1e-3, "command table does not abut the west column")
        middle = (west[0][2] + west[-1][2] + height) / 2
        check.expect(abs(y + height / 2 - middle) <= 0.5, "command table is not at the columns' mid height")

    # Keep-outs: a halo around every macro, and a density cap in the channel.
    for name, (_, x, y, _) in srams.items():
        halo = any(b[0] <= x + 1e-6 and b[1] <= y + 1e-6 and b[2] >= x + width - 1e-6 and b[3] >= y + height - 1e-6 and
                   (b[2] - b[0]) * (b[3] - b[1]) > width * height + 1e-6 for b in design["blockages"])
        check.expect(halo, f"no placement halo around {name}")
    cap = float(settings.get("channel_max_density", 100)) / 100
    check.expect(cap < 1, "settings: no density cap in the channel")
    if len(east) == 4 and len(west) == 4 and judge_channel:
        x0, x1 = west[0][1] + width, east[0][1]
        y0, y1 = min(c[2] for c in banks), max(c[2] for c in banks) + height
        area = sum(sizes[c[0]][0] * sizes[c[0]][1] for c in design["components"].values()
                   if c[0] in sizes and c[0] != SRAM and x0 <= c[1] < x1 and y0 <= c[2] < y1)
        density = area / ((x1 - x0) * (y1 - y0))
        check.expect(density <= cap + 0.02, f"channel density {100 * density:.1f}%, capped at {100 * cap:.0f}%")
        return density
    return None


def check_pins(check, design, settings):
    x0, y0, x1, y1 = design["die"]
    check.expect(settings.get("west_pin_layer") == WEST_LAYER, f"settings: west pins are not on {WEST_LAYER}")
    check.expect(settings.get("north_pin_layer") == NORTH_LAYER, f"settings: north pins are not on {NORTH_LAYER}")
    check.expect(tuple(settings.get("west_prefixes", "").split()) == WEST_PREFIXES, "settings: west prefixes differ")
    west = []
    north = 0
    for name, (layer, x, y, special) in design["pins"].items():
        if special:
            continue
        if name.startswith(WEST_PREFIXES):
            if check.expect(layer == WEST_LAYER and x is not None and x - x0 < 0.5,
                            f"pin {name} is not on the west edge on {WEST_LAYER}"):
                west.append(y)
        else:
            north += check.expect(layer == NORTH_LAYER and y is not None and y1 - y < 0.5,
                                  f"pin {name} is not on the north edge on {NORTH_LAYER}")
    west.sort()
    closest = min((b - a for a, b in zip(west, west[1:])), default=0.0)
    check.expect(closest >= WEST_PIN_PITCH - 1e-6, f"west pins {closest:.3f} um apart, one every third M4 track at most")

    places = {name: edge_place(x, y, design["die"]) if x is not None else ("unplaced", 0.0)
              for name, (layer, x, y, special) in design["pins"].items() if not special}
    for fault in order_faults(places):
        check.expect(False, fault)
    return len(west), north, closest


def check_chains(check, design, settings):
    check.expect(int(settings.get("scan_chains", 0)) == SCAN_CHAINS, f"settings: scan_chains is not {SCAN_CHAINS}")
    masters = {name: c[0] for name, c in design["components"].items()}
    net_of = {}
    loads = defaultdict(list)
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net
            loads[net].append((inst, pin))
    port_net = {pin: net for net, pins in design["nets"].items() for inst, pin in pins if inst == "PIN"}

    scan_flops = {name for name, master in masters.items() if master.startswith("SDFH")}
    spare_flops = {name for name in scan_flops if name.startswith(settings["spare_prefix"])}
    non_scan = {name: master for name, master in masters.items()
                if re.match(r"(DFF|DHL|DLL)", master) and not master.startswith("DFFASRHQN")}
    check.expect(not non_scan, f"{len(non_scan)} flops without scan that are not reset synchronizers, such as "
                 f"{next(iter(non_scan.items()), '')}")

    # From a net, the next chain element: an SI pin or the scan output,
    # looking through buffers and inverters that repair may have added.
    def next_stop(net, end):
        frontier = [net]
        for _ in range(8):
            following = []
            for current in frontier:
                if ("PIN", end) in loads[current]:
                    return "end", None
                for inst, pin in loads[current]:
                    if pin == "SI" and inst in scan_flops:
                        return "flop", inst
                for inst, pin in loads[current]:
                    if pin == "A" and re.match(r"(BUF|INV|HB)", masters.get(inst, "")) and (inst, "Y") in net_of:
                        following.append(net_of[(inst, "Y")])
            frontier = following
        return "lost", None

    lengths = []
    visited = set()
    for chain in range(SCAN_CHAINS):
        end = f"scan_out[{chain}]"
        net = port_net.get(f"scan_in[{chain}]")
        length = 0
        kind = "lost"
        while net is not None:
            kind, inst = next_stop(net, end)
            if kind != "flop" or inst in visited:
                break
            visited.add(inst)
            length += 1
            net = net_of.get((inst, "QN"))
        check.expect(kind == "end", f"chain {chain} does not reach {end}")
        lengths.append(length)
    # Spare flops stay outside the chains until a metal-only change uses one.
    unchained = scan_flops - visited - spare_flops
    check.expect(not unchained, f"{len(unchained)} scan flops are on no chain, such as {min(unchained, default='')}")
    if lengths:
        check.expect(max(lengths) - min(lengths) <= 1, f"chains hold {min(lengths)} to {max(lengths)} flops")
    return lengths, len(spare_flops - visited)


def check_spares(check, design, settings):
    prefix = settings["spare_prefix"]
    spares = [name for name in design["components"] if name.startswith(prefix)]
    # Taps, fill and decap are no design cells; a finished layout has them all.
    cells = sum(1 for name, (master, *_) in design["components"].items()
                if not name.startswith(prefix) and master != SRAM and not master.startswith(("TAPCELL", "FILLER", "DECAP")))
    loose = [name for name in spares if design["status"][name] != "FIXED"]
    check.expect(not loose, f"{len(loose)} spare cells are not FIXED, such as {min(loose, default='')}")
    share = 100.0 * len(spares) / max(cells, 1)
    low, high = (float(value) for value in settings["spare_share"].split())
    check.expect(low <= share <= high, f"spares are {share:.2f}% of the design's cells, outside {low:g} to {high:g}%")
    return len(spares), cells, share


def check_layers(check, design, settings):
    check.expect(settings.get("max_routing_layer") == TOP_LAYER, f"settings: top routing layer is not {TOP_LAYER}")
    above = design["layers"] & LAYERS_ABOVE_TOP
    check.expect(not above, f"shapes or tracks on {', '.join(sorted(above))}")


def main():
    root = Path(__file__).resolve().parent.parent
    lef_dir = Path(os.environ.get("PLATFORM_DIR", Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7")) / "lef"
    parser = argparse.ArgumentParser(description="Hold the placed layout and the flow settings to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", default=root / "build/pnr/4_place.def")
    parser.add_argument("--settings", default=root / "flow/settings.tcl")
    parser.add_argument("--netlist", default=root / "build/synth/nvme_qex.v")
    parser.add_argument("--final", action="store_true",
                        help="a finished layout: the channel density, which counts fill there, is not judged")
    args = parser.parse_args()

    lefs = [lef_dir / f"asap7sc7p5t_28_{flavor}_1x_220121a.lef" for flavor in ("L", "R", "SL")] + [lef_dir / f"{SRAM}.lef"]
    sizes = lef_sizes(lefs)
    settings = read_settings(args.settings)
    design = read_def(args.def_file)
    synthesized_area, synthesized_cells = netlist_area(args.netlist, sizes, settings["spare_prefix"])

    check = Check()
    aspect, utilization = check_outline(check, design, settings, synthesized_area)
    channel_density = check_macros(check, design, settings, sizes, not args.final)
    west, north, closest = check_pins(check, design, settings)
    lengths, spare_flops = check_chains(check, design, settings)
    spares, design_cells, spare_share = check_spares(check, design, settings)
    check_layers(check, design, settings)

    x0, y0, x1, y1 = design["die"]
    print(f"outline {x1 - x0:.3f} x {y1 - y0:.3f} um, aspect {aspect:.3f}, "
          f"starting utilization {100 * utilization:.1f}% ({synthesized_cells} cells, {synthesized_area:.1f} um2, "
          f"without spares)")
    print(f"pins: {west} west on {WEST_LAYER} at {closest:.3f} um or more, {north} north on {NORTH_LAYER}")
    if channel_density is not None:
        print(f"channel density {100 * channel_density:.1f}%")
    elif args.final:
        print("channel density: not judged on a finished layout, whose fill fills the channel")
    if lengths:
        print(f"scan: {len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, "
              f"{spare_flops} spare flops outside the chains")
    print(f"spares: {spares} cells, {spare_share:.2f}% of the design's {design_cells}")
    for failure in check.failures:
        print(f"FAIL {failure}")
    print("floorplan check: " + ("FAIL" if check.failures else "PASS"))
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
