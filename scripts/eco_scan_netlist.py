#!/usr/bin/env python3
"""Give a resynthesized netlist the scan structure of a laid-out one.

Registers that both netlists hold take the laid-out scan flop and its place
in its chain, spare cells and the scan output drivers are copied, and each
new register becomes a scan flop stitched behind a register of its own
fan-in on a chain one flop short. The result is what the ECO's netlist
update takes into the release database; cells that the two share by
function keep their place and wires there.
"""
import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r'^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]\.]*)\s*\((.*?)\);',
                      re.S | re.M)
PIN = re.compile(r'\.([A-Za-z0-9_]+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)')
PLAIN_FLOP = re.compile(r'^DFFHQNx(\d+)_ASAP7_75t_(\w+)$')
BUFFERS = re.compile(r'^(BUF|HB)')
INVERTERS = re.compile(r'^(INV|CKINV)')


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith('\\') else name


def verilog_name(name):
    if re.fullmatch(r'[A-Za-z_][A-Za-z0-9_]*(\[\d+\])?', name):
        return name
    return '\\' + name + ' '


def read_netlist(path):
    text = open(path).read()
    body_start = text.index(';', text.index('module')) + 1
    instances = {}
    order = []
    for match in INSTANCE.finditer(text, body_start):
        master, name, pins = match.group(1), clean(match.group(2)), match.group(3)
        if master in ('input', 'output', 'wire', 'inout', 'assign', 'module'):
            continue
        connections = {pin: clean(net) for pin, net in PIN.findall(pins)}
        instances[name] = (master, connections, match.span())
        order.append(name)
    return text, instances, order


def drivers(instances, output_pins):
    driven = {}
    for name, (master, connections, _) in instances.items():
        for pin, net in connections.items():
            if pin in output_pins:
                driven[net] = (name, pin)
    return driven


