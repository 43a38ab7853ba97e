#!/usr/bin/env python3
import argparse
import hashlib
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_gds_layers import layer_names  # noqa: E402


def cell_digest(layout, cell):
    """One digest a layer of a cell's own shapes and instances."""
    digest = {}
    for index in layout.layer_indexes():
        shapes = sorted(str(shape) for shape in cell.shapes(index).each())
        if shapes:
            info = layout.get_info(index)
            digest[(info.layer, info.datatype)] = hashlib.sha256("\n".join(shapes).encode()).hexdigest()
    return digest


# Cells of the libraries and macros, which hold the base layers; every other
# cell under the top is a via of the routing.
LIBRARY_CELL = ("*_ASAP7_75t_*", "fakeram*")


def is_library_cell(name):
    import fnmatch
    return any(fnmatch.fnmatch(name, pattern) for pattern in LIBRARY_CELL)


def instances(layout, cell):
    return Counter(f"{layout.cell(inst.cell_index).name} {inst.cplx_trans}" for inst in cell.each_inst()
                   if is_library_cell(layout.cell(inst.cell_index).name))


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files layer by layer, as masks: the instances of the top "
                                     "cell, each cell's own shapes, and the top cell's shapes by region.")
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--lyp", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--out", required=True, help="table of the layers, changed or not")
    args = parser.parse_args()

    try:
        import klayout.db as db
        names = layer_names(args.lyp, args.lyt)
        layouts = []
        for path in (args.before, args.after):
            layout = db.Layout()
            layout.read(path)
            layouts.append(layout)
    except Exception as error:
        print(f"gds compare: FAIL {error}")
        return 1

    before, after = layouts
    top_before, top_after = before.top_cell(), after.top_cell()
    changed = {}

    # Placed cells: any change of the top cell's instances changes every
    # layer of the cells that moved.
    old_instances, new_instances = instances(before, top_before), instances(after, top_after)
    moved = (old_instances - new_instances) + (new_instances - old_instances)
    if moved:
        print(f"gds compare: {sum(moved.values())} top-cell instances differ, e.g. {next(iter(moved))}")
        changed["instances"] = sum(moved.values())

    # Library cells, by their own shapes.
    for cell in before.each_cell():
        if cell.cell_index() == top_before.cell_index() or not is_library_cell(cell.name):
            continue
        other = after.cell_by_name(cell.name)
        if other is None:
            changed[f"cell {cell.name}"] = 1
            continue
        old, new = cell_digest(before, cell), cell_digest(after, after.cell(other))
        for key in set(old) | set(new):
            if old.get(key) != new.get(key):
                changed.setdefault(key, 0)
                changed[key] += 1

    # The routing: the top cell's own shapes and its vias, flattened.
    rows = []
    keys = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    for key in sorted(keys):
        regions = []
        counts = []
        for layout, top in ((before, top_before), (after, top_after)):
            index = layout.find_layer(key[0], key[1])
            if index is None:
                regions.append(db.Region())
                counts.append(0)
                continue
            shapes = top.begin_shapes_rec(index)
            for pattern in LIBRARY_CELL:
                shapes.unselect_cells(pattern)
            region = db.Region(shapes)
            regions.append(region)
            counts.append(region.count())
        difference = regions[0] ^ regions[1]
        area = difference.area() * before.dbu * before.dbu
        added = (regions[1] - regions[0]).area() * before.dbu * before.dbu
        removed = (regions[0] - regions[1]).area() * before.dbu * before.dbu
        cell_change = key in changed
        status = "changed" if area > 0 or cell_change or "instances" in changed else "same"
        name = names.get(key[0], "?")
        rows.append((name, key, counts[0], counts[1], added, removed, status))

    with open(args.out, "w") as handle:
        handle.write(f"# {args.before} against {args.after}\n")
        handle.write(f"{'layer':10s} {'gds':>7s} {'shapes before':>14s} {'shapes after':>13s} {'added um2':>10s} {'removed um2':>12s}  mask\n")
        for name, key, count_before, count_after, added, removed, status in rows:
            handle.write(f"{name:10s} {key[0]:>3d}/{key[1]:<3d} {count_before:14d} {count_after:13d} {added:10.3f} {removed:12.3f}  {status}\n")
    masks = sorted({row[0] for row in rows if row[6] == "changed"})
    print(f"gds compare: {len(rows)} layer/datatype pairs, layers changed: {' '.join(masks) if masks else 'none'}; table in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
