#!/usr/bin/env python3
import argparse
import collections
import concurrent.futures
import os
import re
import subprocess
import sys
import tomllib

CORNERS = ["SS", "TT", "FF"]
CHECKS = ["ports", "outline", "sides", "feed", "timing", "sdc"]

# Pin sides of the specification, by name
SIDES = [
    ("north", re.compile(r"tsv_")),
    ("south", re.compile(r"(cc_|clk$|rst_n$)")),
    ("west", re.compile(r"(pm_credit|mc_|scan_)")),
]

# Feed grid of flow/pdn.tcl: nodes at the die centre plus half a pitch, plus
# whole pitches. The grid script moves each point onto the centre of its net's
# strap in the M7 pair next to the node, so a point may lie up to one
# VDD-to-VSS strap pitch (0.544 um strap and 0.096 um gap) from the node. The
# next pair is 4 um away.
FEED_PITCH = 40.0
FEED_REACH = 0.64

# Timing sample: inputs of each interface and outputs of each clock
SAMPLE_INPUTS = [
    "cc_pc0_cmd_valid", "cc_pc0_cmd_row[13]", "cc_pc1_cmd_op[0]", "cc_pc1_cmd_bank[3]",
    "cc_pc0_wdata_valid", "cc_pc0_wdata[0]", "cc_pc0_wdata[255]", "cc_pc1_wdata[128]",
    "pm_credit[0]", "pm_credit[1]",
    "mc_req", "mc_we", "mc_addr[0]", "mc_addr[11]", "mc_wdata[0]", "mc_wdata[31]",
]
SAMPLE_OUTPUTS = [
    "tsv_pc0_valid", "tsv_pc0_cmd[3]", "tsv_pc0_opnd[0]", "tsv_pc1_uop[31]", "tsv_pc1_opnd[287]",
    "mc_ack", "mc_rdata[0]", "mc_rdata[23]", "mc_rdata[30]",
]

parser = argparse.ArgumentParser()
parser.add_argument("--handoff", default="build/handoff")
parser.add_argument("--flow-dir", default="build/flow")
parser.add_argument("--def", dest="def_file", default=None)
parser.add_argument("--lef")
parser.add_argument("--netlist")
parser.add_argument("--feed-points")
parser.add_argument("--lib", action="append", default=[], metavar="CORNER=FILE",
                    help="Liberty view of one corner, instead of the one in --handoff")
parser.add_argument("--corners", nargs="+", default=CORNERS)
parser.add_argument("--checks", default=",".join(CHECKS))
# The model's setup and hold are tables over the input's transition, from flat
# timing with that transition at the port (flow/handoff.tcl). The wrapper's
# driver sees the port as one lumped capacitance and puts a slower edge on it
# than the flat wire's effective load does, which leaves up to 3 ps (the model
# pessimistic on setup, optimistic on hold) at the long-wire input
# pm_credit[1]. Before the tables, the sharp-edge scalars missed the driver's
# slew through that wire by up to 12 ps at SS; the tolerance was set for that
# and stands. Clock-to-output differs only by the load table's interpolation
# and the driver's effective load, about 1 ps.
parser.add_argument("--check-tolerance-ps", type=float, default=15.0)
parser.add_argument("--output-tolerance-ps", type=float, default=3.0)
parser.add_argument("--odb", default=None, help="database that the mode constraints are read on")
parser.add_argument("--signoff", default=None, help="sign-off configuration whose [[mode]] entries are compared")
parser.add_argument("--sdc", action="append", default=[], metavar="MODE=FILE",
                    help="constraints of one mode, instead of the one in --handoff")
parser.add_argument("--work", default=None)
parser.add_argument("--jobs", type=int, default=4)
args = parser.parse_args()

