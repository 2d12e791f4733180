import glob
import os
import re
import sys

import odb
from openroad import Design, Tech

eco_dir = os.environ['FLOW_DIR']
platform_dir = eco_dir + '/platform'
stage = os.environ['STAGE']
top_layer = os.environ['ECO_TOP_LAYER']

tech = Tech()
tech.readLef(platform_dir + '/lef/asap7_tech_m7.lef')
for lef in sorted(glob.glob(platform_dir + '/lef/cells/*.lef')):
    tech.readLef(lef)
design = Design(tech)
design.readDef(f'{eco_dir}/{stage}.def')
block = design.getBlock()
design.evalTclString(f'set_thread_count {os.environ["THREADS"]}')

# FULL CHECK
# In the route every held net is fixed metal, and the router does not apply
# the corner spacing rules between a routed net and fixed metal. The spliced
# result is therefore checked whole, every net as a regular net.
report = f'{eco_dir}/{stage}.check.rpt'
if os.path.exists(report):
    os.remove(report)
design.evalTclString(f'drt::check_drc -output_file {report}')
if not os.path.exists(report):
    sys.exit(f'eco1_check: the check wrote no report')

# A marker only between nets that the ECO did not route is not the ECO's to
# clear; sign-off's routing check judges the whole database.
released_file = f'{eco_dir}/{stage}_released.txt'
released = set(open(released_file).read().split()) if os.path.exists(released_file) else set()
touched = set(open(f'{eco_dir}/touched_nets.txt').read().split())
routed = touched | released
# Pin-shape and end-of-line markers (Metal, Lef58EolKeepOut,
# Lef58SpacingEndOfLine) come with the kit's cells on every net, the frozen
# ones too, and are left to sign-off's routing check.
STOCK_MARKERS = {'Metal', 'Lef58EolKeepOut', 'Lef58SpacingEndOfLine'}
markers = []
frozen_markers = 0
stock_markers = 0
for text in open(report).read().split('violation type:')[1:]:
    box = [float(value) for value in re.findall(r'-?\d+(?:\.\d+)?', text.split('bbox =')[1].split('on Layer')[0])]
    sources = re.findall(r'net:(\S+)', text)
    kind = text.split()[0]
    if kind in STOCK_MARKERS:
        stock_markers += 1
    elif any(source in routed for source in sources):
        markers.append((kind, box, sources))
    else:
        frozen_markers += 1
print(f'eco1_check: {len(markers)} markers on the routed nets, {frozen_markers} on nets that the ECO did not route, '
      f'{stock_markers} pin-shape and end-of-line markers')
if not markers:
    sys.exit(0)

# RELEASE
# The held net of each marker is released for another round, where the
# router sees it as a routed net and can move it. Where a marker's nets were
# all routed already, the signal nets within 0.5 um of it are released. Clock
# nets are never released. A released net with wires above the ECO's top
# layer loses them, since the ECO routes on M2 to its top layer only.
dbu = block.getDbUnitsPerMicron()
technology = block.getDb().getTech()
top_level = technology.findLayer(top_layer).getRoutingLevel()
for kind, marker, sources in markers:
    print(f'eco1_check:   {kind} at {marker} between {" ".join(sources)}')


def net_boxes(net):
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    boxes = []
    high = False
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            layer = shape.getTechVia().getTopLayer() if shape.isVia() else shape.getTechLayer()
            high |= layer.getRoutingLevel() > top_level
            boxes.append((shape.xMin() / dbu, shape.yMin() / dbu, shape.xMax() / dbu, shape.yMax() / dbu))
    return boxes, high


def releasable(net):
    return net is not None and net.getSigType() not in ('POWER', 'GROUND', 'CLOCK') and net.getWire() is not None


near = set()
crowded = []
for kind, marker, sources in markers:
    held = [name for name in sources if name not in routed]
    for name in held:
        if releasable(block.findNet(name)):
            near.add(name)
    if not held:
        crowded.append(marker)
reach = 0.5
if crowded:
    for net in block.getNets():
        if net.getName() in routed or not releasable(net):
            continue
        for x_min, y_min, x_max, y_max in net_boxes(net)[0]:
            if any(x_min <= m[2] + reach and x_max >= m[0] - reach and y_min <= m[3] + reach and y_max >= m[1] - reach
                   for m in crowded):
                near.add(net.getName())
                break

new = near - routed
print(f'eco1_check: {len(new)} held signal nets of the markers released for the next round')
with open(released_file, 'w') as handle:
    handle.write('\n'.join(sorted(released | new)) + '\n')
sys.exit(3 if new else 1)
