#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
from collections import deque

SEQUENTIAL = re.compile(r"^(SDF|DFF|ASYNC|DHL|DLL|ICG|fakeram)")
TIE_LOW = re.compile(r"^TIELO")
TIE_HIGH = re.compile(r"^TIEHI")
MAX_VARIABLES = 16


class Failure(Exception):
    pass


# LIBERTY
def read_liberty(paths):
    functions = {}
    directions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [match for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            cell = match.group(1)
            functions.setdefault(cell, {})
            directions.setdefault(cell, {})
            pins = list(re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body))
            for pin_index, pin in enumerate(pins):
                pin_end = pins[pin_index + 1].start() if pin_index + 1 < len(pins) else len(body)
                section = body[pin.end():pin_end]
                direction = re.search(r'direction\s*:\s*"?(\w+)', section)
                directions[cell][pin.group(1)] = direction.group(1) if direction else "unknown"
                function = re.search(r'\n\s*function\s*:\s*"([^"]*)"', section)
                if function:
                    functions[cell][pin.group(1)] = function.group(1)
    return functions, directions


def python_expression(function):
    text = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    return sorted(set(re.findall(r"[A-Za-z_]\w*", text))), text


# NETLIST
def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    instances = {}
    for match in re.finditer(r"\n\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", body):
            pins[pin.group(1)] = pin.group(2).strip()
        instances[name.lstrip("\\")] = (cell, pins)
    return instances


