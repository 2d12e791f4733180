import argparse
import hashlib
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument('--frozen', required=True)
parser.add_argument('--eco', required=True)
parser.add_argument('--out', required=True)
args = parser.parse_args()


def wires(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    result = {}
    for net in block.getNets():
        if net.getSigType() in ('POWER', 'GROUND'):
            continue
        shapes = []
        layers = set()
        wire = net.getWire()
        if wire is not None:
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            path = odb.dbWirePath()
            path_shape = odb.dbWirePathShape()
            while paths.getNextPath(path):
                while paths.getNextShape(path_shape):
                    shape = path_shape.shape
                    if shape.isVia():
                        via = shape.getTechVia()
                        name = via.getName() if via is not None else shape.getVia().getName()
                        shapes.append(('via', name, path_shape.point.x(), path_shape.point.y()))
                        layers.add(name)
                    else:
                        layer = shape.getTechLayer().getName()
                        shapes.append((layer, shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
                        layers.add(layer)
        digest = hashlib.sha256(repr(sorted(shapes)).encode()).hexdigest()
        result[net.getName()] = (net.getSigType(), len(shapes), digest, layers)
    return result


frozen = wires(args.frozen)
eco = wires(args.eco)

clock_same = clock_total = 0
changed = []
added = []
removed = []
for name, (kind, count, digest, layers) in eco.items():
    if name not in frozen:
        added.append((name, layers))
        continue
    if kind == 'CLOCK':
        clock_total += 1
        clock_same += frozen[name][2] == digest
    if frozen[name][2] != digest:
        changed.append((name, kind, frozen[name][1], count, layers))
for name in frozen:
    if name not in eco:
        removed.append(name)

layers_used = set()
for _, layers in added:
    layers_used |= layers
for item in changed:
    layers_used |= item[4]

with open(args.out, 'w') as handle:
    handle.write(f'clock nets with the same wires: {clock_same} of {clock_total}\n')
    handle.write(f'nets with new wires: {len(added)}\n')
    handle.write(f'nets rerouted: {len(changed)}\n')
    handle.write(f'nets removed: {len(removed)}\n')
    handle.write(f'layers and vias of the new and rerouted wires: {" ".join(sorted(layers_used))}\n')
    for name, kind, before, after, layers in sorted(changed):
        handle.write(f'rerouted {name} {kind} {before} -> {after} shapes\n')
    for name, layers in sorted(added):
        handle.write(f'added {name}\n')
    for name in sorted(removed):
        handle.write(f'removed {name}\n')
print(''.join(open(args.out).readlines()[:5]).strip())
if clock_same != clock_total:
    print(f'ECO1 WIRES FAIL: {clock_total - clock_same} clock nets have new wires')
    sys.exit(1)
print(f'ECO1 WIRES PASS: every clock net keeps its wires ({clock_total} nets)')
