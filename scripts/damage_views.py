#!/usr/bin/env python3
import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--handoff", default="build/handoff")
parser.add_argument("--out", required=True)
parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
args = parser.parse_args()


def read(name):
    with open(os.path.join(args.handoff, name)) as handle:
        return handle.read()


def write(name, original, damaged):
    if damaged == original:
        sys.exit(f"damage_views: {name} came out unchanged")
    with open(os.path.join(args.out, name), "w") as handle:
        handle.write(damaged)
    print(f"{os.path.join(args.out, name)}")


def pin_block(text, opening, closing):
    start = text.index(opening)
    return start, text.index(closing, start)


os.makedirs(args.out, exist_ok=True)

# LEF
# A north pin mirrored onto the south edge, a wider outline, and the VDD strap
# under the first VDD feed point taken out of the supply pin.
lef = read("pims.lef")
width, height = (float(value) for value in re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", lef).groups())
start, end = pin_block(lef, "PIN tsv_pc0_valid\n", "END tsv_pc0_valid\n")
mirrored = re.sub(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)",
                  lambda match: f"RECT  {match[1]} {height - float(match[4]):.3f} {match[3]} {height - float(match[2]):.3f}",
                  lef[start:end])
write("lef_side.lef", lef, lef[:start] + mirrored + lef[end:])
write("lef_size.lef", lef, re.sub(r"SIZE\s+\S+\s+BY", f"SIZE {width + 2.0:.3f} BY", lef, count=1))

feed = read("pims_feed_points.toml")
point = re.search(r'sources\.VDD\s*=\s*\[\["M7",\s*([-\d.]+),\s*([-\d.]+)\]', feed)
x, y = float(point[1]), float(point[2])
start, end = pin_block(lef, "PIN VDD\n", "END VDD\n")
kept = []
for line in lef[start:end].splitlines(keepends=True):
    rect = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line)
    if rect and float(rect[1]) <= x <= float(rect[3]) and float(rect[2]) <= y <= float(rect[4]):
        continue
    kept.append(line)
write("lef_supply.lef", lef, lef[:start] + "".join(kept) + lef[end:])

# NETLIST
# The register-port request renamed throughout.
netlist = read("pims.v")
write("netlist_port.v", netlist, re.sub(r"\bmc_req\b", "mc_request", netlist))

# FEED POINTS
# The first VDD point 3 um east, off its node and its strap.
write("feed_off_grid.toml", feed, feed[:point.start(1)] + f"{x + 3.0:.3f}" + feed[point.end(1):])

# LIBERTY
# A register-port input turned into an output, and the setup of a channel
# command input 50 ps later at every input transition of its table.
for corner in args.corners:
    library = read(f"pims_{corner}.lib")
    write(f"lib_port_{corner}.lib", library,
          re.sub(r'(pin\("mc_we"\) \{\s*direction : )input', r"\1output", library, count=1))
    start, end = pin_block(library, 'pin("cc_pc0_cmd_valid") {', "\n    pin(")
    setup = library.index("timing_type : setup_rising;", start, end)
    close = library.index("\n      }", setup)
    shifted = re.sub(r'values\("([-\d., ]+)"\)',
                     lambda match: 'values("' + ", ".join(f"{float(value) + 50.0:.5f}" for value in match[1].split(",")) + '")',
                     library[setup:close])
    write(f"lib_arc_{corner}.lib", library, library[:setup] + shifted + library[close:])

# CONSTRAINTS
# func without the case analysis that holds scan_en low, shift without its
# first false path, and shift with a command that is no constraint.
func_sdc = read("pims_func.sdc")
write("sdc_case_func.sdc", func_sdc, re.sub(r"^set_case_analysis 0 \[get_ports \{scan_en\}\]\n", "", func_sdc,
                                            count=1, flags=re.M))
shift_sdc = read("pims_shift.sdc")
write("sdc_exception_shift.sdc", shift_sdc, re.sub(r"^set_false_path (?:.*\\\n)*.*\n", "", shift_sdc, count=1, flags=re.M))
write("sdc_command_shift.sdc", shift_sdc, shift_sdc + "puts \"shift constraints read\"\n")
