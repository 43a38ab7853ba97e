#!/usr/bin/env python3
import argparse
import csv
import re
import statistics
import sys
from collections import Counter, defaultdict

STAGES = ("clock tree", "routing", "ECO")
MODE_CLASSES = ("functional only", "scan shift only", "both", "neither")
PATH_CLASSES = (
    "scan hop",
    "register to register",
    "input port to register",
    "SRAM output to register",
    "SRAM input pin",
    "output port",
    "other",
)
SKEW_BINS = ((None, 0, "< 0"), (0, 10, "0 to 10"), (10, 20, "10 to 20"), (20, 40, "20 to 40"), (40, None, "40 and over"))
MODE_LABELS = {"func": "functional", "scan_shift": "scan shift"}


def read_table(path):
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def plain(name):
    return name.replace("\\", "")


def def_components(path, pattern):
    names = set()
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)", line)
                if match and pattern.match(plain(match.group(1))):
                    names.add(plain(match.group(1)))
    return names


def number(text):
    return float(text) if text not in ("", None) else None


def path_class(row):
    end_pin = row["endpoint"].rsplit("/", 1)[-1]
    start_pin = row["startpoint"].rsplit("/", 1)[-1]
    start_ref = row["start_ref"]
    end_ref = row["end_ref"]
    register = re.compile(r"^(SDF|DFF|DHL|DLL)")
    if end_ref == "port":
        return "output port"
    if end_ref.startswith("fakeram"):
        return "SRAM input pin"
    if not register.match(end_ref):
        return "other"
    if start_ref.startswith("fakeram"):
        return "SRAM output to register"
    if start_ref == "port":
        return "input port to register"
    if register.match(start_ref):
        if end_pin == "SI" and start_pin == "QN":
            return "scan hop"
        return "register to register"
    return "other"


def skew_bin(skew):
    for low, high, label in SKEW_BINS:
        if (low is None or skew >= low) and (high is None or skew < high):
            return label
    return SKEW_BINS[-1][2]


def table(headers, rows, align=None):
    cells = [[str(h) for h in headers]] + [[str(c) for c in row] for row in rows]
    widths = [max(len(row[i]) for row in cells) for i in range(len(headers))]
    align = align or ["<"] + [">"] * (len(headers) - 1)
    lines = []
    for index, row in enumerate(cells):
        lines.append("  ".join(f"{c:{a}{w}}" for c, a, w in zip(row, align, widths)).rstrip())
        if index == 0:
            lines.append("  ".join("-" * w for w in widths))
    return "\n".join(lines)


def signoff_hold(path):
    slacks = {}
    with open(path) as facts:
        for line in facts:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and fields[1] == "min" and fields[2] in ("hold", "output hold"):
                slack = 1e3 * float(fields[4])
                slacks[fields[5]] = min(slack, slacks.get(fields[5], slack))
    return slacks


