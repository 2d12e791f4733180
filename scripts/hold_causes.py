#!/usr/bin/env python3
import collections
import csv
import os
import re
import sys

OUT = sys.argv[1] if len(sys.argv) > 1 else os.environ.get("OUT", "/tmp/hold_causes")
CORNERS = os.environ.get("CORNERS", "SS FF").split()
HOLD_MARGIN = 10.0
CLASSES = ["scan hop", "functional D", "SRAM input", "port path", "lockup latch"]
STAGES = ["tree", "global route", "ECO"]

NUMBER = r"(-?\d+\.\d+)"
STEP = re.compile(r"^\s*" + NUMBER + r"\s+" + NUMBER + r"\s(.*)$")
TOTAL = re.compile(r"^\s*" + NUMBER + r"\s+(data arrival time|data required time|slack)")
PIN = re.compile(r"^([v^]) (\S+) \(")


class ParseError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


# REPORT PARSING
def parse_path(block):
    header, _, body = block.partition("\n---")
    start = header.split()[0]
    launch_header, _, end_header = header.partition("Endpoint:")
    path = {
        "start": start,
        "end": end_header.split()[0],
        "from_port": "(input port" in launch_header,
        "to_port": "(output port" in end_header,
        "corner": re.search(r"Corner: (\S+)", header).group(1),
    }
    section = "launch"
    launch, capture = [], []
    terms = {}
    for line in body.split("\n"):
        total = TOTAL.match(line)
        if total:
            value, label = float(total.group(1)), total.group(2)
            if label == "data arrival time" and section == "launch":
                path["arrival"] = value
                section = "capture"
            elif label == "data required time" and section == "capture":
                path["required"] = value
                section = "done"
            elif label == "slack":
                path["slack"] = value
                path["slack_line"] = line
            continue
        step = STEP.match(line)
        if not step or section == "done":
            continue
        delta, time, text = float(step.group(1)), float(step.group(2)), step.group(3).strip()
        pin = PIN.match(text)
        if pin:
            entry = (pin.group(2), pin.group(1), time, line)
            (launch if section == "launch" else capture).append(entry)
        elif re.sub(r"^[v^] ", "", text) in ("input external delay", "output external delay", "clock uncertainty",
                      "clock reconvergence pessimism", "library hold time"):
            terms[re.sub(r"^[v^] ", "", text)] = (delta, time, len(launch if section == "launch" else capture), line)
        elif not text.startswith("clock "):
            raise ParseError("unknown report line: " + line)
    for key in ("arrival", "required", "slack"):
        if key not in path:
            raise ParseError("no %s for %s" % (key, path["end"]))

    # Launch side: clock path up to the launch pin, then the data path.
    if path["from_port"]:
        delta, time, index, _ = terms["input external delay"]
        path["launch_clock"] = launch[:index]
        path["launch_time"] = time
        path["input_delay"] = delta
        path["data"] = launch[index:]
    else:
        index = next(i for i, entry in enumerate(launch) if entry[0].startswith(start + "/"))
        path["launch_clock"] = launch[:index + 1]
        path["launch_time"] = launch[index][2]
        path["input_delay"] = 0.0
        path["data"] = launch[index + 1:]
    path["endpoint"] = launch[-1][0]
    path["data_delay"] = path["arrival"] - path["launch_time"]

    # Capture side: clock path up to the capture pin, then the check terms.
    path["capture_clock"] = capture
    path["capture_time"] = capture[-1][2] if capture else 0.0
    path["terms"] = terms
    path["uncertainty"] = terms.get("clock uncertainty", (0.0,))[0]
    path["crpr"] = terms.get("clock reconvergence pessimism", (0.0,))[0]
    if "library hold time" in terms:
        path["check"] = terms["library hold time"][0]
    elif "output external delay" in terms:
        path["check"] = terms["output external delay"][0]
    else:
        raise ParseError("no hold check term for " + path["endpoint"])
    rebuilt = path["capture_time"] + path["uncertainty"] + path["crpr"] + path["check"]
    if abs(rebuilt - path["required"]) > 0.01 or abs(path["arrival"] - path["required"] - path["slack"]) > 0.01:
        raise ParseError("terms do not add up for " + path["endpoint"])
    return path


def parse_report(name):
    with open(os.path.join(OUT, name)) as file:
        text = file.read()
    return [parse_path(block) for block in text.split("Startpoint: ")[1:]]