repo_dir = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
lef_path = args.lef or os.path.join(args.handoff, "pims.lef")
netlist_path = args.netlist or os.path.join(args.handoff, "pims.v")
feed_path = args.feed_points or os.path.join(args.handoff, "pims_feed_points.toml")
def_path = args.def_file or os.path.join(args.flow_dir, "7_eco.def")
odb_path = args.odb or os.path.splitext(def_path)[0] + ".odb"
signoff_path = args.signoff or os.path.join(repo_dir, "signoff/pims.toml")
work_dir = args.work or os.path.join(args.handoff, "views_check")
lib_paths = {corner: os.path.join(args.handoff, f"pims_{corner}.lib") for corner in args.corners}
for item in args.lib:
    corner, _, path = item.partition("=")
    lib_paths[corner] = path
sdc_paths = {}
for item in args.sdc:
    mode, _, path = item.partition("=")
    sdc_paths[mode] = path
checks = args.checks.split(",")
results = []


def report(name, passed, text, details=()):
    results.append((name, passed))
    print(f"VIEWS CHECK {name} {'PASS' if passed else 'FAIL'}: {text}")
    for line in details:
        print(f"  {line}")


def bus_of(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def group_bits(bits):
    """{bit name: direction} to {port: (direction, bit indices)}."""
    ports = {}
    for name, direction in bits.items():
        port, index = bus_of(name)
        entry = ports.setdefault(port, [set(), set()])
        entry[0].add(direction)
        if index is not None:
            entry[1].add(index)
    return {port: ("/".join(sorted(directions)), tuple(sorted(indices)))
            for port, (directions, indices) in ports.items()}


# LEF
def read_lef(path):
    macro = {"size": None, "pins": {}, "obs": set()}
    pin = None
    layer = None
    in_obs = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace(";", " ; ").split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if keyword == "MACRO":
                macro["name"] = words[1]
            elif keyword == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                pin = macro["pins"].setdefault(words[1], {"direction": None, "use": "SIGNAL", "shapes": []})
            elif keyword == "DIRECTION" and pin is not None:
                pin["direction"] = words[1].lower()
            elif keyword == "USE" and pin is not None:
                pin["use"] = words[1]
            elif keyword == "OBS":
                in_obs = True
            elif keyword == "LAYER":
                layer = words[1]
                if in_obs:
                    macro["obs"].add(layer)
            elif keyword in ("RECT", "POLYGON"):
                values = [float(word) for word in words[1:] if re.fullmatch(r"-?[\d.]+", word)]
                if keyword == "RECT" and words[1] == "MASK":
                    values = values[1:]
                if len(values) < 4 or len(values) % 2:
                    raise ValueError(f"{path}:{number}: unreadable {keyword}")
                xs, ys = values[0::2], values[1::2]
                if pin is not None and not in_obs:
                    pin["shapes"].append((layer, min(xs), min(ys), max(xs), max(ys)))
            elif keyword == "END" and len(words) > 1:
                if pin is not None and words[1] in macro["pins"]:
                    pin = None
                elif words[1] == "pims":
                    break
            elif keyword == "END" and in_obs and pin is None:
                in_obs = False
    if macro.get("name") != "pims" or macro["size"] is None:
        raise ValueError(f"{path}: no MACRO pims with a SIZE")
    for name, entry in macro["pins"].items():
        if entry["direction"] is None or not entry["shapes"]:
            raise ValueError(f"{path}: pin {name} has no direction or no shapes")
    return macro


# LIBERTY
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|\\\n|[{}():;,]|[^\s{}():;,"]+', re.S)


def liberty_groups(text):
    """Nested (name, args, attributes, groups) tuples of a Liberty file."""
    tokens = [token for token in TOKEN.findall(text) if not token.startswith("/*") and token != "\\\n"]
    position = 0

    def body():
        nonlocal position
        attributes, groups = {}, []
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                attributes[name] = tokens[position + 1].strip('"')
                position += 2
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
            elif tokens[position] == "(":
                close = tokens.index(")", position)
                values = [token.strip('"') for token in tokens[position + 1:close] if token != ","]
                position = close + 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    inner_attributes, inner_groups = body()
                    if tokens[position] != "}":
                        raise ValueError("unbalanced braces")
                    position += 1
                    groups.append((name, values, inner_attributes, inner_groups))
                else:
                    attributes.setdefault(name, values)
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
            else:
                raise ValueError(f"unexpected '{tokens[position]}' after '{name}'")
        return attributes, groups

    attributes, groups = body()
    if position != len(tokens):
        raise ValueError("text after the library group")
    return groups


def read_liberty(path):
    with open(path) as handle:
        groups = liberty_groups(handle.read())
    if len(groups) != 1 or groups[0][0] != "library":
        raise ValueError(f"{path}: no library group")
    _, _, _, library = groups[0]
    types = {}
    for name, values, attributes, _ in library:
        if name == "type":
            low, high = int(attributes["bit_from"]), int(attributes["bit_to"])
            types[values[0]] = tuple(range(min(low, high), max(low, high) + 1))
    cells = [group for group in library if group[0] == "cell" and group[1] == ["pims"]]
    if len(cells) != 1:
        raise ValueError(f"{path}: no cell pims")
    ports, timings, supplies = {}, {}, {}
    for name, values, attributes, inner in cells[0][3]:
        if name == "pg_pin":
            supplies[values[0]] = attributes.get("pg_type")
        elif name == "pin":
            ports[values[0]] = (attributes.get("direction"), ())
            timings[values[0]] = [group for group in inner if group[0] == "timing"]
        elif name == "bus":
            bus_type = attributes.get("bus_type")
            if bus_type not in types:
                raise ValueError(f"{path}: bus {values[0]} has no known bus_type")
            directions = {attributes.get("direction")}
            for pin_name, pin_values, pin_attributes, pin_inner in inner:
                if pin_name == "pin":
                    if bus_of(pin_values[0])[1] not in types[bus_type]:
                        raise ValueError(f"{path}: pin {pin_values[0]} lies outside its bus")
                    directions.add(pin_attributes.get("direction", attributes.get("direction")))
                    timings[pin_values[0]] = [group for group in pin_inner if group[0] == "timing"]
            ports[values[0]] = ("/".join(sorted(directions, key=str)), types[bus_type])
    for name, (direction, _) in ports.items():
        if not set(str(direction).split("/")) <= {"input", "output", "inout"}:
            raise ValueError(f"{path}: port {name} has no direction")
    return ports, timings, supplies


def clock_tree_paths(timings, clock):
    found = {}
    for _, _, attributes, inner in timings.get(clock, []):
        kind = attributes.get("timing_type", "")
        if kind.endswith("clock_tree_path"):
            for table, values, table_attributes, _ in inner:
                if table in ("cell_rise", "cell_fall"):
                    numbers = [float(value) for value in re.split(r"[\s,]+", " ".join(table_attributes["values"]))
                               if value]
                    found[f"{kind.split('_')[0]} {table.split('_')[1]}"] = max(numbers)
    return found


# NETLIST
def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"\bmodule\s+pims\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise ValueError(f"{path}: no module pims")
    header = {name.strip() for name in match.group(1).split(",")}
    ports = {}
    for statement in match.group(2).split(";"):
        declaration = re.fullmatch(r"\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.+?)\s*",
                                   statement, re.S)
        if not declaration:
            continue
        direction, high, low, names = declaration.groups()
        indices = () if high is None else tuple(range(min(int(high), int(low)), max(int(high), int(low)) + 1))
        for name in names.split(","):
            ports[name.strip()] = (direction, indices)
    if set(ports) != header:
        raise ValueError(f"{path}: the port list of module pims and its declarations differ")
    return ports


# DIE
def read_die(path):
    units = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                values = [float(value) for value in re.findall(r"-?\d+", line)]
                if units is None or len(values) < 4:
                    break
                xs, ys = values[0::2], values[1::2]
                return min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units
            elif line.startswith("COMPONENTS"):
                break
    raise ValueError(f"{path}: no UNITS and DIEAREA before COMPONENTS")


def compare_ports(views):
    names = sorted(set().union(*views.values()))
    problems = []
    for name in names:
        seen = {view: ports.get(name) for view, ports in views.items()}
        if len(set(seen.values())) > 1:
            described = ", ".join(f"{view} {describe(entry)}" for view, entry in seen.items())
            problems.append(f"{name}: {described}")
    return names, problems


def describe(entry):
    if entry is None:
        return "missing"
    direction, indices = entry
    return f"{direction} [{indices[-1]}:{indices[0]}]" if indices else direction


# TIMING
def run_timing(corner, view, environment):
    log = os.path.join(work_dir, f"{view}_{corner}.log")
    environment = dict(os.environ, CORNER=corner, FLOW_DIR=args.flow_dir, THREADS="1",
                       SAMPLE_INPUTS=" ".join(SAMPLE_INPUTS), SAMPLE_OUTPUTS=" ".join(SAMPLE_OUTPUTS),
                       **environment)
    command = ["sta", "-no_init", "-no_splash", "-exit", os.path.join(repo_dir, "scripts/check_views_timing.tcl")]
    with open(log, "w") as handle:
        status = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                timeout=1800).returncode
    figures = {}
    with open(log) as handle:
        for line in handle:
            if line.startswith("FIGURE "):
                _, kind, port, value = line.split()
                figures[(kind, port)] = None if value == "none" else float(value)
    if status or not figures:
        raise RuntimeError(f"sta ended with status {status} and {len(figures)} figures, see {log}")
    return figures


def write_wrapper(ports, path):
    names = sorted(ports)
    with open(path, "w") as handle:
        handle.write(f"module pims_receipt ({', '.join(names)});\n")
        for name in names:
            direction, indices = ports[name]
            width = f"[{indices[-1]}:{indices[0]}] " if indices else ""
            handle.write(f"  {direction} {width}{name};\n")
        connections = ",\n    ".join(f".{name}({name})" for name in names)
        handle.write(f"  pims block (\n    {connections});\nendmodule\n")


# CONSTRAINTS
SDC_SECTIONS = {
    "clocks": ["create_clock", "create_generated_clock", "set_propagated_clock", "set_clock_uncertainty",
               "set_clock_latency", "set_clock_transition", "set_clock_groups", "set_clock_sense", "set_sense"],
    "case analysis": ["set_case_analysis", "set_logic_zero", "set_logic_one", "set_logic_dc"],
    "port delays": ["set_input_delay", "set_output_delay"],
    "exceptions": ["set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path", "set_disable_timing",
                   "set_data_check"],
    "electrical": ["set_driving_cell", "set_drive", "set_load", "set_input_transition", "set_fanout_load",
                   "set_max_transition", "set_max_capacitance", "set_max_fanout", "set_port_fanout_number"],
    "derates": ["set_timing_derate"],
    "design": ["current_design", "set_operating_conditions", "set_wire_load_model", "set_wire_load_mode",
               "set_max_time_borrow", "set_min_pulse_width", "set_ideal_network", "set_ideal_latency",
               "set_ideal_transition", "set_units", "set_max_area"],
}
SECTION_OF = {command: section for section, commands in SDC_SECTIONS.items() for command in commands}
# Every mode of this block has these
SDC_REQUIRED = ["clocks", "port delays", "exceptions", "electrical", "derates"]
# Corner of the session that writes the hand-off SDC, where the port budgets pick their reference pins
SDC_CORNER = "SS"


def sdc_commands(path):
    """(line number, command) pairs of a written SDC, with continued lines joined."""
    commands, pending, start = [], "", None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not pending and (not line.strip() or line.lstrip().startswith("#")):
                continue
            start = start or number
            if line.endswith("\\"):
                pending += line[:-1] + " "
                continue
            commands.append((start, " ".join((pending + line).split())))
            pending, start = "", None
    if pending:
        raise ValueError(f"{path}: ends inside a continued line")
    return commands


def sdc_sections(path):
    """{section: Counter of commands} and the lines of no known command."""
    sections = {section: collections.Counter() for section in SDC_SECTIONS}
    unparsed = []
    for number, command in sdc_commands(path):
        section = SECTION_OF.get(command.split()[0])
        if section is None:
            unparsed.append(f"{os.path.basename(path)}:{number}: {command[:120]}")
        else:
            sections[section][command] += 1
    return sections, unparsed


def signoff_modes(path):
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    modes = config.get("mode")
    if not modes:
        raise ValueError(f"{path}: no [[mode]]")
    return [(mode["name"], mode["sdc"], {name: str(value) for name, value in mode.get("vars", {}).items()})
            for mode in modes]


def read_mode(mode, role, files, variables):
    """One openroad session: the SDC files on the database, written back by write_sdc."""
    out = os.path.join(work_dir, f"sdc_{mode}_{role}.sdc")
    log = os.path.join(work_dir, f"sdc_{mode}_{role}.log")
    environment = {name: value for name, value in os.environ.items() if name != "CORNERS"}
    environment.update(FLOW_DIR=os.path.abspath(args.flow_dir), THREADS="1", ODB=os.path.abspath(odb_path),
                       CORNER=SDC_CORNER,
                       SDC_FILES=" ".join(files), SDC_VARS=" ".join(variables), SDC_OUT=os.path.abspath(out),
                       **variables)
    command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit",
               os.path.join(repo_dir, "scripts/check_views_timing.tcl")]
    with open(log, "w") as handle:
        status = subprocess.run(command, cwd=repo_dir, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                timeout=1800).returncode
    cases, warnings, done = {}, [], False
    with open(log) as handle:
        for line in handle:
            if line.startswith("CASE "):
                _, port, value = line.split()
                cases[port] = value
            elif line.startswith("CONSTRAINTS READ"):
                done = True
            elif "[WARNING" in line or "[ERROR" in line or line.startswith("Error"):
                warnings.append(line.strip())
    if status or not done or not cases:
        raise RuntimeError(f"openroad ended with status {status} before the constraints were written, see {log}")
    sections, unparsed = sdc_sections(out)
    return sections, unparsed, cases, warnings


