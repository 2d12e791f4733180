"""Writes the [frozen] table of the ECO's sign-off configuration."""
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument('--changes', required=True, help='swept cells and removed fill of the patch stage')
parser.add_argument('--wires', required=True, help='wire comparison of flow/eco1_wires.py')
parser.add_argument('--start', required=True)
parser.add_argument('--top-layer', required=True, help="the ECO route's top layer")
parser.add_argument('--out', required=True)
args = parser.parse_args()

swept = []
fill = []
for line in open(args.changes):
    kind, name = line.split()[:2]
    (swept if kind == 'swept' else fill).append(name.replace('\\', ''))

used = set()
for line in open(args.wires):
    if line.startswith('layers and vias of the new and rerouted wires:'):
        used = set(line.split(':', 1)[1].split())
# The new wires must stay at or below the route's top layer.
top = int(args.top_layer[1:])
for name in used:
    match = re.match(r'(?:M(\d)|VIA(\d)(\d))$', name)
    if match is None:
        raise SystemExit(f'eco1_frozen: unknown layer or via {name}')
    if max(int(level) for level in match.groups() if level) > top:
        raise SystemExit(f'eco1_frozen: the patch has wires on {name}, above {args.top_layer}')
names = ', '.join(f'"{name}"' for name in swept)
with open(args.out, 'w') as handle:
    handle.write(f'''[frozen]
start = "{args.start}"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [{names}]
reason = "the {len(swept)} gates of the frozen cones that drove only the changed registers are swept; the {len(fill)} fill cells that made room for the copied cones are not counted by the placement item"
''')
print(f'eco1_frozen: {len(swept)} swept cells, {len(fill)} fill cells replaced, patch wires on {" ".join(sorted(used))}')
