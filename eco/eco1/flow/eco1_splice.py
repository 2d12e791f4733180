"""Copies the routed entries of the touched nets into the patched DEF."""
import argparse
import re
import sys


def net_entries(text):
    start = text.index('\nNETS ')
    end = text.index('\nEND NETS', start)
    body = text[text.index('\n', start + 1) + 1:end + 1]
    entries = {}
    for match in re.finditer(r'^ *- (\S+) .*?;\n', body, re.S | re.M):
        entries[match.group(1)] = match.group(0)
    return start, end, entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--patched', required=True)
    parser.add_argument('--routed', required=True)
    parser.add_argument('--nets', required=True, help='every net routed in the scratch session')
    parser.add_argument('--touched', required=True, help='nets whose pins changed, unrouted in the patched DEF')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    routed_nets = open(args.nets).read().split()
    touched = set(open(args.touched).read().split())
    patched = open(args.patched).read()
    routed = open(args.routed).read()
    _, _, routed_entries = net_entries(routed)
    start, end, patched_entries = net_entries(patched)

    spliced = 0
    for name in routed_nets:
        if name not in patched_entries:
            sys.exit(f'eco1_splice: {name} is not in {args.patched}')
        if name not in routed_entries:
            sys.exit(f'eco1_splice: {name} is not a regular net of {args.routed}')
        if name in touched and '+ ROUTED' in patched_entries[name]:
            sys.exit(f'eco1_splice: {name} is already routed in {args.patched}')
        if '+ ROUTED' not in routed_entries[name] and routed_entries[name].count('( ') > 1:
            sys.exit(f'eco1_splice: {name} has no wires in {args.routed}')
        patched_entries[name] = routed_entries[name]
        spliced += 1

    header = patched[:patched.index('\n', start + 1) + 1]
    footer = patched[end + 1:]
    with open(args.out, 'w') as handle:
        handle.write(header)
        handle.write(''.join(patched_entries.values()))
        handle.write(footer)
    print(f'eco1_splice: {spliced} nets copied from {args.routed}')


if __name__ == '__main__':
    main()
