#!/usr/bin/env python3
import argparse
import bisect
import csv
import re
import sys
from pathlib import Path

KINDS = ("setup", "hold", "clock_to_output_max", "clock_to_output_min")


def parse_templates(text):
    templates = {}
    for name, body in re.findall(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.DOTALL):
        variables = dict(re.findall(r"variable_(\d) : (\w+);", body))
        indices = {number: [float(value) for value in values.split(",")]
                   for number, values in re.findall(r'index_(\d)\("([^"]*)"\)', body)}
        templates[name] = [(variables[number], indices[number]) for number in sorted(variables)]
    return templates


def parse_table(template, body, templates):
    axes = [list(axis) for axis in templates[template]] if template != "scalar" else []
    for number, values in re.findall(r'index_(\d)\("([^"]*)"\)', body):
        axes[int(number) - 1][1] = [float(value) for value in values.split(",")]
    rows = [[float(value) for value in row.split(",")]
            for row in re.findall(r'"([^"]*)"', body.split("values", 1)[1])]
    return axes, rows


def block_end(text, start):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position
    raise ValueError("unbalanced braces")


def parse_model(path):
    """Return {(kind, port, transition): table} for the arcs against clk, and
    each pin's capacitance."""
    text = Path(path).read_text()
    templates = parse_templates(text)
    arcs = {}
    capacitance = {}
    for match in re.finditer(r'^\s*pin\("([^"]+)"\)\s*\{', text, re.MULTILINE):
        port = match.group(1)
        body = text[match.end() - 1:block_end(text, match.end() - 1)]
        pin_cap = re.search(r"^\s*capacitance : ([-\d.eE+]+);", body, re.MULTILINE)
        capacitance[port] = float(pin_cap.group(1)) if pin_cap else 0.0
        for timing in re.finditer(r"timing\(\)\s*\{", body):
            group = body[timing.end() - 1:block_end(body, timing.end() - 1)]
            related = re.search(r'related_pin : "([^"]+)"', group)
            kind = re.search(r"timing_type : (\w+)", group)
            if not related or related.group(1) != "clk" or not kind:
                continue
            if kind.group(1) in ("setup_rising", "hold_rising"):
                name = kind.group(1).split("_")[0]
                tables = {"rise": "rise_constraint", "fall": "fall_constraint"}
            elif kind.group(1) == "rising_edge":
                name = "clock_to_output_min" if "sdf_cond" in group else "clock_to_output_max"
                tables = {"rise": "cell_rise", "fall": "cell_fall"}
            else:
                continue
            for transition, table in tables.items():
                found = re.search(rf"{table}\((\w+)\)\s*\{{(.*?)\}}", group, re.DOTALL)
                if found:
                    arcs[(name, port, transition)] = parse_table(found.group(1), found.group(2), templates)
    return arcs, capacitance


def interpolate(axis, value):
    if len(axis) == 1:
        return 0, 0, 0.0
    upper = min(max(bisect.bisect_right(axis, value), 1), len(axis) - 1)
    lower = upper - 1
    return lower, upper, (value - axis[lower]) / (axis[upper] - axis[lower])


def look_up(table, point):
    axes, rows = table
    if not axes:
        return rows[0][0]
    if len(axes) == 1:
        low, high, weight = interpolate(axes[0][1], point[axes[0][0]])
        values = rows[0]
        return values[low] + weight * (values[high] - values[low])
    low1, high1, weight1 = interpolate(axes[0][1], point[axes[0][0]])
    low2, high2, weight2 = interpolate(axes[1][1], point[axes[1][0]])
    lower = rows[low1][low2] + weight2 * (rows[low1][high2] - rows[low1][low2])
    upper = rows[high1][low2] + weight2 * (rows[high1][high2] - rows[high1][low2])
    return lower + weight1 * (upper - lower)


def sdc_derates(paths):
    """The design-wide set_timing_derate factors, which a timer applies to the
    model's delay arcs and not to its checks."""
    derates = {"early": 1.0, "late": 1.0}
    for path in paths:
        for side, factor in re.findall(r"^\s*set_timing_derate -(early|late) ([\d.]+)\s*$", Path(path).read_text(), re.MULTILINE):
            derates[side] = float(factor)
    return derates