# READ THE VIEWS
views = {}
failures = {}
readers = [("pims.lef", lef_path, read_lef), ("pims.v", netlist_path, read_netlist)]
readers += [(os.path.basename(path), path, read_liberty) for corner, path in sorted(lib_paths.items())
            if corner in args.corners]
for label, path, reader in readers:
    try:
        views[label] = reader(path)
    except (OSError, ValueError, KeyError, IndexError) as error:
        failures[label] = f"{path}: {error}"
lef = views.get("pims.lef")
libraries = {corner: views.get(os.path.basename(lib_paths[corner])) for corner in args.corners}

# A. PORTS
if "ports" in checks:
    if failures:
        report("ports", False, "; ".join(failures.values()))
    else:
        signal_bits = {name: pin["direction"] for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
        port_views = {"pims.lef": group_bits(signal_bits), "pims.v": views["pims.v"]}
        for corner in args.corners:
            port_views[os.path.basename(lib_paths[corner])] = libraries[corner][0]
        names, problems = compare_ports(port_views)
        bits = sum(max(1, len(indices)) for _, indices in port_views["pims.v"].values())
        text = f"{len(names)} ports of {bits} bits in {', '.join(port_views)}"
        supplies = {name: {"POWER": "primary_power", "GROUND": "primary_ground"}[pin["use"]]
                    for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")}
        for corner in args.corners:
            if libraries[corner][2] != supplies:
                problems.append(f"supplies: pims.lef {supplies}, {os.path.basename(lib_paths[corner])} {libraries[corner][2]}")
        if problems:
            report("ports", False, f"{len(problems)} of {text} differ", problems[:10])
        else:
            report("ports", True, f"{text} agree in name, direction and width, supplies "
                                  f"{' '.join(sorted(supplies))} in the LEF and as Liberty pg_pins")

# B. OUTLINE AND SIDES
die = None
if "outline" in checks or "sides" in checks or "feed" in checks:
    try:
        die = read_die(def_path)
    except (OSError, ValueError) as error:
        failures["die"] = str(error)
if "outline" in checks:
    if lef is None or die is None:
        report("outline", False, failures.get("pims.lef") or failures.get("die"))
    else:
        width, height = die[2] - die[0], die[3] - die[1]
        missing = [f"M{level}" for level in range(1, 8) if f"M{level}" not in lef["obs"]]
        text = (f"SIZE {lef['size'][0]:.3f} x {lef['size'][1]:.3f} um, die of {os.path.basename(def_path)} "
                f"{width:.3f} x {height:.3f} um, obstructions on {'M1 to M7' if not missing else 'M1 to M7 but ' + ' '.join(missing)}")
        size_ok = abs(lef["size"][0] - width) < 0.0005 and abs(lef["size"][1] - height) < 0.0005
        report("outline", size_ok and not missing, text)

if "sides" in checks:
    if lef is None or die is None:
        report("sides", False, failures.get("pims.lef") or failures.get("die"))
    else:
        width, height = lef["size"]
        counts = {"north": 0, "south": 0, "west": 0, "east": 0}
        layers = {side: set() for side in counts}
        problems = []
        for name, pin in sorted(lef["pins"].items()):
            if pin["use"] in ("POWER", "GROUND"):
                continue
            expected = next((side for side, pattern in SIDES if pattern.match(name)), None)
            xs = [value for shape in pin["shapes"] for value in (shape[1], shape[3])]
            ys = [value for shape in pin["shapes"] for value in (shape[2], shape[4])]
            touched = {side for side, edge in (("west", min(xs) <= 0.0005), ("east", max(xs) >= width - 0.0005),
                                               ("south", min(ys) <= 0.0005), ("north", max(ys) >= height - 0.0005))
                       if edge}
            for side in touched:
                counts[side] += 1
                layers[side].update(shape[0] for shape in pin["shapes"])
            if expected is None or touched != {expected}:
                problems.append(f"{name}: on {' '.join(sorted(touched)) or 'no edge'}, specified {expected or 'nowhere'}")
        text = ", ".join(f"{side} {count}" + (f" on {' '.join(sorted(layers[side]))}" if layers[side] else "")
                         for side, count in counts.items())
        report("sides", not problems, f"signal pins {text}" + (f", {len(problems)} off their side" if problems else ""),
               problems[:10])

# C. FEED POINTS
if "feed" in checks:
    try:
        with open(feed_path, "rb") as handle:
            feed = tomllib.load(handle)
        sources = feed.get("power", feed)["sources"]
        points = {net: [(layer, float(x), float(y)) for layer, x, y in sources[net]] for net in ("VDD", "VSS")}
        if not points["VDD"] or not points["VSS"]:
            raise ValueError("no VDD or no VSS points")
    except (OSError, ValueError, KeyError, TypeError, tomllib.TOMLDecodeError) as error:
        points = None
        failures["feed"] = f"{feed_path}: {error}"
    if points is None or lef is None or die is None:
        report("feed", False, failures.get("feed") or failures.get("pims.lef") or failures.get("die"))
    else:
        centre_x, centre_y = (die[0] + die[2]) / 2, (die[1] + die[3]) / 2
        problems = []
        offsets = {"VDD": set(), "VSS": set()}
        parities = {"VDD": set(), "VSS": set()}
        for net, net_points in points.items():
            pin = lef["pins"].get(net)
            straps = [shape for shape in pin["shapes"] if shape[0] == "M7"] if pin else []
            if not pin or pin["use"] != ("POWER" if net == "VDD" else "GROUND") or not straps:
                problems.append(f"pims.lef has no {net} pin of USE {'POWER' if net == 'VDD' else 'GROUND'} on M7")
                continue
            for layer, x, y in net_points:
                column = round((x - centre_x - FEED_PITCH / 2) / FEED_PITCH)
                row = round((y - centre_y - FEED_PITCH / 2) / FEED_PITCH)
                node_x = centre_x + FEED_PITCH / 2 + column * FEED_PITCH
                node_y = centre_y + FEED_PITCH / 2 + row * FEED_PITCH
                offsets[net].add(round(x - node_x, 3))
                where = f"{net} ({x:.3f}, {y:.3f})"
                if layer != "M7":
                    problems.append(f"{where} is on {layer}")
                if abs(x - node_x) > FEED_REACH or abs(y - node_y) > 0.0005:
                    problems.append(f"{where} is {x - node_x:+.3f}, {y - node_y:+.3f} um from the node ({node_x:.3f}, {node_y:.3f})")
                else:
                    parities[net].add((row + column) % 2)
                if not any(left <= x <= right and bottom <= y <= top for _, left, bottom, right, top in straps):
                    problems.append(f"{where} lies on no M7 shape of pin {net}")
        if len(parities["VDD"]) > 1 or len(parities["VSS"]) > 1 or parities["VDD"] & parities["VSS"]:
            problems.append("VDD and VSS points do not alternate in a checkerboard")
        spread = ", ".join(f"{net} x {' '.join(f'{value:+.3f}' for value in sorted(values))}"
                           for net, values in offsets.items())
        text = (f"{len(points['VDD'])} VDD and {len(points['VSS'])} VSS points, grid of {FEED_PITCH:.3f} um "
                f"from the die centre ({centre_x:.3f}, {centre_y:.3f}), offsets from the nodes {spread} um "
                f"(at most {FEED_REACH} um)")
        report("feed", not problems, text + (f", {len(problems)} problems" if problems else ", each on its net's M7 pin"),
               problems[:10])

# D. TIMING
if "timing" in checks:
    os.makedirs(work_dir, exist_ok=True)
    jobs = {}
    wrapper = os.path.join(work_dir, "pims_receipt.v")
    if "pims.v" in views:
        write_wrapper(views["pims.v"], wrapper)
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for corner in args.corners:
            spef = os.path.join(args.handoff, f"pims_{corner}.spef")
            if libraries[corner] is None or "pims.v" not in views:
                continue
            jobs[corner] = (
                pool.submit(run_timing, corner, "model", {"MODEL": lib_paths[corner], "WRAPPER": wrapper}),
                pool.submit(run_timing, corner, "flat", {"NETLIST": netlist_path, "SPEF": spef}))
        for corner in args.corners:
            name = f"timing_{corner}"
            if corner not in jobs:
                report(name, False, failures.get(os.path.basename(lib_paths[corner])) or failures.get("pims.v"))
                continue
            try:
                model, flat = (job.result() for job in jobs[corner])
            except (OSError, RuntimeError, ValueError, subprocess.TimeoutExpired) as error:
                report(name, False, str(error))
                continue
            insertion = {clock: clock_tree_paths(libraries[corner][1], clock) for clock in ("clk", "mc_clk")}
            lines = []
            worst = {}
            problems = 0
            for kind, port in sorted(flat, key=lambda key: (key[0], SAMPLE_INPUTS.index(key[1]) if key[1] in SAMPLE_INPUTS
                                                            else SAMPLE_OUTPUTS.index(key[1]))):
                flat_value, model_value = flat[(kind, port)], model.get((kind, port))
                if flat_value is None or model_value is None:
                    problems += 1
                    lines.append(f"{kind:15} {port:18} model {model_value} flat {flat_value} FAIL")
                    continue
                difference = model_value - flat_value
                tolerance = args.output_tolerance_ps if kind == "clock_to_output" else args.check_tolerance_ps
                worst[kind] = max(worst.get(kind, 0.0), abs(difference))
                bad = abs(difference) > tolerance
                problems += bad
                lines.append(f"{kind:15} {port:18} model {model_value:7.1f} flat {flat_value:7.1f} "
                             f"difference {difference:+5.1f} ps{' FAIL' if bad else ''}")
            latency = "; ".join(f"{clock} " + ", ".join(f"{key} {value:.1f}" for key, value in sorted(values.items()))
                                for clock, values in insertion.items() if values) or "none"
            text = (f"{len(flat)} figures of {len(SAMPLE_INPUTS)} inputs and {len(SAMPLE_OUTPUTS)} outputs, "
                    f"worst difference setup {worst.get('setup', 0):.1f}, hold {worst.get('hold', 0):.1f} "
                    f"(tolerance {args.check_tolerance_ps:.0f}), clock-to-output {worst.get('clock_to_output', 0):.1f} "
                    f"(tolerance {args.output_tolerance_ps:.0f}) ps; clock tree paths in the model (ps): {latency}")
            report(name, problems == 0 and len(flat) == 2 * len(SAMPLE_INPUTS) + len(SAMPLE_OUTPUTS),
                   text + (f", {problems} off" if problems else ""),
                   sorted(lines, key=lambda line: not line.endswith("FAIL")))

# E. CONSTRAINTS OF EACH MODE
# The hand-off SDC of each mode and the committed constraints of that mode are
# each read on the final database, the committed ones as sign-off reads them,
# and both are written back by write_sdc. The two must agree command for
# command, and in the case value of every port.
if "sdc" in checks:
    os.makedirs(work_dir, exist_ok=True)
    try:
        modes = signoff_modes(signoff_path)
    except (OSError, ValueError, KeyError, TypeError, tomllib.TOMLDecodeError) as error:
        report("sdc", False, str(error))
        modes = []
    handoff_sdc = {mode: os.path.abspath(sdc_paths.get(mode, os.path.join(args.handoff, f"pims_{mode}.sdc")))
                   for mode, _, _ in modes}
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for mode, files, variables in modes:
            jobs[mode] = (pool.submit(read_mode, mode, "signoff", files, variables),
                          pool.submit(read_mode, mode, "handoff", [handoff_sdc[mode]], {}))
        for mode, files, variables in modes:
            name = f"sdc_{mode}"
            problems = []
            try:
                _, unparsed = sdc_sections(handoff_sdc[mode])
                problems += [f"unparsed: {line}" for line in unparsed]
                (reference, reference_unparsed, reference_cases, reference_warnings), \
                    (handoff, handoff_unparsed, handoff_cases, handoff_warnings) = (job.result() for job in jobs[mode])
            except (OSError, RuntimeError, ValueError, subprocess.TimeoutExpired) as error:
                report(name, False, str(error))
                continue
            problems += [f"unparsed after reading back: {line}" for line in reference_unparsed + handoff_unparsed]
            differing = [f"unparsed {len(problems)}"] if problems else []
            warned = [f"while reading the hand-off: {line}" for line in handoff_warnings if line not in reference_warnings]
            if warned:
                differing.append(f"warnings {len(warned)}")
                problems += warned
            empty = [f"{section}: none in sign-off's constraints" for section in SDC_REQUIRED if not reference[section]]
            if empty:
                differing.append(f"empty sections {len(empty)}")
                problems += empty
            cases = [f"case value of {port}: sign-off's {reference_cases.get(port, 'none')}, "
                     f"hand-off {handoff_cases.get(port, 'none')}"
                     for port in sorted(set(reference_cases) | set(handoff_cases))
                     if reference_cases.get(port) != handoff_cases.get(port)]
            if cases:
                differing.append(f"case values {len(cases)}")
                problems += cases[:4] + ([f"case values: {len(cases) - 4} more"] if len(cases) > 4 else [])
            for section in SDC_SECTIONS:
                expected, found = reference[section], handoff[section]
                if expected and not found:
                    problems.append(f"{section}: missing from the hand-off ({sum(expected.values())} in sign-off's)")
                    differing.append(section)
                    continue
                only = [f"{section}: only in sign-off's: {command[:220]}" for command in sorted((expected - found).elements())]
                only += [f"{section}: only in the hand-off: {command[:220]}" for command in sorted((found - expected).elements())]
                if only:
                    differing.append(f"{section} {len(only)}")
                    problems += only[:4] + ([f"{section}: {len(only) - 4} more"] if len(only) > 4 else [])
            held = ", ".join(f"{port} {value}" for port, value in sorted(reference_cases.items()) if value != "X")
            counts = ", ".join(f"{section} {sum(reference[section].values())}" for section in SDC_SECTIONS
                               if section != "design")
            text = (f"{os.path.basename(handoff_sdc[mode])} against {' '.join(files)} as sign-off reads it on "
                    f"{os.path.basename(odb_path)}, commands by section: {counts}; held by case analysis: "
                    f"{held or 'none'}")
            report(name, not problems,
                   text + (f"; differ: {', '.join(differing)}" if problems else "; all agree"),
                   problems[:20])

failed = [name for name, passed in results if not passed]
if failed or not results:
    print(f"VIEWS CHECK FAIL: {', '.join(failed) or 'nothing checked'}")
    sys.exit(1)
print(f"VIEWS CHECK PASS: {', '.join(name for name, _ in results)}")