# DESIGN TABLES
masters, locations, clock_nets = {}, {}, {}
with open(os.path.join(OUT, "clock_pins.txt")) as file:
    for line in file:
        fields = line.split()
        if len(fields) != 6:
            continue
        name = plain(fields[0])
        masters[name] = fields[1]
        locations[name] = (float(fields[2]), float(fields[3]))
        clock_nets[name] = (plain(fields[4]), plain(fields[5]))

nominal = {}
with open(os.path.join(OUT, "nominal.txt")) as file:
    for line in file:
        fields = line.split()
        if len(fields) != 6:
            continue
        pin, corner, clock, mark, side, time = fields
        nominal[(pin, corner, mark, side)] = float(time)


def is_register(instance):
    return re.match(r"^(S?DFF|SDF|DHL|DLL|ASYNC)", masters.get(instance, "")) is not None


def classify(start, endpoint, from_port, to_port, through=()):
    start_instance = instance_of(start) if "/" in start else (start if start in masters else None)
    end_instance = instance_of(endpoint)
    pin = endpoint.rsplit("/", 1)[-1] if end_instance else endpoint
    names = [start_instance or "", end_instance or ""] + [instance_of(p) or "" for p in through]
    if any(name.startswith("scan_lockup") for name in names):
        return "lockup latch"
    if from_port or to_port or start_instance is None or end_instance is None:
        return "port path"
    if masters.get(end_instance) == "fakeram_256x64":
        return "SRAM input"
    if is_register(start_instance) and pin == "SI":
        return "scan hop"
    if is_register(start_instance) and pin == "D":
        return "functional D"
    source = "SRAM" if masters.get(start_instance) == "fakeram_256x64" else masters.get(start_instance, "?")
    return "other: %s to %s" % (source, re.sub(r"\[\d+\]", "", pin))


# SPLIT
# needed = margin - slack
#        = skew + OCV + uncertainty + (hold time - data delay) + margin
# skew: nominal capture arrival - nominal launch arrival - nominal CRPR
# OCV:  derated (capture - launch - CRPR) - skew
def common_pin(path):
    common = None
    for launch, capture in zip(path["launch_clock"], path["capture_clock"]):
        if launch[0] != capture[0]:
            break
        common = (launch, capture)
    return common


def nominal_time(pin, corner, mark, side):
    key = (pin, corner, mark, side)
    if key not in nominal:
        raise ParseError("no nominal arrival for %s %s %s %s" % key)
    return nominal[key]


def split(path):
    corner = path["corner"]
    if path["launch_clock"]:
        pin, mark = path["launch_clock"][-1][:2]
        launch_nominal = nominal_time(pin, corner, mark, "min") + path["input_delay"]
    else:
        launch_nominal = path["launch_time"]
    pin, mark = path["capture_clock"][-1][:2]
    capture_nominal = nominal_time(pin, corner, mark, "max")
    crpr_nominal = 0.0
    common = common_pin(path)
    if path["crpr"] != 0.0:
        if common is None:
            raise ParseError("CRPR without a common pin for " + path["endpoint"])
        pin, mark = common[0][:2]
        crpr_nominal = -(nominal_time(pin, corner, mark, "max") - nominal_time(pin, corner, mark, "min"))
        path["crpr_rebuilt"] = -(common[1][2] - common[0][2])
    path["launch_nominal"] = launch_nominal
    path["capture_nominal"] = capture_nominal
    path["crpr_nominal"] = crpr_nominal
    path["skew"] = capture_nominal - launch_nominal + crpr_nominal
    clock_derated = path["capture_time"] - path["launch_time"] + path["crpr"]
    path["ocv"] = clock_derated - path["skew"]
    path["intrinsic"] = path["check"] - path["data_delay"]
    path["needed"] = HOLD_MARGIN - path["slack"]
    path["closure"] = (path["skew"] + path["ocv"] + path["uncertainty"] + path["intrinsic"]
                       + HOLD_MARGIN - path["needed"])
    path["class"] = classify(path["start"], path["endpoint"], path["from_port"], path["to_port"],
                             [entry[0] for entry in path["data"]])
    path["same_leaf"] = ""
    path["distance"] = ""
    if path["class"] == "scan hop":
        launch_instance, capture_instance = path["start"], instance_of(path["endpoint"])
        path["same_leaf"] = clock_nets[launch_instance][0] == clock_nets[capture_instance][0]
        (x0, y0), (x1, y1) = locations[launch_instance], locations[capture_instance]
        path["distance"] = abs(x1 - x0) + abs(y1 - y0)
    return path