def main():
    parser = argparse.ArgumentParser(description="Compare a block's timing model with its flat port timing.")
    parser.add_argument("--lib", required=True)
    parser.add_argument("--flat", required=True, help="CSV of scripts/port_timing.tcl")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--limit", type=float, required=True,
                        help="largest difference passed where the model is optimistic, ps")
    parser.add_argument("--pessimism-limit", type=float, required=True,
                        help="largest difference passed where the model is pessimistic, ps")
    parser.add_argument("--sdc", nargs="+", default=[], help="SDC files that give the design-wide derates")
    parser.add_argument("--out", help="CSV of every difference")
    args = parser.parse_args()

    arcs, capacitance = parse_model(args.lib)
    derates = sdc_derates(args.sdc)
    failures = []
    worst = {kind: None for kind in KINDS}
    rows = []
    compared = set()
    bounded = set()
    with open(args.flat) as flat_file:
        for line in csv.DictReader(flat_file):
            if line["kind"] == "bounded":
                bounded.add(line["port"])
                continue
            key = (line["kind"], line["port"], line["transition"])
            compared.add(key)
            if key not in arcs:
                failures.append(f"{line['kind']} of {line['port']} ({line['transition']}) is timed flat but not in the model")
                continue
            clock_slew = float(line["clock_slew_ps"])
            other = float(line["slew_or_load"])
            # The model's own pin capacitance of an output stands for the
            # block's wire to the pin, and the timer adds it to the load.
            if line["kind"].startswith("clock_to_output"):
                other += capacitance[line["port"]]
            point = {"related_pin_transition": clock_slew, "input_net_transition": clock_slew,
                     "constrained_pin_transition": other, "total_output_net_capacitance": other}
            model = look_up(arcs[key], point)
            if line["kind"] == "clock_to_output_max":
                model *= derates["late"]
            elif line["kind"] == "clock_to_output_min":
                model *= derates["early"]
            difference = model - float(line["value_ps"])
            rows.append((*key, float(line["value_ps"]), model, difference))
            if worst[key[0]] is None or abs(difference) > abs(worst[key[0]][2]):
                worst[key[0]] = (key[1], key[2], difference, float(line["value_ps"]), model)
    for key in sorted(set(arcs) - compared):
        if key[0] in KINDS and key[1] not in bounded:
            failures.append(f"{key[0]} of {key[1]} ({key[2]}) is in the model but has no timed flat path")

    if args.out:
        with open(args.out, "w", newline="") as out_file:
            writer = csv.writer(out_file)
            writer.writerow(["kind", "port", "transition", "flat_ps", "model_ps", "model_minus_flat_ps"])
            writer.writerows(rows)

    print(f"timing model {args.lib} against flat timing at {args.corner}, {len(rows)} arcs, "
          f"delay arcs derated early {derates['early']}, late {derates['late']}")
    print(f"{'arc':22} {'worst model - flat':>20}  port")
    for kind in KINDS:
        if worst[kind] is None:
            print(f"{kind:22} {'no arc':>20}")
            continue
        port, transition, difference, flat, model = worst[kind]
        print(f"{kind:22} {difference:+17.2f} ps  {port} {transition} (flat {flat:.2f}, model {model:.2f})")
        # A larger setup or hold, a later latest or an earlier earliest
        # output is pessimistic at the top.
        sign = -1.0 if kind == "clock_to_output_min" else 1.0
        optimistic = [row for row in rows if row[0] == kind and sign * row[5] < -args.limit]
        pessimistic = [row for row in rows if row[0] == kind and sign * row[5] > args.limit]
        if optimistic:
            row = max(optimistic, key=lambda row: abs(row[5]))
            failures.append(f"{len(optimistic)} {kind} arcs are optimistic by more than {args.limit} ps, "
                            f"worst {row[5]:+.2f} ps at {row[1]} {row[2]}")
        if pessimistic:
            row = max(pessimistic, key=lambda row: abs(row[5]))
            print(f"{'':22} {len(pessimistic)} arcs pessimistic by more than {args.limit} ps, "
                  f"worst {row[5]:+.2f} ps at {row[1]} {row[2]}: {' '.join(sorted({row[1] for row in pessimistic}))}")
            if abs(row[5]) > args.pessimism_limit:
                failures.append(f"{kind} at {row[1]} {row[2]} is pessimistic by {row[5]:+.2f} ps, "
                                f"over {args.pessimism_limit} ps")
    for failure in failures[:20]:
        print(f"FAIL {failure}")
    if len(failures) > 20:
        print(f"FAIL and {len(failures) - 20} more")
    if bounded:
        print(f"not compared, every path bounded by set_max_delay: {' '.join(sorted(bounded))}")
    print(f"timing model {args.corner}: " + ("FAIL" if failures else
          f"PASS, no arc optimistic by more than {args.limit} ps or pessimistic by more than {args.pessimism_limit} ps"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
