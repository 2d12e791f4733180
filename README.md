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

![floorplan](runs/pims_floorplan.png)

The picture shows the final layout without its wiring: the 18 SRAMs, the
standard-cell density, the pins on their sides and the M7 feed points. The
routed layout is in `runs/pims_routed.png`.

## Release 1.0

Release 1.0 is the design at commit 29cf129 (RTL f9e1f47, queue depth 16).
A clean checkout of 29cf129 with an empty `build/` rebuilt every stage with
`make signoff` (synthesis to GDS, the ECO, the hand-off views and their
receipt check), which gave SIGNOFF PASS with the record and rebuilt-view
checks (30 checks) and passed `make checks`. Then
`signoff run signoff/pims.toml --release` on the same build gave
SIGNOFF PASS (`runs/release_1_0.rst`). Later commits change only documents,
run records, a comment and one make dependency (`make handoff` also brings
the GDS up to date), none of which changes a built file. The figures below
come from that run. Figures through the SRAMs are estimates, because the kit
gives the macro only a typical timing view and no layout.

| target | limit | measured | run |
|---|---|---|---|
| micro-ops per cycle, per pseudo-channel | at least 1.0 | 1.000 | bench `workload` |
| command to micro-op latency | at most 8 cycles | 7 | bench `workload` |
| core clock, SS 0.63 V 100 C, setup | 1.25 ns | +112.9 ps worst slack (func), +944.1 ps (shift) | signoff slack |
| hold, every corner and mode | no negative slack | +5.6 ps worst (FF), +12.1 ps at SS | signoff slack |
| port registers near the mean clock arrival | 62.5 ps | 29.4 ps (`clk`), 2.1 ps (`mc_clk`) | signoff clocks |
| clock slew | 60 ps | 39.0 ps | signoff clocks |
| slew, capacitance, fanout | Liberty and SDC limits | met | signoff electrical |
| static IR drop per rail, TT, 2.5 mW per SRAM | 3% | 2.78% VDD, 2.81% VSS (estimate) | signoff ir |
| M6 and M7 track share of the grid | report | 32.1% M6, 30.2% M7 | `make checks` |
| SLVT share of cells | at most 25% | 2.66% | `make checks` |
| standard-cell power, SB peak over full load | at most 15% | 5.72% | `make checks` (idle ratio) |
| outline | width twice the height, at most 36,450 um2 | 267.84 x 136.08 um die, 36,448 um2 | signoff placement, goals |
| starting utilization | 53% | 53.0% at floorplan, 55.0% final | `make checks`, signoff placement |
| scan | 16 chains within 10% | 16 chains of 503 to 504 flops, flushed | `make checks` (scan shift) |
| GDS ceiling | nothing above M7 | no shape above M7 | `make checks` |
| DRC, LVS, routing | clean | pass, pass, 0 router violations | signoff drc, lvs, routing |
| coverage, mutants | 90%, 85% and 70% | 100% lines, 100% branches; 28 of 30, 20 of 20 | signoff coverage, mutants |
| cells | about 38,000 planned, at most 76,000 | 38,025 synthesized, 41,858 placed | signoff size, placement |
| hand-off views | ports, outline, feed points and timing agree | pass at SS, TT and FF; Liberty within 12.0 ps of flat timing | `make views-check` |

The planned size is about 38,000 synthesized cells. The first estimate was
about 50,000 instances; the count was then taken from the design itself with
its sizing parameter at the end of its range (queue depth 16). Synthesis
settings alone move the count by about half, so the ceiling is twice the
planned size. Nothing was added or cut to reach a number.

## Status

Signed off: the release run ends SIGNOFF PASS, also with `--release`, with
nothing in `signoff/pending` or `tb/pending`, and the project's checks pass
on the same build.

Closed in this release:
- The outline is held by a sign-off goal on the die area, and the register-port
  budgets name the data ports only.
- Of the two mutants that survive sign-off's mutant check, the empty queue's
  head-tag load is proved equivalent to the design (`make head-tag-proof`,
  k-induction in sby), and the clock gate's test-pin fault is caught by the
  clock-gate edge check (`make clock-gates`).
- The abstract LEF, the feed points and the three Liberty views are committed
  in `views/`, and a receipt check of the views runs with `make handoff`.

Open:
- The clk tree is the tree builder's, from the south-centre pin with branches
  balanced on timed latencies, not the trunk along the centre line that the
  plan drew. On the final database its insertion delay at SS is 318.0 to
  417.0 ps and its spread over every register clock pin 99.0 ps (clock-tree
  check with extracted parasitics; on the clock-tree database with estimated
  wires the earlier check read 475.6 ps and 92.2 ps). It needed 2,202 hold
  cells, 1,951 of them right after the tree. It stays as built for this
  release.
- Sign-off's mutant check still counts both mutants as survivors: its bench
  stays at the ports, where the clock-gate fault changes nothing, and its own
  equivalence analysis does not settle the head-tag mutant.
- The grid script's comment says VDD west of each feed column with the strap
  pair centred; as built, VSS is west and the pair sits 0.272 um west of the
  column. Every point still lies on its own rail's strap.
- The Liberty views are up to 12 ps optimistic on setup at a port with a
  long input wire (`pm_credit[1]` at SS), because the model takes a sharp
  edge at the port.
- The SRAM figures are estimates (typical-only view, empty layout).
- The hand-off views have not yet been accepted by the integration team.

## Building and testing

Tools: the `signoff` command (the project's sign-off), Yosys with
`read_slang`, OpenROAD and OpenSTA, SymbiYosys with Yices, Verilator 5,
Icarus Verilog, KLayout, and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`. `make model` also needs Debian's `rumur`, which it installs.

The test command, which CI runs, is:

    make ci

It runs `signoff run signoff/pims.toml --only lock,design,bench,coverage,mutants`,
the flow through global placement (`make ci-place`), the floorplan and scan
check, `signoff run --early` on the placed database, the four-state
simulation of reset and the traffic after it, the clock-gate edge check and
the head-tag proof. From a clean checkout with an empty `build/` it took
16 minutes at commit 04541f1.

Other targets: `make sim` (the bench, `TEST=name` for one run), `make model`
(the Murphi models, outside CI), `make xcheck` (four-state reset simulation),
`make place`, `make gds` and `make eco` (the flow), `make handoff` (the views
and their receipt check), `make views` (copies the views into `views/`),
`make checks` (the project's own checks on the final views, with
`make checks-selftest` and `make views-check-selftest` for their self-tests),
`make floorplan-picture` and `make signoff` (everything from the sources to
GDS, then the sign-off command and the checks). Build output goes to
`build/`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | bench, reference model, local simulation models |
| `model/` | Murphi models of the command protocol and the issue pipeline |
| `constraints/` | one SDC per mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `signoff/` | sign-off configuration and the locked limits |
| `views/` | committed hand-off views (abstract LEF, feed points, Liberty), generated by `make views` |
| `doc/` | specification, interface, review table, integration notes, project checks |
| `runs/` | run table, records and pictures |
| `tests/` | the project's own checks: four-state reset, clock-gate edges, head-tag proof |
| `scripts/` | the project's check scripts |
