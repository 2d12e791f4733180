# Changsha-PIMS

Release 1.1, commit 1bb91d0: SIGNOFF PASS from a clean `make signoff` and
from the release run on the same build (section Release 1.1 below). The
previous release is 1.0, commit 29cf129.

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

## Release 1.1

Release 1.1 is the design at commit 1bb91d0: release 1.0's RTL (f9e1f47,
queue depth 16), outline, pins and limits with a designed clock tree. A clean
checkout of 1bb91d0 with an empty `build/` ran
`make signoff SIGNOFF_ARGS=--record` once, uninterrupted (127.2 min at
8 threads): it rebuilt every stage from synthesis to GDS, the ECO and the
hand-off views with their receipt check, gave SIGNOFF PASS with the
committed views rebuilt byte for byte, and passed `make checks`; the record
file it wrote equals the committed `runs/signoff.csv`. Then
`signoff run signoff/pims.toml --release` on the same build gave
SIGNOFF PASS with 30 checks, the record among them, and
`make checks-selftest` and `make views-check-selftest` passed on that build
(`runs/release_1_1.rst`). The layout equals the one signed off earlier at
d0a3e87 (same final DEF); 1bb91d0 adds input-transition tables to the
Liberty views. Commits after 1bb91d0 change only documents. The figures
below come from that build.

An earlier build of 1.1, commit cc4495b, met every target but power
(12.659 mW); the leaf sizing and the Vt balance after routing are the third
attempt at that target, and the first two are in the run record.

The previous release, 1.0, is commit 29cf129. It rebuilds from a clean
checkout of that commit with an empty `build/` and `make signoff`
(`runs/release_1_0.rst`); nothing in release 1.1 changes what it builds.

The tree of 1.1 keeps scan hops inside one leaf (the chains are restitched
in tree order after the tree), takes about 80 ps out of the insertion delay
(SLVT clock cells, a buffer beside the `clk` pin, no pass-through root
buffer), clocks the SRAMs two stages below their gate, and balances the
branches on the legal placement. Each leaf takes the smallest buffer that
keeps its clock-pin slew within 50 ps at SS, and after routing the ECO
swaps the early parts of the tree to LVT cells of the same layout, which
balances the routed tree and saves internal power. Hold repair fell from
2,202 to 883 cells, and the standard cells draw 11.644 mW against 12.214 mW.
Figures through the SRAMs are estimates, because the kit gives the macro
only a typical timing view and no layout.

| target | limit | 1.1 | 1.0 | run |
|---|---|---|---|---|
| hold cells over the whole flow | at most 1,100 | 883 (732 tree, 15 route, 136 ECO) | 2,202 | flow logs, `scripts/hold_causes.tcl` |
| `clk` insertion at SS, every register | at most 340 ps | 291.8 to 337.1 ps | 342.2 to 417.0 ps | `make checks` (clock-tree) |
| `clk` spread over the registers at SS | at most 60 ps | 45.3 ps | 74.8 ps | `make checks` (clock-tree) |
| SRAMs' lead on the registers' mean, SS / FF | report | 83.1 / 46.1 ps | 29.1 / 16.1 ps | `make checks` (clock-tree) |
| standard-cell power, full load (TT) | below 12.214 mW | 11.644 mW | 12.214 mW | `make checks` (idle ratio) |
| clock network (tree buffers and gates) in it | report | 3.557 mW | 4.112 mW | `make checks` (idle ratio) |
| standard-cell area | below 6,301.7 um2 | 6,138.6 um2 | 6,301.7 um2 | signoff cell_area_um2 |
| micro-ops per cycle, per pseudo-channel | at least 1.0 | 1.000 | 1.000 | bench `workload` |
| command to micro-op latency | at most 8 cycles | 7 | 7 | bench `workload` |
| core clock, SS 0.63 V 100 C, setup | 1.25 ns | +86.1 ps (func), +955.2 ps (shift) | +112.9 ps | signoff slack |
| hold, every corner and mode | no negative slack | +7.9 ps worst (FF), +16.4 ps at SS | +5.6 ps (FF) | signoff slack |
| port registers near the mean clock arrival | 62.5 ps | 20.9 ps | 29.4 ps | signoff clocks |
| clock slew | 60 ps | 44.2 ps | 39.0 ps | signoff clocks |
| static IR drop, TT, 2.5 mW per SRAM | 3% | 2.81% (estimate) | 2.81% | signoff ir |
| M6 and M7 track share of the grid | report | 32.1% M6, 30.2% M7 | same | `make checks` |
| clock's share of the M6 and M7 tracks | report | 0.077% M6, 0.006% M7 | 0.070%, 0.014% | `scripts/clock_layers.py` |
| SLVT share of cells | at most 25% | 2.95% | 2.66% | `make checks` |
| standard-cell power, SB peak over full load | at most 15% | 5.73% | 5.72% | `make checks` (idle ratio) |
| outline | width twice the height, at most 36,450 um2 | 267.84 x 136.08 um, 36,448 um2 | same | signoff placement, goals |
| starting utilization | 53% | 53.0% at floorplan, 54.5% final | 53.0%, 55.0% | `make checks`, signoff placement |
| scan | 16 chains within 10% | 16 chains of 503 to 504 flops, flushed | same | `make checks` (scan shift) |
| GDS ceiling | nothing above M7 | no shape above M7 | same | `make checks` |
| DRC, LVS, routing | clean | pass, pass, 0 router violations | same | signoff drc, lvs, routing |
| coverage, mutants | 90%, 85% and 70% | 100% lines, 100% branches; 28 of 30, 20 of 20 | same | signoff coverage, mutants |
| cells | about 38,000 planned, at most 76,000 | 38,025 synthesized, 40,557 placed | 38,025, 41,858 | signoff size, placement |
| hand-off views | ports, outline, feed points and timing agree | pass; Liberty within 3.0 ps of flat timing | within 12.0 ps | `make views-check` |

