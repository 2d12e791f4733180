# Run by openroad -python: routed wire length of clock and signal nets on each
# layer, and the clock's share of the M6 and M7 track length.
import glob
import sys

import odb
from openroad import Design, Tech

if len(sys.argv) != 3:
    print("usage: openroad -python scripts/clock_layers.py PLATFORM_DIR ODB")
    sys.exit(1)
platform, database = sys.argv[1:]

tech = Tech()
tech.readLef(f"{platform}/lef/asap7_tech_m7.lef")
for lef in sorted(glob.glob(f"{platform}/lef/cells/*.lef")):
    tech.readLef(lef)
design = Design(tech)
design.readDb(database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

# WIRE LENGTH BY LAYER
clock = {}
signal = {}
routed = 0
for net in block.getNets():
    wire = net.getWire()
    if wire is None:
        continue
    routed += 1
    lengths = clock if net.getSigType() == "CLOCK" else signal
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    previous = None
    while True:
        step = decoder.next()
        if step == odb.dbWireDecoder.END_DECODE:
            break
        if step in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                    odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer().getName()
            previous = None
        elif step == odb.dbWireDecoder.TECH_VIA:
            layer = decoder.getTechVia().getTopLayer().getName()
        elif step == odb.dbWireDecoder.VIA:
            layer = decoder.getVia().getTopLayer().getName()
        elif step in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            x, y = decoder.getPoint()[:2]
            if previous is not None and layer is not None:
                lengths[layer] = lengths.get(layer, 0.0) + (abs(x - previous[0]) + abs(y - previous[1])) / dbu
            previous = (x, y)
if routed == 0:
    print("CLOCK LAYERS FAIL: the database holds no routed wire")
    sys.exit(1)

# TRACK LENGTH OF M6 AND M7
# A layer's track length is its track count across the die times the die's
# extent along the layer's direction.
die = block.getDieArea()
width = die.dx() / dbu
height = die.dy() / dbu
print(f"die {width:.2f} x {height:.2f} um, {routed} routed nets")
for name in ["M2", "M3", "M4", "M5", "M6", "M7"]:
    line = f"{name} clock {clock.get(name, 0.0):.1f} um, signal {signal.get(name, 0.0):.1f} um"
    if name in ("M6", "M7"):
        layer = block.getTech().findLayer(name)
        pitch = layer.getPitch() / dbu
        horizontal = layer.getDirection() == "HORIZONTAL"
        tracks = (height if horizontal else width) / pitch
        track_length = tracks * (width if horizontal else height)
        share = 100.0 * clock.get(name, 0.0) / track_length
        line += f", {share:.3f}% of {track_length:.0f} um of tracks at {pitch:.3f} um"
        print(f"FIGURE clock_{name}_track_pct {share:.3f}")
    print(line)