paths = []
for corner in CORNERS:
    for path in parse_report("hold_%s.rpt" % corner):
        if path["slack"] < HOLD_MARGIN:
            paths.append(split(path))

worst = {}
for path in paths:
    if path["endpoint"] not in worst or path["slack"] < worst[path["endpoint"]]["slack"]:
        worst[path["endpoint"]] = path

columns = ["corner", "endpoint", "startpoint", "class", "slack", "needed", "skew", "ocv", "uncertainty",
           "intrinsic", "hold_time", "data_delay", "launch_clock_pin", "capture_clock_pin", "same_leaf",
           "distance_um", "worst_corner"]
with open(os.path.join(OUT, "hold_endpoints.csv"), "w", newline="") as file:
    writer = csv.writer(file)
    writer.writerow(columns)
    for path in sorted(paths, key=lambda p: (p["slack"], p["endpoint"], p["corner"])):
        writer.writerow([path["corner"], path["endpoint"], path["start"], path["class"],
                         "%.3f" % path["slack"], "%.3f" % path["needed"], "%.3f" % path["skew"],
                         "%.3f" % path["ocv"], "%.3f" % path["uncertainty"], "%.3f" % path["intrinsic"],
                         "%.3f" % path["check"], "%.3f" % path["data_delay"],
                         path["launch_clock"][-1][0] if path["launch_clock"] else "",
                         path["capture_clock"][-1][0], path["same_leaf"],
                         "%.2f" % path["distance"] if path["distance"] != "" else "",
                         worst[path["endpoint"]] is path])

# HOLD CELLS
endpoint_slack, endpoint_start = {}, {}
with open(os.path.join(OUT, "endpoints.txt")) as file:
    for line in file:
        fields = line.split()
        if len(fields) == 3:
            endpoint_slack[fields[1]] = float(fields[2])
            endpoint_start[fields[1]] = fields[0]

stage_of = {}
cell_rows = []
with open(os.path.join(OUT, "hold_cells.txt")) as file:
    for line in file:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "4_cts":
            stage_of[fields[1]] = "tree"
        elif fields[0] == "5_1_grt":
            stage_of.setdefault(fields[1], "global route")
        else:
            cell_rows.append((fields[1], fields[2], fields[3] if len(fields) > 3 else ""))


def served_class(sinks):
    served = []
    for item in sinks.split(","):
        if "@" not in item:
            continue
        pin, depth = item.rsplit("@", 1)
        served.append((int(depth), plain(pin)))
    if not served:
        return None, None
    nearest = min(depth for depth, _ in served)
    pins = [pin for depth, pin in served if depth == nearest]
    timed = [pin for pin in pins if pin in endpoint_slack]
    if not timed:
        return "unmatched", pins[0]
    pin = min(timed, key=lambda p: endpoint_slack[p])
    if pin in worst:
        return worst[pin]["class"], pin
    start = endpoint_start[pin]
    return classify(start, pin, "/" not in start, "/" not in pin), pin


cell_counts = collections.defaultdict(collections.Counter)
master_counts = collections.Counter()
mixed = 0
unmatched = []
for name, master, sinks in cell_rows:
    stage = stage_of.get(name, "ECO")
    served, pin = served_class(sinks)
    if served is None or served == "unmatched":
        unmatched.append((name, sinks))
        served = "unmatched"
    classes = set()
    for item in sinks.split(","):
        if "@0" in item and plain(item.rsplit("@", 1)[0]) in endpoint_slack:
            entry = plain(item.rsplit("@", 1)[0])
            start = endpoint_start[entry]
            classes.add(worst[entry]["class"] if entry in worst else
                        classify(start, entry, "/" not in start, "/" not in entry))
    if len(classes) > 1:
        mixed += 1
    cell_counts[served][stage] += 1
    master_counts[master] += 1

# SUMMARY TABLES
def rst_table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(header[i]).ljust(widths[i]) for i in range(len(header))).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(row[i]).ljust(widths[i]) for i in range(len(header))).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def mean(values):
    return sum(values) / len(values) if values else 0.0


def share(group, key):
    total = sum(p["needed"] for p in group)
    return "%.0f%%" % (100.0 * sum(p[key] for p in group) / total) if total else "-"