def main():
    parser = argparse.ArgumentParser(description="Hold-cell account of a finished layout, from the timing sessions' tables")
    parser.add_argument("--account-dir", required=True, help="folder of the timing sessions' tables")
    parser.add_argument("--modes", nargs="+", default=["func", "scan_shift"])
    parser.add_argument("--cts-def", required=True)
    parser.add_argument("--route-def", required=True)
    parser.add_argument("--eco-def", required=True)
    parser.add_argument("--margin", type=float, default=6.0, help="ps, the repair margin")
    parser.add_argument("--hold-pattern", default=r"^hold[0-9]+$")
    parser.add_argument("--signoff-timing", help="sign-off's timing folder, holding MODE/FF/sta.tsv")
    parser.add_argument("--before", help="folder of the timing sessions' tables of the layout before the ECO, "
                        "with the ECO's own parasitics")
    parser.add_argument("--paths", type=int, default=5, help="worst paths listed per class")
    parser.add_argument("--label", default="")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    pattern = re.compile(args.hold_pattern)
    first = args.modes[0]
    cells = read_table(f"{args.account_dir}/{first}.cells.tsv")
    hops = read_table(f"{args.account_dir}/{first}.hops.tsv")
    paths = {mode: read_table(f"{args.account_dir}/{mode}.paths.tsv") for mode in args.modes}
    summaries = {}
    for mode in args.modes:
        with open(f"{args.account_dir}/{mode}.summary.tsv") as handle:
            summaries[mode] = dict(line.rstrip("\n").split("\t") for line in handle if line.strip())
    if not cells or not hops or not all(paths.values()):
        print("hold account: FAIL, a timing session left an empty table")
        return 1

    # STAGES
    at_cts = def_components(args.cts_def, pattern)
    at_route = def_components(args.route_def, pattern)
    at_eco = def_components(args.eco_def, pattern)
    final = {c["cell"] for c in cells}
    if final != at_eco:
        print(f"hold account: FAIL, the timed layout holds {len(final)} hold cells and the ECO DEF {len(at_eco)}")
        return 1
    stage_of = {}
    for name in final:
        stage_of[name] = "clock tree" if name in at_cts else "routing" if name in at_route else "ECO"
    removed_after_cts = len(at_cts - at_route)
    removed_after_route = len(at_route - at_eco)

    chain_of = {c["cell"]: c["chain"] for c in cells}
    area_of = {c["cell"]: float(c["area_um2"]) for c in cells}
    master_of = {c["cell"]: c["master"] for c in cells}
    members = defaultdict(list)
    for c in cells:
        members[c["chain"]].append(c["cell"])

    # CHAINS BY MODE
    # need[mode][chain] is the smallest (slack - chain delay) over the chain's exits.
    need = {mode: {} for mode in args.modes}
    worst = {}
    for mode in args.modes:
        for row in paths[mode]:
            slack = number(row.get("slack_ps"))
            if slack is None:
                continue
            chain = row["chain"]
            delay = number(row["chain_delay_ps"]) or 0.0
            left = slack - delay
            need[mode][chain] = min(left, need[mode].get(chain, left))
            if chain not in worst or slack < worst[chain][0]:
                worst[chain] = (slack, mode, row)

    chain_mode = {}
    for chain in members:
        needed = [mode for mode in args.modes if chain in need[mode] and need[mode][chain] < args.margin]
        if len(needed) == len(args.modes):
            chain_mode[chain] = "both"
        elif not needed:
            chain_mode[chain] = "neither"
        elif needed == ["func"]:
            chain_mode[chain] = "functional only"
        elif needed == ["scan_shift"]:
            chain_mode[chain] = "scan shift only"
        else:
            chain_mode[chain] = "+".join(needed)
    at_zero = {chain for chain in members if any(need[m].get(chain, 1e9) < 0 for m in args.modes)}

    # Cells that could go while every exit keeps the margin in every mode,
    # the chain delay on a path taken as equal shares of the chain's cells on it.
    removable = {chain: len(names) for chain, names in members.items()}
    for mode in args.modes:
        for row in paths[mode]:
            slack = number(row.get("slack_ps"))
            if slack is None:
                continue
            chain = row["chain"]
            on_path = len(set(row["path_hold_cells"].split(",")) & set(members[chain]))
            delay = number(row["chain_delay_ps"]) or 0.0
            if on_path == 0 or delay <= 0:
                continue
            fits = max(0, min(on_path, int((slack - args.margin) // (delay / on_path))))
            removable[chain] = min(removable[chain], fits)

    chain_class = {chain: path_class(worst[chain][2]) if chain in worst else "other" for chain in members}
    chain_skew = {}
    chain_raw_skew = {}
    chain_data = {}
    for chain, (slack, mode, row) in worst.items():
        launch = number(row["launch_ps"])
        if launch is None:
            continue
        capture = number(row["capture_ps"]) - number(row["capture_edge_ps"])
        crpr = number(row["crpr_ps"])
        chain_raw_skew[chain] = capture - launch
        chain_skew[chain] = capture + crpr - launch
        chain_data[chain] = number(row["data_arrival_ps"]) - launch

    def cell_sum(chains, key=lambda c: len(members[c])):
        return sum(key(c) for c in chains)

    def area(chains):
        return sum(area_of[n] for c in chains for n in members[c])

    out = []
    title = f"Hold account of nvme_qex {args.label}".rstrip()
    out += [title, "=" * len(title), ""]
    total_area = sum(area_of.values())
    core_area = float(summaries[first]["core_cell_area_um2"])
    out.append(f"Layout {args.eco_def}, timed at FF with sign-off's parasitics, one session per mode.")
    for mode in args.modes:
        out.append(f"Worst hold slack, {MODE_LABELS.get(mode, mode)}: {float(summaries[mode]['worst_hold_ps']):+.2f} ps")
    masters = Counter(master_of.values())
    out.append(f"Hold cells: {len(final)} in {len(members)} chains, "
               + ", ".join(f"{n} {m}" for m, n in masters.most_common())
               + f", {total_area:.1f} um2 ({100 * total_area / core_area:.1f}% of {core_area:.1f} um2 of core cells)")
    out.append("")

    out.append("Method")
    out.append("------")
    out.append(
        f"A chain is a hold cell driven by any other cell or port, with every hold cell that it reaches forward. "
        f"Its exits are the other loads of those cells. For every exit the worst hold path through it is timed, "
        f"and the chain delay is the arrival at the exit less the arrival at the first hold cell's input on that path. "
        f"A chain is needed in a mode where, for some exit, slack - chain delay < {args.margin:g} ps, the repair margin. "
        f"This takes a direct wire as free and holds every other chain in place, so two chains in series on one path "
        f"can each read as not needed. The stage of a cell is the first of the clock tree, routing and ECO "
        f"databases that holds it.")
    out.append("")
    out.append(
        "Path class and skew come from the chain's worst path over all modes. A scan hop ends at a scan input (SI) "
        "and starts at another flop's QN. A chain from a scan_in port counts as input port to register. "
        "Skew is the capture clock arrival less the launch clock arrival as the hold check times them "
        "(capture late, launch early), and the CRPR credit is taken off where stated. For a port the launch "
        "arrival is its arrival at the pin: the input delay's reference register, a zero delay and the driving cell.")
    out.append("")

    # STAGE TABLE
    out.append("1. By stage of insertion")
    out.append("------------------------")
    rows = []
    for stage in STAGES:
        names = [n for n in final if stage_of[n] == stage]
        by_class = Counter(chain_mode[chain_of[n]] for n in names)
        rows.append([stage, len(names), f"{sum(area_of[n] for n in names):.1f}"]
                    + [by_class.get(k, 0) for k in MODE_CLASSES])
    rows.append(["total", len(final), f"{total_area:.1f}"]
                + [cell_sum([c for c in members if chain_mode[c] == k]) for k in MODE_CLASSES])
    out.append(table(["stage", "cells", "um2"] + [f"{k}" for k in MODE_CLASSES], rows))
    mixed = sum(1 for c, names in members.items() if len({stage_of[n] for n in names}) > 1)
    out.append(f"Chains with cells of more than one stage: {mixed}. Hold cells present at an earlier stage "
               f"and gone later: {removed_after_cts} after the clock tree, {removed_after_route} after routing.")
    out.append("")

    # MODE TABLE
    out.append(f"2. By the mode that needs them (margin {args.margin:g} ps)")
    out.append("-" * len(out[-1]))
    rows = []
    for k in MODE_CLASSES:
        chains = [c for c in members if chain_mode[c] == k]
        rows.append([k, len(chains), cell_sum(chains), f"{area(chains):.1f}",
                     cell_sum([c for c in chains if c in at_zero]), cell_sum(chains, lambda c: removable[c])])
    out.append(table(["needed by", "chains", "cells", "um2", "cells needed at 0 ps", "cells over margin"], rows))
    series = [c for c in members if c in worst
              and set(worst[c][2]["path_hold_cells"].split(",")) - set(members[c]) - {""}]
    out.append("Cells needed at 0 ps are those of chains whose removal would fail sign-off (slack - chain delay < 0). "
               "Cells over margin could go with every exit keeping the margin, the chain delay taken as equal "
               "shares of its cells on the path.")
    out.append(f"Chains with another chain on their worst path: {len(series)} ({cell_sum(series)} cells).")
    out.append("")

    # PATH CLASS TABLE
    out.append("3. By path class of the worst endpoint")
    out.append("--------------------------------------")
    rows = []
    for k in PATH_CLASSES:
        chains = [c for c in members if chain_class[c] == k]
        slacks = [worst[c][0] for c in chains if c in worst]
        rows.append([k, len(chains), cell_sum(chains), f"{area(chains):.1f}",
                     f"{statistics.median(slacks):.1f}" if slacks else "-",
                     cell_sum([c for c in chains if chain_mode[c] == "both"]),
                     cell_sum([c for c in chains if chain_mode[c] == "neither"]),
                     cell_sum([c for c in chains if chain_mode[c] not in ("both", "neither")]),
                     cell_sum(chains, lambda c: removable[c])])
    rows.append(["total", len(members), len(final), f"{total_area:.1f}", "",
                 cell_sum([c for c in members if chain_mode[c] == "both"]),
                 cell_sum([c for c in members if chain_mode[c] == "neither"]),
                 cell_sum([c for c in members if chain_mode[c] not in ("both", "neither")]),
                 sum(removable.values())])
    out.append(table(["class", "chains", "cells", "um2", "median slack ps", "both", "neither", "one mode",
                      "over margin"], rows))
    out.append("")

    # SKEW TABLE
    out.append("4. By clock skew of the worst path (ps)")
    out.append("---------------------------------------")
    rows = []
    classes_present = [k for k in PATH_CLASSES if any(chain_class[c] == k for c in chain_skew)]
    for low, high, label in SKEW_BINS:
        raw = [c for c in chain_raw_skew if skew_bin(chain_raw_skew[c]) == label]
        chains = [c for c in chain_skew if skew_bin(chain_skew[c]) == label]
        rows.append([label, cell_sum(raw), len(chains), cell_sum(chains)]
                    + [cell_sum([c for c in chains if chain_class[c] == k]) for k in classes_present])
    no_launch = [c for c in members if c not in chain_skew]
    if no_launch:
        rows.append(["no launch clock", cell_sum(no_launch), len(no_launch), cell_sum(no_launch)]
                    + [cell_sum([c for c in no_launch if chain_class[c] == k]) for k in classes_present])
    out.append(table(["skew", "cells, raw", "chains", "cells"] + [f"{k}" for k in classes_present], rows))
    out.append("Raw skew is capture less launch arrival. The other columns bin it less the CRPR credit, "
               "and split the cells by path class.")
    out.append("")

    # WORST PATHS
    out.append(f"5. Worst {args.paths} paths of each class (ps)")
    out.append("-" * len(out[-1]))
    for k in PATH_CLASSES:
        chains = sorted((c for c in worst if chain_class[c] == k), key=lambda c: worst[c][0])[:args.paths]
        if not chains:
            continue
        out.append(f"{k}:")
        rows = []
        for c in chains:
            slack, mode, row = worst[c]
            holds = [n for n in row["path_hold_cells"].split(",") if n]
            launch = number(row["launch_ps"])
            rows.append([f"{slack:.2f}", MODE_LABELS.get(mode, mode),
                         f"{launch:.1f}" if launch is not None else "-",
                         f"{number(row['capture_ps']):.1f}", f"{0.0 - number(row['crpr_ps']):.1f}",
                         f"{chain_data[c]:.1f}" if c in chain_data else "-",
                         f"{len(holds)}", f"{number(row['chain_delay_ps']) or 0:.1f}", chain_mode[c],
                         f"{row['startpoint']} -> {row['endpoint']}"])
        out.append(table(["slack", "mode", "launch", "capture", "CRPR credit", "data", "hold cells", "chain",
                          "needed by", "path"], rows, ["<"] * 2 + [">"] * 7 + ["<"]))
        out.append("")

    # SCAN HOPS
    out.append("6. Scan hops by clock-tree leaf of launch and capture flop")
    out.append("-" * len(out[-1]))
    hop_skew = {}
    for c, (slack, mode, row) in worst.items():
        if chain_class[c] == "scan hop" and c in chain_skew:
            hop_skew[plain(row["endpoint"]).rsplit("/", 1)[0]] = chain_skew[c]
    rows = []
    for label, same in (("same leaf", True), ("different leaves", False)):
        group = [h for h in hops if (h["capture_leaf"] == h["launch_leaf"]) == same]
        padded = [h for h in group if int(h["hold_cells"]) > 0]
        count = sum(int(h["hold_cells"]) for h in group)
        skews = [hop_skew[plain(h["capture"])] for h in padded if plain(h["capture"]) in hop_skew]
        rows.append([label, len(group), len(padded), f"{100 * len(padded) / max(1, len(group)):.0f}%", count,
                     f"{count / max(1, len(group)):.2f}",
                     f"{statistics.median(float(h['distance_um']) for h in group):.1f}" if group else "-",
                     f"{statistics.median(skews):.1f}" if skews else "-"])
    count = sum(int(h["hold_cells"]) for h in hops)
    padded = sum(1 for h in hops if int(h["hold_cells"]) > 0)
    rows.append(["all hops", len(hops), padded, f"{100 * padded / max(1, len(hops)):.0f}%", count,
                 f"{count / max(1, len(hops)):.2f}", f"{statistics.median(float(h['distance_um']) for h in hops):.1f}", ""])
    out.append(table(["hop", "hops", "with hold cells", "share", "hold cells", "cells per hop",
                      "median distance um", "median skew ps"], rows))
    out.append("A leaf is the cell that drives the flop's clock pin: a tree buffer or a clock gate. "
               "Median skew is over the hops with hold cells, from their worst path.")
    out.append("")

    # BEFORE THE ECO
    section = 7
    if args.before:
        before = {}
        for mode in args.modes:
            for row in read_table(f"{args.before}/{mode}.endpoints.tsv"):
                slack = float(row["slack_ps"])
                before[row["endpoint"]] = min(slack, before.get(row["endpoint"], slack))
        if not before:
            print(f"hold account: FAIL, no endpoints read from {args.before}")
            return 1
        eco_chains = {c for c, names in members.items() if all(stage_of[n] == "ECO" for n in names)}
        earlier = {}
        for mode in args.modes:
            for row in paths[mode]:
                if row["chain"] in eco_chains and row.get("endpoint") in before:
                    chain = row["chain"]
                    earlier[chain] = min(before[row["endpoint"]], earlier.get(chain, before[row["endpoint"]]))
        limits = ((None, 0), (0, args.margin), (args.margin, args.margin + 4), (args.margin + 4, None))
        rows = []
        for low, high in limits:
            label = f"< {high:g}" if low is None else f"{low:g} and over" if high is None else f"{low:g} to {high:g}"
            chains = [c for c in earlier if (low is None or earlier[c] >= low) and (high is None or earlier[c] < high)]
            rows.append([label, len(chains), cell_sum(chains)])
        missing = len(eco_chains) - len(earlier)
        if missing:
            rows.append(["endpoint not found", missing, cell_sum([c for c in eco_chains if c not in earlier])])
        heading = f"{section}. Chains of the ECO alone: endpoint slack before the ECO (ps)"
        out += [heading, "-" * len(heading)]
        out.append(table(["slack before", "chains", "cells"], rows))
        out.append(f"Worst hold slack of each chain's endpoints on the layout before the ECO, timed with the "
                   f"ECO's own parasitics ({args.before}).")
        out.append("")
        section += 1

    # SIGN-OFF AGREEMENT
    if args.signoff_timing:
        out.append(f"{section}. Agreement with sign-off at each chain's endpoint")
        out.append("-" * len(out[-1]))
        rows = []
        for mode in args.modes:
            reference = signoff_hold(f"{args.signoff_timing}/{mode}/FF/sta.tsv")
            differences = []
            missing = 0
            for row in paths[mode]:
                slack = number(row.get("slack_ps"))
                if slack is None or row["exit"] != row["endpoint"]:
                    continue
                if row["endpoint"] in reference:
                    differences.append(slack - reference[row["endpoint"]])
                else:
                    missing += 1
            if not differences:
                print(f"hold account: FAIL, no chain endpoint of {mode} found in sign-off's timing")
                return 1
            largest = max(differences, key=abs)
            rows.append([MODE_LABELS.get(mode, mode), len(differences), missing,
                         sum(1 for d in differences if abs(d) > 1.0),
                         f"{statistics.mean(differences):+.3f}", f"{largest:+.3f}"])
        out.append(table(["mode", "endpoints", "not in sign-off", "over 1 ps apart", "mean ps", "largest ps"], rows))
        out.append("Difference is this session's slack less sign-off's, at endpoints that are a chain's exit.")
        out.append("")

    with open(args.output, "w") as handle:
        handle.write("\n".join(out).rstrip() + "\n")
    print(f"hold account: {len(final)} hold cells in {len(members)} chains, written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