## Status

Signed off: the release run ends SIGNOFF PASS, also with `--release`, with
nothing in `signoff/pending` or `tb/pending`, and the project's checks and
their self-tests pass on the same build. Every target of the release is met.

Closed in this release:
- The `clk` tree is designed rather than taken as built: its plan, stage
  delays, leaf sizing, Vt balance and expected figures are in the
  specification (section Clock tree), and the review findings C1 to C3 of
  the plan are in `doc/design_review.rst`.
- Hold cells (883 against at most 1,100), the `clk` insertion delay
  (337.1 ps against 340) and spread (45.3 ps against 60), the standard-cell
  area and the standard-cell power (11.644 mW against 12.214 mW, the clock
  network 3.557 mW against 4.112 mW) are within the release's targets.
  Power took three attempts (`runs/release_1_1.rst`): an all-LVT tree
  (12.228 mW and 375.1 ps, dropped), leaf clusters of 32 within 50 um
  (11.988 mW but 72.5 ps of spread, dropped), and the sized leaves with the
  Vt balance after routing, which is this release.
- The grid script's comment, the feed points and the integration notes
  agree on the M7 strap pairs (VSS west, VDD east, the pair 0.272 um west of
  each feed column).
- The Liberty views give each input's setup and hold as a table over its
  transition, from flat timing at 0 to 160 ps on the port (`flow/handoff.tcl`),
  instead of one value found with a sharp edge. The views check's worst
  difference from flat timing fell from 10.5 ps (12.0 ps in 1.0, setup at
  `pm_credit[1]`, SS) to 3.0 ps, under the same 15 ps tolerance.
- `make checks-selftest` and `make views-check-selftest` ran on the release
  build itself and passed.
- One uninterrupted `make signoff SIGNOFF_ARGS=--record` from an empty
  `build/` gave SIGNOFF PASS on the release commit, followed by the release
  run on the same build.

Open:
- The latest register is 2.9 ps inside the 340 ps insertion limit at SS.
  The small leaves made the latest registers later (337.4 ps on the routed
  wires before the ECO, against 330.8 ps in the first 1.1 build), and the Vt
  balance left them there (336.9 ps after it). A change that lengthens the
  latest branch would need its leaves upsized.
- The SRAMs lead the registers' mean by 83.1 ps at SS (65.2 ps in the first
  1.1 build), since the Vt balance delays registers and leaves the SRAMs'
  buffers SLVT. The lead costs their input paths setup: the worst setup
  path at SS (+86.1 ps) now ends at a kernel SRAM's address input.
- The Liberty views are up to 3.0 ps optimistic on hold at a long-wire
  input (`pm_credit[1]`, SS), and about 2 ps pessimistic on setup there.
  Liberty gives the pin one lumped capacitance, so a top's driver sees a
  slower edge than on the real wire, whose first buffer stands 18 um from
  the pin, the nearest free row past the SRAM edge. Moving the pin or the
  SRAM column would remove the wire. The tables are compared with flat
  timing only at the receipt check's sampled ports (16 inputs of each
  interface), and, like the leaf sizing and the Vt balance, had no separate
  review.
- Port paths take most of the remaining hold cells (708 of 883): the
  budget counts from a reference register near the mean with no
  reconvergence credit, so about 25 ps of derate stays on each channel
  input path (`scripts/hold_causes.tcl`, run record).
- Sign-off's mutant check still counts the clock-gate test-pin fault and the
  head-tag mutant as survivors; they are answered by `make clock-gates` and
  `make head-tag-proof`.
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
22.6 minutes at commit 1bb91d0, at 4 threads beside the release build.

Other targets: `make sim` (the bench, `TEST=name` for one run), `make model`
(the Murphi models, outside CI), `make xcheck` (four-state reset simulation),
`make place`, `make gds` and `make eco` (the flow), `make handoff` (the views
and their receipt check), `make views` (copies the views into `views/`),
`make checks` (the project's own checks on the final views, with
`make checks-selftest` and `make views-check-selftest` for their self-tests),
`make floorplan-picture` and `make signoff` (everything from the sources to
GDS, then the sign-off command and the checks). Build output goes to
`build/`. Two scripts give run-record figures:
`scripts/hold_causes.tcl` with `scripts/hold_causes.py` (hold cells by
cause, from the tree-stage and final databases) and
`openroad -python scripts/clock_layers.py build/flow/platform build/flow/7_eco.odb`
(routed clock length by layer).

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