classes = list(CLASSES)
for name in sorted(set(p["class"] for p in paths) | set(cell_counts)):
    if name not in classes:
        classes.append(name)

rows = []
for name in classes:
    group = [p for p in worst.values() if p["class"] == name]
    counts = cell_counts.get(name, collections.Counter())
    per_corner = [sum(1 for p in paths if p["class"] == name and p["corner"] == c) for c in CORNERS]
    rows.append([name, sum(counts.values()), counts["tree"], counts["global route"], counts["ECO"]]
                + per_corner
                + ["%.1f" % mean([p["needed"] for p in group]) if group else "-",
                   "%.1f" % max(p["needed"] for p in group) if group else "-",
                   share(group, "skew"), share(group, "ocv"), share(group, "uncertainty"),
                   share(group, "intrinsic"), "%.0f%%" % (100.0 * HOLD_MARGIN * len(group)
                                                          / sum(p["needed"] for p in group)) if group else "-"])
totals = [sum(row[i] for row in rows) for i in range(1, 5 + len(CORNERS))]
rows.append(["total"] + totals + ["%.1f" % mean([p["needed"] for p in worst.values()]),
                                  "%.1f" % max(p["needed"] for p in worst.values()),
                                  share(list(worst.values()), "skew"), share(list(worst.values()), "ocv"),
                                  share(list(worst.values()), "uncertainty"),
                                  share(list(worst.values()), "intrinsic"),
                                  "%.0f%%" % (100.0 * HOLD_MARGIN * len(worst)
                                              / sum(p["needed"] for p in worst.values()))])
header = ["Class", "Cells", "Tree", "GRT", "ECO"] + ["Viol. %s" % c for c in CORNERS] + \
    ["Mean need (ps)", "Worst need (ps)", "Skew", "OCV", "Uncert.", "Intrinsic", "Margin"]

component_rows = []
for name in classes:
    group = [p for p in worst.values() if p["class"] == name]
    if not group:
        continue
    component_rows.append([name, len(group)] + ["%.1f" % mean([p[key] for p in group])
                                                for key in ("needed", "skew", "ocv", "uncertainty", "intrinsic")]
                          + ["%.1f" % mean([p["check"] for p in group]), "%.1f" % mean([p["data_delay"] for p in group])])
component_header = ["Class", "Endpoints", "Need", "Skew", "OCV", "Uncert.", "Intrinsic", "Hold time", "Data delay"]

# Every hop of the chains in the design, with its tree-stage slack and the
# nominal skew between the two clock pins (mean of early and late arrival).
def middle(pin, corner):
    keys = [(pin, corner, "^", side) for side in ("min", "max")]
    if not all(key in nominal for key in keys):
        return None
    return sum(nominal[key] for key in keys) / 2


hops = []
for endpoint, start in endpoint_start.items():
    if not endpoint.endswith("/SI") or "/" not in start:
        continue
    launch_instance, capture_instance = instance_of(start), instance_of(endpoint)
    if not (is_register(launch_instance) and is_register(capture_instance)):
        continue
    if launch_instance.startswith("scan_lockup") or capture_instance.startswith("scan_lockup"):
        continue
    skews = []
    for corner in CORNERS:
        launch = middle(launch_instance + "/CLK", corner)
        capture = middle(capture_instance + "/CLK", corner)
        if launch is not None and capture is not None:
            skews.append(capture - launch)
    (x0, y0), (x1, y1) = locations[launch_instance], locations[capture_instance]
    hops.append({"same_leaf": clock_nets[launch_instance][0] == clock_nets[capture_instance][0],
                 "skew": skews, "distance": abs(x1 - x0) + abs(y1 - y0),
                 "violating": endpoint in worst, "endpoint": endpoint})

scan_rows = []
for label, same in (("same leaf", True), ("cross leaf", False)):
    every = [h for h in hops if h["same_leaf"] is same]
    group = [worst[h["endpoint"]] for h in every if h["violating"]]
    worst_skew = [max(h["skew"]) for h in every if h["skew"]]
    scan_rows.append([label, len(every), len(group),
                      "%.1f" % mean(worst_skew) if worst_skew else "-",
                      "%.1f" % mean([h["distance"] for h in every]) if every else "-",
                      "%.1f" % mean([p["skew"] for p in group]) if group else "-",
                      "%.1f" % mean([p["ocv"] for p in group]) if group else "-",
                      "%.1f" % mean([p["needed"] for p in group]) if group else "-",
                      "%.1f" % max(p["needed"] for p in group) if group else "-",
                      "%.1f" % mean([p["distance"] for p in group]) if group else "-"])
