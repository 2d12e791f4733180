# Changsha-PIMS

Changsha-PIMS is the processing-in-memory command sequencer for one HBM channel
of a base die. It serves the channel's two pseudo-channels of 16 banks. In
single-bank mode it only watches the channel controller's commands; in
all-bank and all-bank PIM mode it owns the TSV command bus, broadcasts every
command to all 16 banks, staggers their activates against tFAW and a power
credit, and turns each host column command into one micro-op of a loaded
microkernel, with a 256-bit FP16 operand and 32 SEC-DED check bits. The block
is one flat level, `pims`, on ASAP7 with metal M1 to M7 only, at 800 MHz, with
18 `fakeram_256x64` macros.

![routed layout](runs/pims_routed.png)

## Targets

Sign-off figures from the whole run on the ECO database of the rebuild after
the staging and kernel-valid changes, which gave SIGNOFF PASS
(`runs/rebuild_staging_rules.rst`: RTL f9e1f47, flow 8b026c6, queue depth
16). The project's checks ran on the same database and its hand-off views.

| target | limit | measured | run |
|---|---|---|---|
| micro-ops per cycle, per pseudo-channel | at least 1.0 | 1.000 | bench `workload` |
| command to micro-op latency | at most 8 cycles | 7 | bench `workload` |
| core clock, SS 0.63 V 100 C, setup | 1.25 ns | +112.9 ps worst slack (func), +944.1 ps (shift) | signoff slack |
| hold, every corner and mode | no negative slack | +5.6 ps worst (FF), +12.1 ps at SS | signoff slack |
| port registers near the mean clock arrival | 62.5 ps | 29.4 ps | signoff clocks |
| clock slew | 60 ps | 39.0 ps | signoff clocks |
| slew, capacitance, fanout | Liberty and SDC limits | met | signoff electrical |
| static IR drop per rail, TT, 2.5 mW per SRAM | 3% | 2.81% (estimate: typical-only SRAM model) | signoff ir |
| M6 and M7 track share of the grid | report | 32.1% M6, 30.2% M7 | `make checks` |
| SLVT share of cells | at most 25% | 2.66% | `make checks` |
| standard-cell power, SB peak over full load | at most 15% | 5.72% | `make checks` (idle ratio) |
| outline | width twice the height | 267.84 x 136.08 um die | signoff placement |
| starting utilization | 53% | 53.0% at floorplan, 55.0% final | `make checks`, signoff placement |
| scan | 16 chains within 10% | 16 chains of 503 to 504 flops, flushed | `make checks` (scan shift) |
| GDS ceiling | nothing above M7 | no shape above M7 | `make checks` |
| DRC, LVS, routing | clean | pass, pass, 0 router violations | signoff drc, lvs, routing |
| coverage, mutants | 90%, 85% and 70% | 100% lines, 100% branches; 28 of 30, 20 of 20 | signoff coverage, mutants |
| cells | about 50,000 planned | 38,025 synthesized, 41,858 placed | signoff size, placement |

## Status

Signed off: the whole sign-off run on the ECO database ends SIGNOFF PASS, and
the project's checks pass on the same database. A clean checkout of 8bf3355
with an empty `build/` rebuilt every stage with `make eco handoff` and then
`make signoff`, which gave SIGNOFF PASS with the record check against
`runs/signoff.csv` (29 checks) and the same DEF as the stage runs. Its
`make checks` gave the same figures and passed. The SRAM figures are
estimates, because the kit gives the macro only a typical timing view and no
layout (its cells are empty in the GDS).

RTL freeze was declared at commit 8d05cfd. The RTL changed once since, at
f9e1f47, for three faults found by a second reading of the plan (R17, R19 and
R20 in `doc/design_review.rst`), each shown first by a failing directed test.

Open:
- The clk tree is the tree builder's, from the south-centre pin with
  measured branch balancing, not a trunk drawn along the centre line.
- Two mutants survive: the clock gate's test pin (power only) and the empty
  queue's head-tag load, which no test has shown and no proof has cleared.
- The hand-off views have not been accepted by the integration team.

## Building and testing

Tools: the `signoff` command (the project's sign-off), Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout, and
the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `make model`
also needs Debian's `rumur`, which it installs.

The test command, which CI runs, is:

    make ci

It runs `signoff run signoff/pims.toml --only lock,design,bench,coverage,mutants`,
the flow through global placement (`make ci-place`), the floorplan and scan
check, `signoff run --early` on the placed database, and the four-state
simulation of reset and the traffic after it. From a clean checkout with an
empty `build/` it took 20 minutes at commit c6d2c5e.

Other targets: `make sim` (the bench, `TEST=name` for one run), `make model`
(the Murphi models, outside CI), `make xcheck` (four-state reset simulation),
`make place`, `make gds` and `make handoff` (the flow), `make checks` (the
project's own checks on the final views) and `make signoff` (everything from
the sources to GDS, then the sign-off command and the checks). Build output
goes to `build/`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | bench, reference model, local simulation models |
| `model/` | Murphi models of the command protocol and the issue pipeline |
| `constraints/` | one SDC per mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, review table, integration notes |
| `runs/` | run table and records |
| `tests/` | the project's own check inputs |

The figures in this file come from the runs named in the table; the bench
figures also hold at the current commit.
