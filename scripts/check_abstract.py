#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_pin_order import def_pins, lef_pins
from pin_order import lef_pin_places, order_faults

WEST_PREFIXES = ("sq_", "cq_", "fr_", "wd_", "rd_")
WEST_LAYER = "M4"
NORTH_LAYER = "M5"
SAMPLE_STEP = 0.5
BUCKET = 2.0
TOLERANCE = 0.0005
OVERHANG_LIMIT = 0.05


def lef_macro(path, macro):
    text = Path(path).read_text()
    found = re.search(rf"^MACRO {re.escape(macro)}\s*$(.*?)^END {re.escape(macro)}\s*$", text, re.MULTILINE | re.DOTALL)
    if not found:
        raise ValueError(f"{path} has no macro {macro}")
    return found.group(1)


def layer_rects(body):
    """{layer: [(x1, y1, x2, y2)]} of the LAYER and RECT lines of a LEF body."""
    rects = defaultdict(list)
    layer = None
    for line in body.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and layer:
            values = [float(word) for word in words[1:] if word not in (";", "MASK")][-4:]
            rects[layer].append((min(values[0], values[2]), min(values[1], values[3]),
                                 max(values[0], values[2]), max(values[1], values[3])))
    return rects


def abstract(path, macro):
    body = lef_macro(path, macro)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", body, re.MULTILINE)
    pins = {}
    for name, pin_body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.MULTILINE | re.DOTALL):
        direction = re.search(r"DIRECTION (\w+)", pin_body)
        pins[name] = (direction.group(1) if direction else None, layer_rects(pin_body))
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.MULTILINE | re.DOTALL)
    return {
        "size": (float(size.group(1)), float(size.group(2))) if size else None,
        "pins": pins,
        "obstructions": layer_rects(obstruction.group(1)) if obstruction else {},
    }


def section(text, name):
    found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.MULTILINE | re.DOTALL)
    return found.group(1) if found else ""


def layout(path, macro_sizes, macro_layers):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    pins = {}
    for block in re.split(r"^\s*- ", section(text, "PINS"), flags=re.MULTILINE)[1:]:
        name = block.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", block)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", block)
        shapes = defaultdict(list)
        if place and place.group(3) == "N":
            x, y = int(place.group(1)), int(place.group(2))
            for layer, x1, y1, x2, y2 in re.findall(
                    r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block):
                shapes[layer].append(((x + int(x1)) / units, (y + int(y1)) / units,
                                      (x + int(x2)) / units, (y + int(y2)) / units))
        pins[name] = (direction.group(1) if direction else None, shapes, place.group(3) if place else None)

    # Wire centre lines of signal and supply nets, as segments per layer.
    segments = defaultdict(list)
    for name in ("NETS", "SPECIALNETS"):
        for layer, path_text in re.findall(r"(?:ROUTED|NEW) (M\d+)(?: \d+)?(?: \+ SHAPE \w+)?((?: \( [-\d*]+ [-\d*]+(?: [-\d]+)? \))+)",
                                           section(text, name)):
            points = re.findall(r"\( ([-\d*]+) ([-\d*]+)", path_text)
            previous = None
            for x_text, y_text in points:
                x = previous[0] if x_text == "*" else int(x_text) / units
                y = previous[1] if y_text == "*" else int(y_text) / units
                if previous is not None:
                    segments[layer].append((previous[0], previous[1], x, y))
                elif len(points) == 1:
                    segments[layer].append((x, y, x, y))
                previous = (x, y)

    # Macro outlines on the layers that their own LEF blocks.
    for master, x, y, orient in re.findall(r"^\s*- \S+ (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)",
                                           section(text, "COMPONENTS"), re.MULTILINE):
        if master not in macro_sizes:
            continue
        width, height = macro_sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(x) / units, int(y) / units
        for layer in macro_layers[master]:
            for step in numpy.arange(y + 0.1, y + height, SAMPLE_STEP * 4):
                segments[layer].append((x + 0.1, step, x + width - 0.1, step))
    return {"die": die, "pins": pins, "segments": segments}


def tech_layers(path):
    return re.findall(r"^LAYER (\S+)\s*$", Path(path).read_text(), re.MULTILINE)


