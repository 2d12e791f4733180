#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys

LIMIT_PCT = 15.0
ANNOTATED_MIN_PCT = 95.0

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True, help="netlist that the parasitics belong to, for sta")
parser.add_argument("--sim-netlist", required=True, help="the same netlist after gate_netlist.py, for Verilator")
parser.add_argument("--spef", required=True)
parser.add_argument("--sdc", required=True)
parser.add_argument("--cells", required=True, help="cell models from cell_models.py")
parser.add_argument("--models", nargs="*", default=[])
parser.add_argument("--idle-test", default="sb_peak")
parser.add_argument("--full-test", default="workload")
parser.add_argument("--period-ns", default="1.25")
parser.add_argument("--design", default="design.json", help="design description whose bench gives the activity")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(message):
    print(f"IDLE RATIO FAIL: {message}")
    sys.exit(1)


for path in [args.netlist, args.sim_netlist, args.spef, args.sdc, args.cells] + args.models:
    if not os.path.exists(path):
        fail(f"{path} is missing")
os.makedirs(args.out, exist_ok=True)
here = os.path.dirname(os.path.abspath(__file__))
root = os.path.dirname(here)

# SIMULATION
# The testbench runs unchanged inside pims_activity, which writes the VCD.
design = json.load(open(os.path.join(root, args.design)))
bench_files = [os.path.join(root, name) for name in design["bench"]["files"]]
package = os.path.join(root, "rtl", "pims_pkg.sv")
objects = os.path.join(args.out, "obj")
binary = os.path.join(objects, "pims_activity")
build_log = os.path.join(args.out, "build.log")
command = ["verilator", "--binary", "--timing", "--trace", "--trace-underscore",
           "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", str(args.threads), "--build-jobs", str(args.threads),
           "--top-module", "pims_activity", "--Mdir", objects, "-o", "pims_activity",
           package, args.cells] + args.models + [args.sim_netlist] + bench_files + \
          [os.path.join(here, "pims_activity.sv")]
print(f"building the netlist simulation ({build_log})", flush=True)
with open(build_log, "w") as log:
    if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
        fail(f"Verilator failed, see {build_log}")


def simulate(test):
    vcd = os.path.join(args.out, f"{test}.vcd")
    log_path = os.path.join(args.out, f"{test}.log")
    run = subprocess.run([binary, f"+test={test}", f"+vcd={vcd}", f"+period_ns={args.period_ns}"],
                         cwd=root, capture_output=True, text=True)
    output = run.stdout + run.stderr
    open(log_path, "w").write(output)
    lines = [line for line in output.splitlines() if not line.startswith(("- ", "ACTIVITY "))]
    if run.returncode != 0 or not lines or lines[-1] != "BENCH PASS" or "BENCH FAIL" in output:
        return test, None, f"run {test} did not end in BENCH PASS on the netlist, see {log_path}"
    start = re.search(r"^ACTIVITY START (\d+)", output, re.M)
    end = re.search(r"^ACTIVITY END (\d+)", output, re.M)
    if not start or not end or not os.path.exists(vcd):
        return test, None, f"run {test} wrote no activity window, see {log_path}"
    return test, (vcd, int(start.group(1)), int(end.group(1))), None


def power(test, vcd):
    report = os.path.join(args.out, f"{test}.power.json")
    log_path = os.path.join(args.out, f"{test}.power.log")
    if os.path.exists(report):
        os.remove(report)
    environment = dict(os.environ, NETLIST=args.netlist, SPEF=args.spef, SDC=args.sdc, VCD=vcd, REPORT=report)
    run = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit",
                          os.path.join(here, "power_groups.tcl")],
                         cwd=root, env=environment, capture_output=True, text=True)
    output = run.stdout + run.stderr
    open(log_path, "w").write(output)
    if run.returncode != 0 or not os.path.exists(report):
        return test, None, f"sta failed on {test}, see {log_path}"
    return test, (json.load(open(report)), output), None


tests = [args.full_test, args.idle_test]
windows = {}
with concurrent.futures.ThreadPoolExecutor(max_workers=min(2, args.threads)) as pool:
    for test, result, error in pool.map(simulate, tests):
        if error:
            fail(error)
        windows[test] = result

# POWER
results = {}
with concurrent.futures.ThreadPoolExecutor(max_workers=min(2, args.threads)) as pool:
    for test, result, error in pool.map(lambda test: power(test, windows[test][0]), tests):
        if error:
            fail(error)
        results[test] = result


def group_power(report, name):
    for key, value in report.items():
        if key.lower() == name:
            return float(value["total"])
    fail(f"no {name} group in the power report")


standard = {}
for test in tests:
    report, output = results[test]
    read = re.search(r"^vcd\s+(\d+)", output, re.M)
    missing = re.search(r"^unannotated\s+(\d+)", output, re.M)
    if not read or not missing:
        fail(f"no activity annotation summary in {args.out}/{test}.power.log")
    pins = int(read.group(1)) + int(missing.group(1))
    share = 100.0 * int(read.group(1)) / pins if pins else 0.0
    vcd, start, end = windows[test]
    total = group_power(report, "total")
    macro = group_power(report, "macro")
    pad = group_power(report, "pad")
    standard[test] = total - macro - pad
    print(f"{test}: window {start / 1000.0:.1f} to {end / 1000.0:.1f} ns, activity read on {share:.1f}% of "
          f"{pins} pins, total {total * 1e3:.3f} mW, macros {macro * 1e3:.3f} mW, "
          f"standard cells {standard[test] * 1e3:.3f} mW")
    if share < ANNOTATED_MIN_PCT:
        fail(f"the activity of {test} covers {share:.1f}% of the pins, {ANNOTATED_MIN_PCT:.0f}% needed")
if standard[args.full_test] <= 0.0:
    fail(f"no standard-cell power in {args.full_test}")

# RATIO
ratio = 100.0 * standard[args.idle_test] / standard[args.full_test]
print(f"corner TT (typical libraries, fakeram_256x64 typical view), parasitics {args.spef}")
print(f"FIGURE idle_{args.idle_test}_mw {standard[args.idle_test] * 1e3:.3f}")
print(f"FIGURE idle_{args.full_test}_mw {standard[args.full_test] * 1e3:.3f}")
print(f"FIGURE idle_ratio_pct {ratio:.2f}")
verdict = "PASS" if ratio <= LIMIT_PCT else "FAIL"
print(f"IDLE RATIO {verdict}: {args.idle_test} draws {ratio:.2f}% of the standard-cell power of "
      f"{args.full_test}, limit {LIMIT_PCT:.0f}%")
sys.exit(0 if verdict == "PASS" else 1)
