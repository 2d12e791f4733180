import glob
import os
import re
import sys

import odb
from openroad import Design, Tech

eco_dir = os.environ['FLOW_DIR']
platform_dir = eco_dir + '/platform'
threads = int(os.environ['THREADS'])
top_layer = os.environ['ECO_TOP_LAYER']
stage = os.environ['STAGE']
source = os.environ['SOURCE']

tech = Tech()
tech.readLef(platform_dir + '/lef/asap7_tech_m7.lef')
for lef in sorted(glob.glob(platform_dir + '/lef/cells/*.lef')):
    tech.readLef(lef)
design = Design(tech)
design.readDef(f'{eco_dir}/{source}.def')
block = design.getBlock()
design.evalTclString(f'set_thread_count {threads}')

touched = set(open(f'{eco_dir}/touched_nets.txt').read().split())
released_file = f'{eco_dir}/{stage}_released.txt'
released = set(open(released_file).read().split()) if os.path.exists(released_file) else set()
for name in released:
    net = block.findNet(name)
    if net.getSigType() == 'CLOCK':
        sys.exit(f'eco1_route: clock net {name} may not be released')
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
touched |= released

# HELD WIRES
# The router rips up any regular net near a conflict, clock nets included.
# Every net but the touched ones becomes special for this session, with its
# routed shapes as special wires, so the router sees them as fixed metal and
# routes only the touched nets. Their new wires are copied back afterwards.
held = 0
shapes = 0
for net in block.getNets():
    if net.getName() in touched:
        if net.getWire() is not None:
            sys.exit(f'eco1_route: touched net {net.getName()} still has wires')
        continue
    if net.isSpecial() or net.getSigType() in ('POWER', 'GROUND'):
        continue
    wire = net.getWire()
    if wire is None:
        if net.getITermCount() + net.getBTermCount() > 1:
            sys.exit(f'eco1_route: held net {net.getName()} has no wires')
        continue
    swire = odb.dbSWire_create(net, 'ROUTED')
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia()
                if via is None:
                    sys.exit(f'eco1_route: {net.getName()} has a block via, which this script does not copy')
                x, y = path_shape.point.x(), path_shape.point.y()
                odb.dbSBox_create(swire, via, x, y, 'NONE')
            else:
                odb.dbSBox_create(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(),
                                  shape.xMax(), shape.yMax(), 'NONE')
            shapes += 1
    odb.dbWire_destroy(wire)
    net.setSpecial()
    for iterm in net.getITerms():
        iterm.setSpecial()
    held += 1
print(f'eco1_route: {held} nets held as special wiring ({shapes} shapes), {len(touched)} nets to route')

# ROUTE
grt_adjustment = os.environ['GRT_ADJUSTMENT']
design.evalTclString(f'set_routing_layers -signal M2-{top_layer} -clock M4-{top_layer}')
design.evalTclString(f'set_global_routing_layer_adjustment M2-{top_layer} {grt_adjustment}')
design.evalTclString(f'global_route -guide_file {eco_dir}/{stage}.guide -verbose')
if os.path.exists(f'{eco_dir}/{stage}.drc.rpt'):
    os.remove(f'{eco_dir}/{stage}.drc.rpt')
design.evalTclString(
    f'detailed_route -output_drc {eco_dir}/{stage}.drc.rpt -output_maze {eco_dir}/{stage}.maze.log '
    f'-droute_end_iter {os.environ["DRT_END_ITERATION"]} -drc_report_iter_step 10 -verbose 1')

# RELEASE
# A marker that the router could not clear lies where a held wire blocks a
# touched net. The held signal nets near it are released for the next round;
# clock nets stay held.
markers = []
report = f'{eco_dir}/{stage}.drc.rpt'
for block_text in (open(report).read() if os.path.exists(report) else '').split('violation type:')[1:]:
    box = [float(v) for v in re.findall(r'-?\d+(?:\.\d+)?', block_text.split('bbox =')[1].split('on Layer')[0])]
    sources = re.findall(r'net:(\S+)', block_text)
    markers.append((block_text.split()[0], box, sources))
print(f'eco1_route: {len(markers)} markers left')
if markers:
    dbu = block.getDbUnitsPerMicron()
    reach = 1.0
    near = set()
    for net in block.getNets():
        if not net.isSpecial() or net.getSigType() in ('POWER', 'GROUND', 'CLOCK'):
            continue
        boxes = [box for swire in net.getSWires() for box in swire.getWires()]
        for box in boxes:
            x_min, y_min = box.xMin() / dbu, box.yMin() / dbu
            x_max, y_max = box.xMax() / dbu, box.yMax() / dbu
            for _, marker, _ in markers:
                if (x_min <= marker[2] + reach and x_max >= marker[0] - reach
                        and y_min <= marker[3] + reach and y_max >= marker[1] - reach):
                    near.add(net.getName())
    for kind, marker, sources in markers:
        print(f'eco1_route:   {kind} at {marker} between {" ".join(sources)}')
    new = near - released
    print(f'eco1_route: {len(new)} held signal nets near the markers released for the next round')
    with open(released_file, 'w') as handle:
        handle.write('\n'.join(sorted(released | new)) + '\n')
    sys.exit(3 if new else 1)

routed = 0
for name in touched:
    net = block.findNet(name)
    if net is not None and net.getITermCount() + net.getBTermCount() < 2:
        continue
    if net is None or net.getWire() is None:
        sys.exit(f'eco1_route: touched net {name} was not routed')
    routed += 1
print(f'eco1_route: {routed} nets routed')
design.evalTclString(f'write_def {eco_dir}/{stage}_scratch.def')
with open(f'{eco_dir}/{stage}_nets.txt', 'w') as handle:
    handle.write('\n'.join(sorted(touched)) + '\n')