def chain_source(net, driven, instances):
    """The register output or port behind a net, through buffers and
    inverters, and whether the net is its inverse."""
    inverted = False
    for _ in range(64):
        if net not in driven:
            break
        name, pin = driven[net]
        master = instances[name][0]
        if BUFFERS.match(master) or INVERTERS.match(master):
            inverted ^= bool(INVERTERS.match(master))
            net = instances[name][1]['A']
            continue
        return ('cell', name, pin, inverted)
    return ('net', net, None, inverted)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--new', required=True, help='resynthesized netlist')
    parser.add_argument('--layout', required=True, help='netlist of the start layout')
    parser.add_argument('--def', dest='def_file', required=True, help='DEF of the start layout')
    parser.add_argument('--scan-en', default='scan_en')
    parser.add_argument('--scan-out', default='scan_out')
    parser.add_argument('--spare-prefix', default='spare_')
    parser.add_argument('--gate-prefix', default='synth_')
    parser.add_argument('--out', required=True)
    parser.add_argument('--tcl-out', required=True, help='new registers and their clock peers')
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    new_text, new, new_order = read_netlist(args.new)
    _, old, _ = read_netlist(args.layout)
    positions = {}
    with open(args.def_file) as def_file:
        for line in def_file:
            match = re.match(r'\s*- (\S+) \S+ .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)', line)
            if match:
                positions[match.group(1).replace('\\', '')] = (int(match.group(2)), int(match.group(3)))
    output_pins = {'QN', 'Q', 'Y', 'GCLK', 'L', 'H', 'CON', 'SN'}
    old_driven = drivers(old, output_pins)
    new_driven = drivers(new, output_pins)
    report = []

    # CHAINS OF THE LAYOUT
    # Each scan flop's predecessor, and each chain from its scan input port.
    predecessor = {}
    for name, (master, connections, _) in old.items():
        if master.startswith('SDFH') and not name.startswith(args.spare_prefix):
            predecessor[name] = chain_source(connections['SI'], old_driven, old)
    successor = {}
    for name, source in predecessor.items():
        if source[0] == 'cell':
            successor[source[1]] = name
    heads = {source[1]: name for name, source in predecessor.items() if source[0] == 'net'}
    chains = {}
    chain_of = {}
    for port_net, head in sorted(heads.items()):
        members = [head]
        while members[-1] in successor:
            members.append(successor[members[-1]])
        chains[port_net] = members
        for member in members:
            chain_of[member] = port_net
    tails = {}
    for index in range(64):
        port = f'{args.scan_out}[{index}]'
        if port not in old_driven:
            continue
        source = chain_source(port, old_driven, old)
        tails[port] = source
    lengths = {port: len(members) for port, members in chains.items()}
    report.append(f'layout chains: {len(chains)}, {min(lengths.values())} to {max(lengths.values())} flops')

    # A chain source in the new netlist's nets. Where the layout inverts
    # between two flops, an inverter stands in the new netlist too, so that
    # the update keeps the layout's own.
    extra_cells = []

    def output_net(cell):
        return edits[cell][1]['QN'] if cell in edits else new[cell][1]['QN']

    def mapped(source):
        if source[0] == 'cell':
            if source[1] not in new:
                sys.exit(f'chain source {source[1]} is not in the new netlist')
            net = output_net(source[1])
        else:
            net = source[1]
        if not source[3]:
            return net
        inverted = f'eco_scan_inv_{len(extra_cells)}'
        extra_cells.append(('INVx1_ASAP7_75t_R', inverted, {'A': net, 'Y': inverted + '_y'}))
        return inverted + '_y'

    # REGISTERS OF BOTH
    edits = {}
    shared = 0
    for name in new_order:
        master, connections, _ = new[name]
        flop = PLAIN_FLOP.match(master)
        if not flop:
            continue
        if name in old and old[name][0].startswith('SDFH'):
            edits[name] = (old[name][0], dict(connections, SE=args.scan_en))
            shared += 1
    for name in list(edits):
        source = predecessor[name]
        edits[name][1]['SI'] = mapped(source) if source[0] == 'net' or source[1] in new else None
    report.append(f'registers kept in their chains: {shared}')

    # REMOVED REGISTERS
    # A register that the new netlist lacks leaves its chain, and the next
    # register that stays takes the output of the last one before it.
    gone = set(name for name in predecessor if name not in new)
    for port, members in chains.items():
        kept = [member for member in members if member not in gone]
        if len(kept) == len(members):
            continue
        for index, member in enumerate(kept):
            before = kept[index - 1] if index else None
            source = predecessor[member]
            if (source[1] if source[0] == 'cell' else None) == before:
                continue
            source = ('cell', before, 'QN', False) if before else ('net', port, None, False)
            predecessor[member] = source
            edits[member][1]['SI'] = mapped(source)
        successor.update({first: second for first, second in zip(kept, kept[1:])})
        for name in members:
            if name in gone:
                report.append(f'removed register {name} leaves the chain from {port}')
        for tail_port, tail_source in tails.items():
            if tail_source[0] == 'cell' and tail_source[1] in gone and chain_of[tail_source[1]] == port:
                tails[tail_port] = ('cell', kept[-1], 'QN', False)
        if members[-1] in gone:
            successor.pop(kept[-1], None)
        chains[port] = kept
        lengths[port] = len(kept)
    for name in gone:
        successor.pop(name, None)

    # NEW REGISTERS
    # Each joins a chain one flop short, behind the nearest register of its
    # fan-in that stands on one, so that its scan hop is short.
    def fan_in_registers(net, depth=4):
        found = []
        frontier = [net]
        seen = set()
        for _ in range(depth):
            next_frontier = []
            for item in frontier:
                if item in seen or item not in new_driven:
                    continue
                seen.add(item)
                cell, _pin = new_driven[item]
                master, connections, _ = new[cell]
                if PLAIN_FLOP.match(master):
                    found.append(cell)
                    continue
                next_frontier += [value for pin, value in sorted(connections.items()) if pin not in output_pins]
            frontier = next_frontier
        return found

    clock_peers = defaultdict(list)
    for name in new_order:
        master, connections, _ = new[name]
        if PLAIN_FLOP.match(master) and name in old:
            clock_peers[connections['CLK']].append(name)

    def centre(names):
        points = [positions[name] for name in names if name in positions]
        if not points:
            return None
        return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    added = []
    for name in new_order:
        master, connections, _ = new[name]
        flop = PLAIN_FLOP.match(master)
        if not flop or name in old:
            continue
        shortest = min(lengths.values())
        fan_in = fan_in_registers(connections['D'])
        anchor = None
        for candidate in fan_in:
            port = chain_of.get(candidate)
            if port and lengths[port] == shortest:
                anchor = candidate
                break
        if anchor is None:
            point = centre(fan_in) or centre(clock_peers[connections['CLK']])
            candidates = [member for port, members in chains.items() if lengths[port] == shortest
                          for member in members if member in positions]
            anchor = min(candidates, key=lambda member: ((positions[member][0] - point[0]) ** 2
                                                         + (positions[member][1] - point[1]) ** 2, member))
        port = chain_of[anchor]
        scan_master = f'SDFHx{flop.group(1)}_ASAP7_75t_{flop.group(2)}'
        anchor_out = output_net(anchor)
        edits[name] = (scan_master, dict(connections, SE=args.scan_en, SI=anchor_out))
        follower = successor.get(anchor)
        if follower is not None:
            edits[follower][1]['SI'] = connections['QN']
            successor[name] = follower
        successor[anchor] = name
        chains[port].insert(chains[port].index(anchor) + 1, name)
        chain_of[name] = port
        if follower is None:
            for tail_port, source in tails.items():
                if source[0] == 'cell' and source[1] == anchor:
                    tails[tail_port] = ('cell', name, 'QN', False)
        lengths[port] += 1
        added.append((name, anchor, port, connections['CLK']))
        report.append(f'new register {name}: {scan_master} behind {anchor} on the chain from {port}')

    # SCAN OUTPUTS
    # Synthesis drives each scan output from a tie. The driver takes the
    # chain's tail instead.
    out_drivers = {}
    for name, (master, connections, _) in new.items():
        for pin, net in connections.items():
            if net.startswith(args.scan_out + '[') and pin in output_pins:
                out_drivers[net] = name
    for port, source in sorted(tails.items()):
        if source[0] != 'cell':
            sys.exit(f'{port}: no chain tail found in the layout')
        driver = out_drivers.get(port)
        if driver is None or not BUFFERS.match(new[driver][0]):
            sys.exit(f'{port}: the new netlist drives it by no buffer')
        edits[driver] = (new[driver][0], dict(new[driver][1], A=mapped(source)))

    # CLOCK GATE NAMES
    # Synthesis numbers inferred clock gates anew on every run, and the
    # update pairs gates by name. Each new gate takes the name of the
    # layout's gate that clocks most of the same registers and macros; a gate
    # with none gets a name of its own.
    def gated_registers(instances, driven_by_pin):
        loads = defaultdict(list)
        for name, (master, connections, _) in instances.items():
            for pin, net in connections.items():
                if pin not in output_pins:
                    loads[net].append((name, pin))
        result = {}
        for name, (master, connections, _) in instances.items():
            if not master.startswith('ICG'):
                continue
            registers = set()
            frontier = [connections['GCLK']]
            while frontier:
                net = frontier.pop()
                for cell, pin in loads.get(net, []):
                    cell_master = instances[cell][0]
                    if BUFFERS.match(cell_master) or INVERTERS.match(cell_master):
                        frontier.append(instances[cell][1]['Y'])
                    else:
                        registers.add(cell)
            result[name] = registers
        return result

    old_gates = gated_registers(old, old_driven)
    new_gates = gated_registers(new, new_driven)
    owner = {}
    for gate, registers in old_gates.items():
        for register in registers:
            owner[register] = gate
    renames = {}
    used = set()
    for gate in sorted(new_gates):
        votes = defaultdict(int)
        for register in new_gates[gate]:
            if register in owner:
                votes[owner[register]] += 1
        best = max(sorted(votes), key=lambda name: votes[name]) if votes else None
        if best is not None and best not in used:
            used.add(best)
            renames[gate] = best
        else:
            renames[gate] = f'eco_gate_{len(renames)}'
    moved = sum(1 for gate, name in renames.items() if gate != name)
    unmatched = sorted(gate for gate, name in renames.items() if name.startswith('eco_gate_'))
    report.append(f'clock gates named after the layout\'s: {moved} renamed, {len(unmatched)} new')

    # GATE NAMES
    # Synthesis numbers its gates anew too, and a number that a layout cell
    # of another kind also has would pair the two by name. Every gate of the
    # new netlist that is neither a register nor a clock gate nor a macro
    # gets a prefix, so that gates pair by function alone.
    for name, (master, connections, _) in new.items():
        if PLAIN_FLOP.match(master) or master.startswith(('ICG', 'DFF', 'SDF', 'fakeram')):
            continue
        renames[name] = args.gate_prefix + name

    # CLOCK GATES
    # Synthesis ties the test enable of inferred clock gates low; the layout
    # opens every gate on scan_en.
    gates = 0
    for name, (master, connections, _) in new.items():
        if master.startswith('ICG') and connections.get('SE') != args.scan_en:
            edits[name] = (master, dict(connections, SE=args.scan_en))
            gates += 1
    report.append(f'clock gates opened on {args.scan_en}: {gates}')

    # SPARES
    spare_cells = [(old[name][0], name, old[name][1]) for name in sorted(old) if name.startswith(args.spare_prefix)]
    spare_nets = sorted({net for _, _, connections in spare_cells for net in connections.values()})
    tie_cells = []
    for net in spare_nets:
        driver = old_driven.get(net)
        if driver and not driver[0].startswith(args.spare_prefix):
            tie_cells.append((old[driver[0]][0], driver[0], old[driver[0]][1]))

    # WRITE
    def instance_text(master, name, connections):
        pins = ',\n'.join(f'    .{pin}({verilog_name(net)})' for pin, net in connections.items())
        return f'  {master} {verilog_name(name)} (\n{pins}\n  );\n'

    pieces = []
    position = 0
    for name in new_order:
        master, connections, (start, end) = new[name]
        if name in edits or renames.get(name, name) != name:
            master, connections = edits.get(name, (master, connections))
            pieces.append(new_text[position:start])
            pieces.append(instance_text(master, renames.get(name, name), connections).rstrip('\n'))
            position = end
    tail = new_text[position:]
    end_index = tail.rindex('endmodule')
    pieces.append(tail[:end_index])
    declared = set(re.findall(r'^\s*wire\s+(?:\[[^\]]*\]\s*)?(\\\S+|\S+?)\s*;', new_text, re.M))
    declared = {clean(name) for name in declared}
    for net in spare_nets + [cell[2]['Y'] for cell in extra_cells]:
        if net not in declared:
            pieces.append(f'  wire {verilog_name(net)};\n')
    for master, name, connections in extra_cells + tie_cells + spare_cells:
        pieces.append(instance_text(master, name, connections))
    pieces.append(tail[end_index:])
    with open(args.out, 'w') as out:
        out.write(''.join(pieces))

    with open(args.tcl_out, 'w') as out:
        out.write('# Generated by scripts/eco_scan_netlist.py: new registers, their chain\n')
        out.write('# anchors and the registers that share their clock.\n')
        out.write('set eco_new_registers {\n')
        for name, anchor, port, clock in added:
            peers = ' '.join('{' + peer + '}' for peer in sorted(clock_peers[clock]))
            out.write(f'  {{{{{name}}} {{{anchor}}} {{{peers}}}}}\n')
        out.write('}\n')

    report.append(f'scan outputs driven from chain tails: {len(tails)}')
    report.append(f'inverters standing for the layout\'s inverted scan hops: {len(extra_cells)}')
    report.append(f'spare cells copied: {len(spare_cells)}, with {len(tie_cells)} tie cells')
    report.append('chains after: ' + ' '.join(str(lengths[port]) for port in sorted(lengths)))
    if max(lengths.values()) - min(lengths.values()) > 1:
        sys.exit('the chains differ by more than one flop')
    with open(args.report, 'w') as out:
        out.write('\n'.join(report) + '\n')
    print('\n'.join(report))


if __name__ == '__main__':
    main()
