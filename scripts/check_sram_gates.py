#!/usr/bin/env python3
"""Hold every SRAM of a flat netlist to its clock gate: the macro's clock
pin is driven by a clock gate of its own, whose enable is the macro's chip
enable and whose test enable is the scan enable port, each traced back
through buffers, delay cells and inverter pairs."""
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
FOLLOWERS = re.compile(r"^(BUF|HB)")
INVERTERS = re.compile(r"^INV")
OUTPUTS = {"Y", "GCLK", "QN", "Q"}


def read_netlist(path, module):
    text = open(path).read()
    found = re.search(rf"^module {re.escape(module)}\b.*?;(.*?)^endmodule", text, re.MULTILINE | re.DOTALL)
    if not found:
        raise ValueError(f"{path} has no module {module}")
    instances = {}
    drivers = {}
    for cell, name, body in INSTANCE.findall(found.group(1)):
        if cell in ("input", "output", "wire", "assign", "inout"):
            continue
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        instances[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = (name, pin)
    return instances, drivers


# Back through buffers and delay cells, and through inverters in pairs, to
# the net that carries the same value from logic or a port.
def source(net, instances, drivers):
    inverted = False
    seen = set()
    while net in drivers and net not in seen:
        seen.add(net)
        name, pin = drivers[net]
        cell, pins = instances[name]
        if FOLLOWERS.match(cell) and pin == "Y":
            net = pins.get("A", net)
        elif INVERTERS.match(cell) and pin == "Y":
            net = pins.get("A", net)
            inverted = not inverted
        else:
            break
    return net, inverted


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--macro", required=True, help="the SRAM's cell name")
    parser.add_argument("--scan-enable", required=True, help="the scan enable port")
    parser.add_argument("--count", type=int, required=True, help="SRAMs expected")
    args = parser.parse_args()

    instances, drivers = read_netlist(args.netlist, args.module)
    macros = sorted(name for name, (cell, pins) in instances.items() if cell == args.macro)
    faults = []
    if len(macros) != args.count:
        faults.append(f"{len(macros)} instances of {args.macro}, {args.count} expected")
    gates = {}
    for macro in macros:
        pins = instances[macro][1]
        clock = pins.get("clk")
        if clock not in drivers or drivers[clock][1] != "GCLK":
            faults.append(f"{macro}: clock net {clock} is not driven by a clock gate")
            continue
        gate = drivers[clock][0]
        gate_cell, gate_pins = instances[gate]
        if gate in gates:
            faults.append(f"{macro}: its gate {gate} also clocks {gates[gate]}")
        gates[gate] = macro
        enable = source(gate_pins.get("ENA", ""), instances, drivers)
        chip_enable = source(pins.get("ce_in", ""), instances, drivers)
        test_enable = source(gate_pins.get("SE", ""), instances, drivers)
        if enable != chip_enable:
            faults.append(f"{macro}: gate {gate} is enabled by {enable[0]}, the chip enable is {chip_enable[0]}")
        if test_enable != (args.scan_enable, False):
            faults.append(f"{macro}: gate {gate} test enable comes from {test_enable[0]}, not {args.scan_enable}")
        print(f"{macro}: {gate_cell} {gate}, enable {enable[0]}, test enable {test_enable[0]}")

    for fault in faults:
        print(f"FAIL {fault}")
    print(f"sram gates: {'FAIL' if faults else 'PASS'}, {len(macros)} SRAMs, {len(gates)} gates")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