scan_header = ["Scan hop", "Hops", "Below margin", "Skew, all (ps)", "Distance, all (um)",
               "Skew (ps)", "OCV (ps)", "Need (ps)", "Worst need (ps)", "Distance (um)"]

master_rows = [[master, count] for master, count in master_counts.most_common()]

with open(os.path.join(OUT, "table.rst"), "w") as file:
    file.write(rst_table(header, rows) + "\n\n")
    file.write(rst_table(component_header, component_rows) + "\n\n")
    file.write(rst_table(scan_header, scan_rows) + "\n\n")
    file.write(rst_table(["Hold cell master", "Cells"], master_rows) + "\n")

# EXCERPTS
def excerpt(path):
    lines = ["%s, corner %s" % (path["class"], path["corner"]),
             "Startpoint: %s" % path["start"], "Endpoint: %s" % path["endpoint"]]
    if path["launch_clock"]:
        lines.append(path["launch_clock"][-1][3])
    if path["from_port"]:
        lines.append(path["terms"]["input external delay"][3])
    lines.append(path["capture_clock"][-1][3])
    for term in ("clock uncertainty", "clock reconvergence pessimism", "library hold time",
                 "output external delay"):
        if term in path["terms"]:
            lines.append(path["terms"][term][3])
    lines.append(path["slack_line"])
    lines.append("split (ps): skew %.1f, OCV %.1f, uncertainty %.1f, intrinsic %.1f (hold %.1f - data %.1f), "
                 "margin %.0f, needed %.1f"
                 % (path["skew"], path["ocv"], path["uncertainty"], path["intrinsic"], path["check"],
                    path["data_delay"], HOLD_MARGIN, path["needed"]))
    return "\n".join(lines)


excerpt_blocks = []
for name in classes:
    group = [p for p in worst.values() if p["class"] == name]
    if group:
        excerpt_blocks.append(excerpt(min(group, key=lambda p: p["slack"])))
with open(os.path.join(OUT, "excerpts.txt"), "w") as file:
    file.write("\n\n".join(excerpt_blocks) + "\n")

# CHECKS
# Nominal arrivals and CRPR of the split against full reports timed without
# derates, and the closure of every split.
check_lines = []
for path in parse_report("nominal_check.rpt"):
    match = [p for p in paths if p["endpoint"] == path["endpoint"] and p["corner"] == path["corner"]
             and p["start"] == path["start"]]
    if not match:
        check_lines.append("no derated path for %s %s" % (path["corner"], path["endpoint"]))
        continue
    derated = match[0]
    check_lines.append(
        "%s %s: launch %.3f/%.3f capture %.3f/%.3f CRPR %.3f/%.3f (report/split), slack %.3f nominal, %.3f derated"
        % (path["corner"], path["endpoint"], path["launch_time"], derated["launch_nominal"],
           path["capture_time"], derated["capture_nominal"], path["crpr"], derated["crpr_nominal"],
           path["slack"], derated["slack"]))
closure = max(abs(p["closure"]) for p in paths)
crpr_error = max([abs(p["crpr_rebuilt"] - p["crpr"]) for p in paths if "crpr_rebuilt" in p] or [0.0])
check_lines.append("paths %d, endpoints %d, worst closure error %.4f ps, worst CRPR rebuild error %.4f ps"
                   % (len(paths), len(worst), closure, crpr_error))
commons = collections.Counter()
for path in worst.values():
    if path["from_port"] or path["to_port"]:
        continue
    common = common_pin(path)
    commons[common[0][0] if common else "none"] += 1
check_lines.append("common clock pins of the register paths: " +
                   ", ".join("%s %d" % item for item in commons.most_common(6)))
check_lines.append("hold cells %d, served pins of more than one class %d, unmatched %d"
                   % (len(cell_rows), mixed, len(unmatched)))
for name, sinks in unmatched[:10]:
    check_lines.append("unmatched %s %s" % (name, sinks[:200]))
with open(os.path.join(OUT, "checks.txt"), "w") as file:
    file.write("\n".join(check_lines) + "\n")

print(open(os.path.join(OUT, "table.rst")).read())
print("\n".join(check_lines))