class Netlist:
    def __init__(self, instances, functions, directions):
        self.instances = instances
        self.functions = functions
        self.driver = {}
        self.loads = {}
        self.register_output = {}
        for name, (cell, pins) in instances.items():
            for pin, net in pins.items():
                if directions.get(cell, {}).get(pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
            if SEQUENTIAL.match(cell) and not cell.startswith(("ICG", "fakeram")):
                register = name.split("$")[0]
                for pin in ("QN", "Q"):
                    if pin in pins:
                        self.register_output[register] = (pins[pin], pin == "QN")
                        break

    def combinational(self, name):
        cell = self.instances[name][0]
        return not SEQUENTIAL.match(cell)

    # Registers and ports in the fan-in of a net, up to the limit.
    def support(self, net, memo, limit):
        if net in memo:
            return memo[net]
        memo[net] = None
        driver = self.driver.get(net)
        if driver is None:
            result = {("port", net)}
        else:
            name, pin = driver
            cell, pins = self.instances[name]
            if TIE_LOW.match(cell) or TIE_HIGH.match(cell):
                result = set()
            elif not self.combinational(name):
                result = {("register", name.split("$")[0])}
            else:
                result = set()
                for input_pin, input_net in pins.items():
                    if input_pin == pin:
                        continue
                    below = self.support(input_net, memo, limit)
                    if below is None:
                        result = None
                        break
                    result |= below
                    if len(result) > limit:
                        result = None
                        break
        memo[net] = result
        return result

    def evaluate(self, net, values, mask, depth=0):
        if net in values:
            return values[net]
        driver = self.driver.get(net)
        if driver is None or depth > 200:
            raise Failure(f"net {net} has no driver in the cone")
        name, pin = driver
        cell, pins = self.instances[name]
        if TIE_LOW.match(cell):
            value = 0
        elif TIE_HIGH.match(cell):
            value = mask
        else:
            variables, expression = python_expression(self.functions[cell][pin])
            scope = {variable: self.evaluate(pins[variable], values, mask, depth + 1) for variable in variables}
            value = eval(expression, {}, scope) & mask
        values[net] = value
        return value


# TAP FUNCTIONS
# A line is NAME: EXPRESSION over register values, with ~ & | ( ) and
# REGISTER[HIGH:LOW] == CONSTANT for a decode.
TERM = re.compile(r"([A-Za-z_][\w.]*)\[(\d+):(\d+)\]\s*==\s*(0x[0-9A-Fa-f]+|\d+)")
REGISTER = re.compile(r"[A-Za-z_][\w.]*(?:\[\d+\])?")


def read_taps(path):
    taps = []
    with open(path) as handle:
        for line in handle:
            line = line.split("#")[0].strip()
            if not line:
                continue
            name, expression = [part.strip() for part in line.split(":", 1)]
            taps.append((name, expression))
    return taps


def expand_decodes(expression):
    def decode(match):
        register, high, low, constant = match.groups()
        high, low, constant = int(high), int(low), int(constant, 0)
        bits = []
        for bit in range(low, high + 1):
            literal = f"{register}[{bit}]"
            bits.append(literal if (constant >> (bit - low)) & 1 else f"~{literal}")
        return "(" + " & ".join(bits) + ")"
    return TERM.sub(decode, expression)


# A tap of the form REGISTER.D with REGISTER = 0 is a net in the D pin's
# fan-in, a few gates deep, that carries the D function while the other
# register is held at the value given. Its registers are too many for
# exhaustive patterns, so it is found by random ones; the proof of the
# patched netlist decides.
CONE = re.compile(r"^([\w.\[\]]+)\.D\s+with\s+([\w.\[\]]+)\s*=\s*([01])$")
CONE_DEPTH = 3
RANDOM_WIDTH = 4096


def find_cone_tap(netlist, register, held, value):
    import random
    generator = random.Random(1)
    inputs = [name for name in netlist.instances if name.split("$")[0] == register]
    if len(inputs) != 1:
        raise Failure(f"no single register {register}")
    d_net = netlist.instances[inputs[0]][1]["D"]
    mask = (1 << RANDOM_WIDTH) - 1
    memo = {}
    support = netlist.support(d_net, memo, 10 ** 6)
    if support is None:
        raise Failure(f"the D net of {register} has no finite fan-in")
    values = {}
    for kind, name in sorted(support):
        if kind == "port":
            values[name] = generator.getrandbits(RANDOM_WIDTH)
            continue
        net, inverted = netlist.register_output[name]
        pattern = generator.getrandbits(RANDOM_WIDTH)
        if name == held:
            pattern = mask if value else 0
        values[net] = (pattern ^ mask) if inverted else pattern
    target = netlist.evaluate(d_net, values, mask)
    matches = []
    frontier = [(d_net, 0)]
    seen = {d_net}
    while frontier:
        net, depth = frontier.pop()
        if net != d_net:
            signature = netlist.evaluate(net, values, mask)
            if signature == target:
                matches.append((net, "+"))
            elif signature == target ^ mask:
                matches.append((net, "-"))
        driver = netlist.driver.get(net)
        if depth >= CONE_DEPTH or driver is None or not netlist.combinational(driver[0]):
            continue
        for pin, input_net in netlist.instances[driver[0]][1].items():
            if pin != driver[1] and input_net not in seen:
                seen.add(input_net)
                frontier.append((input_net, depth + 1))
    return matches


def find_taps(netlist, taps):
    found = {}
    for name, expression in taps:
        cone = CONE.match(expression)
        if cone:
            register, held, value = cone.groups()
            found[name] = (expression, 0, find_cone_tap(netlist, register, held, int(value)))
            continue
        expanded = expand_decodes(expression)
        registers = sorted(set(REGISTER.findall(expanded)))
        missing = [register for register in registers if register not in netlist.register_output]
        if missing:
            raise Failure(f"tap {name}: no register {', '.join(missing)} in the netlist")
        if len(registers) > MAX_VARIABLES:
            raise Failure(f"tap {name}: {len(registers)} registers, more than {MAX_VARIABLES}")

        # Exhaustive patterns, one bit a pattern, over the tap's registers.
        width = 1 << len(registers)
        mask = (1 << width) - 1
        register_values = {}
        for index, register in enumerate(registers):
            pattern = 0
            for vector in range(width):
                if (vector >> index) & 1:
                    pattern |= 1 << vector
            register_values[register] = pattern
        values = {}
        for register, pattern in register_values.items():
            net, inverted = netlist.register_output[register]
            values[net] = (pattern ^ mask) if inverted else pattern
        scope = {f"r{index}": register_values[register] for index, register in enumerate(registers)}
        python = expanded
        for index, register in sorted(enumerate(registers), key=lambda item: -len(item[1])):
            python = python.replace(register, f"r{index}")
        target = eval(python, {}, scope) & mask

        # Candidates: nets in the fan-out of the registers whose fan-in is
        # only these registers.
        allowed = {("register", register) for register in registers}
        memo = {}
        queue = deque(netlist.register_output[register][0] for register in registers)
        seen = set(queue)
        matches = []
        while queue:
            net = queue.popleft()
            support = netlist.support(net, memo, len(allowed))
            if support is not None and support <= allowed:
                value = netlist.evaluate(net, dict(values), mask)
                if value == target:
                    matches.append((net, "+"))
                elif value == target ^ mask:
                    matches.append((net, "-"))
            for instance, _ in netlist.loads.get(net, []):
                if not netlist.combinational(instance):
                    continue
                cell, pins = netlist.instances[instance]
                for pin, output in pins.items():
                    if netlist.driver.get(output) == (instance, pin) and output not in seen:
                        if netlist.support(output, memo, len(allowed)) is not None:
                            seen.add(output)
                            queue.append(output)
        found[name] = (expression, len(registers), matches)
    return found


def main():
    parser = argparse.ArgumentParser(description="Find the nets of a netlist that carry given functions of its registers")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--taps", required=True, help="file of NAME: EXPRESSION lines")
    parser.add_argument("--out", required=True, help="Tcl file with a dict taps of {net polarity} lists")
    arguments = parser.parse_args()

    try:
        functions, directions = read_liberty(arguments.libs)
        netlist = Netlist(read_netlist(arguments.netlist), functions, directions)
        found = find_taps(netlist, read_taps(arguments.taps))
    except Failure as failure:
        print(f"TAPS FAIL: {failure}")
        return 1

    status = 0
    lines = []
    for name, (expression, count, matches) in found.items():
        nets = " ".join(f"{{{net} {polarity}}}" for net, polarity in matches)
        lines.append(f"dict set taps {name} {{{nets}}}")
        print(f"TAP {name}: {len(matches)} nets ({sum(p == '+' for _, p in matches)} true, "
              f"{sum(p == '-' for _, p in matches)} inverted) over {count} registers, {expression}")
        if not matches:
            print(f"TAPS FAIL: no net carries {name}")
            status = 1
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
