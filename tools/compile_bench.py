#!/usr/bin/env python3
"""Compiles a verilated bench, with its long processes left unoptimised."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--folder", required=True, type=Path)
parser.add_argument("--prefix", required=True)
parser.add_argument("--jobs", default="4")
parser.add_argument("--limit", type=int, default=20000, help="lines of one process")
args = parser.parse_args()

# CLASS LISTS
classes = (args.folder / f"{args.prefix}_classes.mk").read_text()


def listed(name):
    found = re.search(rf"^{name} \+= \\\n((?:[ \t]+\S+ \\\n)*)", classes, re.M)
    return [word for word in found[1].split() if word != "\\"] if found else []


fast = listed("VM_CLASSES_FAST")
slow = listed("VM_CLASSES_SLOW")
if not fast:
    sys.exit(f"no fast classes in {args.folder}/{args.prefix}_classes.mk")

# LONG PROCESSES
# The simulator inlines every task that a process calls, and a coroutine is
# never split, so the bench's main process is one function of some 290,000
# lines. The compiler spends over ten minutes optimising it, and most of the
# process waits on clock edges, so its file is compiled as the slow classes
# are.
process = re.compile(r"^VlCoroutine [^\n]*\) \{\n.*?^\}\n", re.M | re.S)
long = []
for name in fast:
    text = (args.folder / f"{name}.cpp").read_text(errors="replace")
    lines = max((match[0].count("\n") for match in process.finditer(text)), default=0)
    if lines > args.limit:
        long.append(name)
        print(f"{name}.cpp: a process of {lines} lines, compiled without optimisation")

# BUILD
command = ["make", "-s", "-C", str(args.folder), "-f", f"{args.prefix}.mk", "-j", args.jobs,
           "VM_CLASSES_FAST=" + " ".join(name for name in fast if name not in long),
           "VM_CLASSES_SLOW=" + " ".join(slow + long)]
sys.exit(subprocess.run(command).returncode)
