"""Fan-in cones of the ECO's changed registers in the patched netlist."""
import argparse
import glob
import json
import re
import sys

SEQUENTIAL = re.compile(r'^(DFF|SDF|DHL|DLL|ICG|fakeram|ASYNC)')
INSTANCE = re.compile(r'^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\);\s*$', re.S)


def pin_directions(lef_files):
    directions = {}
    for path in lef_files:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == 'MACRO':
                macro = words[1]
            elif words[0] == 'PIN' and macro:
                pin = words[1]
            elif words[0] == 'DIRECTION' and macro and pin:
                directions[(macro, pin)] = words[1]
    return directions


def unescape(name):
    return name[1:] if name.startswith('\\') else name


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(');') + 2:]
    ports = set()
    for kind, rng, names in re.findall(r'^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(.*?);', body, re.M):
        for name in names.split(','):
            name = unescape(name.strip())
            if rng:
                high, low = map(int, rng[1:-1].split(':'))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports.add(f'{name}[{bit}]')
            else:
                ports.add(name)
    instances = {}
    for statement in body.split(';\n'):
        statement = statement.strip()
        if not statement or statement.split()[0] in ('wire', 'input', 'output', 'inout', 'assign', 'endmodule', 'module'):
            continue
        match = INSTANCE.match(statement + ';')
        if not match:
            continue
        master, name, pins = match.groups()
        connections = {}
        for pin, net in re.findall(r'\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)', pins):
            if net.startswith('{'):
                bits = [unescape(bit.strip()) for bit in net[1:-1].split(',')]
                for index, bit in enumerate(reversed(bits)):
                    connections[f'{pin}[{index}]'] = bit
            else:
                connections[pin] = unescape(net.strip())
        instances[unescape(name)] = (master, connections)
    assigns = re.findall(r'^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;', body, re.M)
    return ports, instances, assigns


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--sink', nargs='+', required=True, help='INSTANCE/PIN patterns (regular expressions)')
    parser.add_argument('--frozen', help='netlist of the frozen design: its named nets bound the cones')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    directions = pin_directions([f for pattern in args.lef for f in glob.glob(pattern)])
    ports, instances, assigns = read_netlist(args.netlist)
    if assigns:
        sys.exit(f'eco1_cones: the netlist has {len(assigns)} assign statements, which this script does not follow')

    drivers = {}
    for name, (master, connections) in instances.items():
        for pin, net in connections.items():
            direction = directions.get((master, pin))
            if direction is None:
                sys.exit(f'eco1_cones: no direction for {master}/{pin}')
            if direction == 'OUTPUT':
                if net in drivers:
                    sys.exit(f'eco1_cones: {net} has two drivers')
                drivers[net] = (name, pin)

    sinks = []
    for pattern in args.sink:
        regex = re.compile(pattern)
        found = [(name, pin) for name, (master, connections) in instances.items()
                 for pin in connections if regex.fullmatch(f'{name}/{pin}')]
        if not found:
            sys.exit(f'eco1_cones: sink {pattern} matches nothing')
        sinks.extend(found)

    # A net that synthesis named after the RTL and that the frozen netlist
    # also has keeps its function, since only the patched lines differ.
    frozen_names = set()
    if args.frozen:
        _, frozen_instances, _ = read_netlist(args.frozen)
        for master, connections in frozen_instances.values():
            frozen_names.update(net for net in connections.values() if not re.fullmatch(r'_\d+_', net))

    # Walk back from each sink pin to register outputs, ports, ties and named nets.
    cone = {}
    boundary = {}
    sink_nets = {instances[name][1][pin] for name, pin in sinks}
    stack = list(sink_nets)
    while stack:
        net = stack.pop()
        if net in boundary:
            continue
        if net in frozen_names and net not in sink_nets:
            boundary[net] = {'net': net}
            continue
        if net in ports:
            boundary[net] = {'port': net}
            continue
        if net not in drivers:
            sys.exit(f'eco1_cones: {net} has no driver')
        name, pin = drivers[net]
        master, connections = instances[name]
        if SEQUENTIAL.match(master):
            boundary[net] = {'instance': name, 'pin': pin}
            continue
        if name in cone:
            continue
        cone[name] = {'master': master, 'connections': connections}
        for input_pin, input_net in connections.items():
            if directions[(master, input_pin)] == 'INPUT':
                stack.append(input_net)

    result = {
        'netlist': args.netlist,
        'sinks': [{'instance': name, 'pin': pin, 'net': instances[name][1][pin]} for name, pin in sinks],
        'cells': cone,
        'boundary': boundary,
    }
    json.dump(result, open(args.out, 'w'), indent=1, sort_keys=True)
    masters = {}
    for cell in cone.values():
        masters[cell['master']] = masters.get(cell['master'], 0) + 1
    print(f'eco1_cones: {len(sinks)} sink pins, {len(cone)} cells, {len(boundary)} boundary nets')
    for master, count in sorted(masters.items()):
        print(f'eco1_cones:   {count:3d} {master}')


if __name__ == '__main__':
    main()
