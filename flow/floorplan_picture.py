import argparse
import glob
import re
import tomllib

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--platform", required=True)
parser.add_argument("--sources", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=800)
args = parser.parse_args()

# CELL SIZES
sizes = {}
for lef in glob.glob(f"{args.platform}/lef/cells/*.lef"):
    master = None
    for line in open(lef):
        words = line.split()
        if words[:1] == ["MACRO"]:
            master = words[1]
        elif words[:1] == ["SIZE"] and master:
            sizes[master] = (float(words[1]), float(words[3]))

# DEF
text = open(args.def_file).read()
dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
x0, y0, x1, y1 = (float(v) / dbu for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups())
die_width, die_height = x1 - x0, y1 - y0

components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
macros = []
cells = []
for match in re.finditer(r"- (\S+) (\S+)(.*?);", components, re.S):
    master = match.group(2)
    placed = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", match.group(3))
    if not placed or master not in sizes or master.startswith(("TAPCELL", "FILLER")):
        continue
    width, height = sizes[master]
    if placed.group(3) in ("R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    x, y = float(placed.group(1)) / dbu, float(placed.group(2)) / dbu
    if master.startswith("fakeram"):
        macros.append((match.group(1), master, x, y, width, height))
    else:
        cells.append((x, y, width, height))

pins = []
block = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
for match in re.finditer(r"- (\S+) \+ NET \S+(.*?);", block, re.S):
    if re.search(r"\+ USE (?:POWER|GROUND)", match.group(2)):
        continue
    placed = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", match.group(2))
    if not placed:
        raise SystemExit(f"picture: pin {match.group(1)} is not placed")
    x, y = float(placed.group(1)) / dbu, float(placed.group(2)) / dbu
    gaps = {"north": y1 - y, "south": y - y0, "west": x - x0, "east": x1 - x}
    pins.append((match.group(1), min(gaps, key=gaps.get), x, y))

with open(args.sources, "rb") as handle:
    feeds = tomllib.load(handle)["power"]["sources"]

# IMAGE GEOMETRY
# Margins are in pixels because the view draws text in a fixed pixel font.
left, right, top, bottom = 88, 8, 26, 64
scale = (args.width - left - right) / die_width
height_px = round(die_height * scale) + top + bottom
frame = db.DBox(x0 - left / scale, y0 - bottom / scale, x1 + right / scale, y1 + top / scale)


def px(count):
    return count / scale


layout = db.Layout()
layout.dbu = 0.001
cell = layout.create_cell("floorplan")
styles = []


def layer(fill, frame_colour=None, hollow=False, line=1):
    index = layout.layer(len(styles) + 1, 0)
    styles.append((index, fill, frame_colour if frame_colour is not None else fill, hollow, line))
    return cell.shapes(index)


def box(shapes, left_um, bottom_um, right_um, top_um):
    shapes.insert(db.DBox(left_um, bottom_um, right_um, top_um))


def disc(shapes, x, y, radius):
    shapes.insert(db.DPolygon.ellipse(db.DBox(x - radius, y - radius, x + radius, y + radius), 32))


def label(shapes, string, x, y, halign=db.Text.HAlignCenter, valign=db.Text.VAlignCenter):
    shape = db.DText(string, db.DTrans(x, y))
    shape.halign = halign
    shape.valign = valign
    shapes.insert(shape)


# STANDARD-CELL DENSITY
# Cell area is binned per pixel and blurred twice with a 9 pixel box before
# it is quantised into a few tints, so the picture shows placement density
# rather than single cells.
step = px(1)
columns, rows = int(die_width / step) + 1, int(die_height / step) + 1
area = [[0.0] * columns for _ in range(rows)]
for x, y, width, height in cells:
    column = min(int((x + width / 2 - x0) / step), columns - 1)
    row = min(int((y + height / 2 - y0) / step), rows - 1)
    area[row][column] += width * height / step ** 2


def blur(lines, radius):
    result = []
    for line in lines:
        sums = [0.0]
        for value in line:
            sums.append(sums[-1] + value)
        count = len(line)
        result.append([(sums[min(index + radius + 1, count)] - sums[max(index - radius, 0)]) / (2 * radius + 1)
                       for index in range(count)])
    return result


def transpose(lines):
    return [list(line) for line in zip(*lines)]


density = area
for _ in range(2):
    density = transpose(blur(transpose(blur(density, 4)), 4))

blank, full = (255, 255, 255), (200, 190, 168)
levels = [0.1, 0.25, 0.4, 0.55, 0.7, 0.85]
regions = [db.Region() for _ in levels]
for row in range(rows):
    for column in range(columns):
        value = density[row][column]
        if value < levels[0] / 2:
            continue
        level = min(range(len(levels)), key=lambda index: abs(levels[index] - value))
        left_um, bottom_um = x0 + column * step, y0 + row * step
        regions[level].insert(db.Box(round(left_um * 1000), round(bottom_um * 1000),
                                     round(min(left_um + step, x1) * 1000), round(min(bottom_um + step, y1) * 1000)))
tints = []
for level, region in zip(levels, regions):
    colour = tuple(round(a + (b - a) * level) for a, b in zip(blank, full))
    tints.append(layer(colour[0] << 16 | colour[1] << 8 | colour[2]))
    tints[-1].insert(region.merged())

# MACROS
macro_shapes = layer(0x9fb3d6, 0x3b4f78)
for name, master, x, y, width, height in macros:
    box(macro_shapes, x, y, x + width, y + height)

outline = layer(0, 0x000000, hollow=True)
box(outline, x0, y0, x1, y1)

# PINS
colours = {"tsv": 0xd97706, "cc": 0x2e8b3e, "clock": 0xc21878, "mc": 0x7048b0, "credit": 0x9a5b2e, "scan": 0x00838f}
pin_shapes = {key: layer(colour) for key, colour in colours.items()}
texts = {key: layer(colour) for key, colour in colours.items()}


def group(name):
    if name in ("clk", "rst_n"):
        return "clock"
    if name.startswith("pm_credit"):
        return "credit"
    return name.split("_")[0]


tick, depth = px(1.4), px(5)
spans = {}
for name, side, x, y in pins:
    key = group(name)
    if key not in colours:
        raise SystemExit(f"picture: pin {name} belongs to no pin group")
    if side == "north":
        box(pin_shapes[key], x - tick / 2, y1, x + tick / 2, y1 + depth)
    elif side == "south":
        box(pin_shapes[key], x - tick / 2, y0 - depth, x + tick / 2, y0)
    elif side == "west":
        box(pin_shapes[key], x0 - depth, y - tick / 2, x0, y + tick / 2)
    else:
        box(pin_shapes[key], x1, y - tick / 2, x1 + depth, y + tick / 2)
    part = name.split("_")[1] if key in ("tsv", "cc") else ""
    span = spans.setdefault((key, part), [x, x, y, y])
    span[:] = [min(span[0], x), max(span[1], x), min(span[2], y), max(span[3], y)]


def middle(key, part=""):
    left_x, right_x, bottom_y, top_y = spans[key, part]
    return (left_x + right_x) / 2, (bottom_y + top_y) / 2


for half in ("pc0", "pc1"):
    label(texts["tsv"], f"tsv_{half}_*  TSV outputs (north)", middle("tsv", half)[0], y1 + px(16))

# The south labels are pushed to the die corners to leave the middle for clk and rst_n.
south = y0 - px(15)
label(texts["cc"], "cc_pc0_* channel-controller inputs", spans["cc", "pc0"][0], south, db.Text.HAlignLeft)
label(texts["cc"], "cc_pc1_* channel-controller inputs", spans["cc", "pc1"][1], south, db.Text.HAlignRight)
label(texts["clock"], "clk rst_n", middle("clock")[0], south)

for key, string in (("mc", "mc_*"), ("credit", "pm_credit"), ("scan", "scan_*")):
    label(texts[key], string, x0 - px(8), middle(key)[1], db.Text.HAlignRight)

# FEED POINTS
rings = layer(0xffffff)
supplies = {"VDD": layer(0xd62728), "VSS": layer(0x1f4ed8)}
for net, points in feeds.items():
    for _, x, y in points:
        disc(rings, x, y, px(7))
        disc(supplies[net], x, y, px(5))

# HALVES
ink = layer(0x202020)
band = (max(y + height for _, _, _, y, _, height in macros) + y1) / 2
for half in ("pc0", "pc1"):
    xs = [x + width / 2 for name, _, x, _, width, _ in macros if name.startswith(f"u_{half}.")]
    for offset in (0, px(1)):
        label(ink, half.upper(), (min(xs) + max(xs)) / 2 + offset, band)

# LEGEND
legend = y0 - px(45)
swatch = px(12)
cursor = frame.left + px(8)
for shapes, string in ((macro_shapes, f"SRAM {macros[0][1]} ({len(macros)})"), (tints[2], "standard-cell density")):
    box(shapes, cursor, legend - swatch / 2, cursor + swatch, legend + swatch / 2)
    label(ink, string, cursor + swatch + px(6), legend, db.Text.HAlignLeft)
    cursor += swatch + px(6 + 8 * len(string) + 16)
for net in ("VDD", "VSS"):
    disc(rings, cursor + swatch / 2, legend, px(7))
    disc(supplies[net], cursor + swatch / 2, legend, px(5))
    cursor += swatch + px(2)
metals = "/".join(sorted({point[0] for points in feeds.values() for point in points}))
rows_um = sorted({point[2] for points in feeds.values() for point in points})
pitch = min(upper - lower for lower, upper in zip(rows_um, rows_um[1:]))
label(ink, f"VDD / VSS feed points ({metals}, {pitch:.0f} um grid)", cursor + px(4), legend, db.Text.HAlignLeft)

# RENDER
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-lazy-rendering", "false")
view.set_config("cell-box-visible", "false")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
view.clear_layers()
for number, fill, frame_colour, hollow, line in styles:
    info = layout.get_info(number)
    node = lay.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@1"
    node.fill_color = fill
    node.frame_color = frame_colour
    node.dither_pattern = 1 if hollow else 0
    node.width = line
    view.insert_layer(view.end_layers(), node)
view.max_hier_levels = 1
view.save_image_with_options(args.out, args.width, height_px, 0, 1, 0, frame, False)
print(f"picture: {args.out} {args.width}x{height_px}, {len(macros)} macros, {len(cells)} cells, "
      f"{len(pins)} pins, {sum(len(points) for points in feeds.values())} feed points")