def sample(segments):
    points = []
    for x1, y1, x2, y2 in segments:
        length = abs(x2 - x1) + abs(y2 - y1)
        count = max(int(length / SAMPLE_STEP), 1)
        for step in range(count + 1):
            points.append((x1 + (x2 - x1) * step / count, y1 + (y2 - y1) * step / count))
    return numpy.array(points).reshape(-1, 2)


def uncovered(points, rects):
    """Points that no rectangle holds, by buckets of BUCKET microns."""
    if not len(points):
        return points
    if not rects:
        return points
    boxes = numpy.array(rects)
    buckets = defaultdict(list)
    for index, (x1, y1, x2, y2) in enumerate(rects):
        for column in range(int(x1 // BUCKET), int(x2 // BUCKET) + 1):
            for row in range(int(y1 // BUCKET), int(y2 // BUCKET) + 1):
                buckets[(column, row)].append(index)
    keys = numpy.floor(points / BUCKET).astype(int)
    missed = []
    order = numpy.lexsort((keys[:, 1], keys[:, 0]))
    keys, points = keys[order], points[order]
    edges = numpy.flatnonzero(numpy.any(numpy.diff(keys, axis=0) != 0, axis=1)) + 1
    for group in numpy.split(numpy.arange(len(points)), edges):
        column, row = keys[group[0]]
        candidates = buckets.get((int(column), int(row)))
        chunk = points[group]
        if not candidates:
            missed.append(chunk)
            continue
        near = boxes[candidates]
        inside = ((chunk[:, None, 0] >= near[None, :, 0] - TOLERANCE) & (chunk[:, None, 0] <= near[None, :, 2] + TOLERANCE)
                  & (chunk[:, None, 1] >= near[None, :, 1] - TOLERANCE) & (chunk[:, None, 1] <= near[None, :, 3] + TOLERANCE))
        missed.append(chunk[~inside.any(axis=1)])
    return numpy.concatenate(missed) if missed else points[:0]


def same_rects(first, second):
    if len(first) != len(second):
        return False
    return all(max(abs(a - b) for a, b in zip(one, two)) <= TOLERANCE
               for one, two in zip(sorted(first), sorted(second)))


def main():
    parser = argparse.ArgumentParser(description="Hold a LEF abstract to the DEF of its layout.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--macro-lefs", nargs="*", default=[], help="LEFs of the macros placed in the layout")
    parser.add_argument("--top-layer", required=True)
    parser.add_argument("--forbidden", nargs="+", required=True, help="layers above the top layer")
    args = parser.parse_args()

    failures = []
    view = abstract(args.lef, args.macro)
    macro_sizes, macro_layers = {}, {}
    for path in args.macro_lefs:
        for name in re.findall(r"^MACRO (\S+)", Path(path).read_text(), re.MULTILINE):
            body = lef_macro(path, name)
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", body, re.MULTILINE)
            obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.MULTILINE | re.DOTALL)
            macro_sizes[name] = (float(size.group(1)), float(size.group(2)))
            macro_layers[name] = sorted(layer_rects(obstruction.group(1)) if obstruction else {})
    design = layout(args.def_file, macro_sizes, macro_layers)
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]

    # SIZE
    if view["size"] is None or abs(view["size"][0] - width) > TOLERANCE or abs(view["size"][1] - height) > TOLERANCE:
        failures.append(f"SIZE {view['size']} against the DEF's die {width:.3f} x {height:.3f}")

    # LAYERS
    stack = tech_layers(args.tech_lef)
    known = set(stack)
    used = set(view["obstructions"])
    for _, shapes in view["pins"].values():
        used |= set(shapes)
    for layer in sorted(used):
        if layer in args.forbidden:
            failures.append(f"shapes on {layer}, above {args.top_layer}")
        elif layer not in known:
            failures.append(f"layer {layer} is not in {args.tech_lef}")
    if args.top_layer not in stack:
        failures.append(f"{args.top_layer} is not in {args.tech_lef}")

    # PINS AND ORDER
    abstract_names = set(view["pins"])
    layout_names = set(design["pins"])
    for name in sorted(layout_names - abstract_names)[:5]:
        failures.append(f"pin {name} of the DEF is not in the LEF")
    for name in sorted(abstract_names - layout_names)[:5]:
        failures.append(f"pin {name} of the LEF is not in the DEF")
    signals = [name for name, use in lef_pins(args.lef, args.macro) if use not in ("POWER", "GROUND")]
    layout_signals = [name for name, use in def_pins(args.def_file) if use not in ("POWER", "GROUND")]
    if set(signals) == set(layout_signals):
        for position, (first, second) in enumerate(zip(signals, layout_signals)):
            if first != second:
                failures.append(f"pin {position} is {first} in the LEF and {second} in the DEF")
                break

    # Buses in bit order along their edges, as the abstract draws them
    failures += order_faults(lef_pin_places(args.lef, args.macro))

    west = north = 0
    for name in sorted(abstract_names & layout_names):
        direction, shapes = view["pins"][name]
        layout_direction, layout_shapes, orient = design["pins"][name]
        if direction != layout_direction:
            failures.append(f"pin {name} is {direction} in the LEF and {layout_direction} in the DEF")
        if name in signals:
            if orient != "N":
                failures.append(f"pin {name} is placed {orient} in the DEF; only N is read")
            elif set(shapes) != set(layout_shapes) or any(not same_rects(shapes[layer], layout_shapes[layer]) for layer in shapes):
                failures.append(f"pin {name} has other shapes in the LEF than in the DEF")
            rects = [rect for layer_rects_of_pin in shapes.values() for rect in layer_rects_of_pin]
            if name.startswith(WEST_PREFIXES):
                if set(shapes) != {WEST_LAYER} or not all(abs(rect[0] - die[0]) <= TOLERANCE for rect in rects):
                    failures.append(f"pin {name} is not on the west edge on {WEST_LAYER}")
                else:
                    west += 1
            else:
                if set(shapes) != {NORTH_LAYER} or not all(abs(rect[3] - die[3]) <= TOLERANCE for rect in rects):
                    failures.append(f"pin {name} is not on the north edge on {NORTH_LAYER}")
                else:
                    north += 1

    # OBSTRUCTIONS
    # Every wire of the layout, and every macro on the layers that it blocks,
    # must lie under an obstruction or a pin of the abstract on its layer, so
    # that nothing of the chip's can be routed into it.
    # Wires that end on the outline, the rails among them, reach past it by
    # half a width and their end extension, and so do their obstructions.
    overhang = {}
    for layer, rects in sorted(view["obstructions"].items()):
        overhang[layer] = max(max(die[0] - x1, die[1] - y1, x2 - die[2], y2 - die[3]) for x1, y1, x2, y2 in rects)
        if overhang[layer] > OVERHANG_LIMIT:
            failures.append(f"obstructions on {layer} reach {overhang[layer]:.3f} um past the die, "
                            f"more than {OVERHANG_LIMIT} um")
    covered = {}
    for layer in sorted(design["segments"]):
        if layer not in view["obstructions"]:
            failures.append(f"the DEF has wires on {layer}, the LEF no obstruction there")
            continue
        rects = list(view["obstructions"][layer])
        for _, shapes in view["pins"].values():
            rects += shapes.get(layer, [])
        points = sample(design["segments"][layer])
        missed = uncovered(points, rects)
        covered[layer] = (len(points), len(missed))
        if len(missed):
            x, y = missed[0]
            failures.append(f"{len(missed)} of {len(points)} points on {layer} wires lie outside the obstructions, "
                            f"such as ({x:.3f}, {y:.3f})")

    print(f"abstract: {args.lef} against {args.def_file}, size {width:.3f} x {height:.3f} um, "
          f"{len(signals)} signal pins ({west} west on {WEST_LAYER}, {north} north on {NORTH_LAYER})")
    print("abstract: layers " + " ".join(sorted(used)) + f", none above {args.top_layer}" * (not any(
        layer in args.forbidden for layer in used)))
    worst = max(overhang, key=overhang.get) if overhang else None
    if worst:
        print(f"abstract: obstructions reach at most {max(overhang[worst], 0):.3f} um past the die ({worst})")
    print("abstract: wire points under obstructions " + ", ".join(
        f"{layer} {total - missed}/{total}" for layer, (total, missed) in covered.items()))
    for failure in failures[:30]:
        print(f"FAIL {failure}")
    if len(failures) > 30:
        print(f"FAIL and {len(failures) - 30} more")
    print("abstract: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
