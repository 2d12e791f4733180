"""Writes the [frozen] table of the ECO's sign-off configuration."""
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument('--changes', required=True, help='swept cells and removed fill of the patch stage')
parser.add_argument('--wires', required=True, help='wire comparison of flow/eco1_wires.py')
parser.add_argument('--start', required=True)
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
metals = [f'M{index}' for index in range(1, 8)]
touched = {name for name in metals if name in used}
for via in used:
    match = re.match(r'VIA(\d)(\d)', via)
    if match:
        touched |= {f'M{match.group(1)}', f'M{match.group(2)}'}
held = [name for name in metals if name not in touched]
cuts = [f'V{index}' for index in range(1, 7) if f'M{index}' in held and f'M{index + 1}' in held]

names = ', '.join(f'"{name}"' for name in swept + fill)
with open(args.out, 'w') as handle:
    handle.write(f'''[frozen]
start = "{args.start}"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = [{", ".join(f'"{name}"' for name in held + cuts)}]
except = [{names}]
reason = "{len(swept)} gates of the frozen cones that drove only the changed registers are swept, and {len(fill)} fill cells make room for the copied cones; the patch's wires use {" ".join(sorted(touched))} only"
''')
print(f'eco1_frozen: {len(swept)} swept cells, {len(fill)} fill cells, held layers {" ".join(held + cuts)}')
