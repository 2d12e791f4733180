# Changsha-PIMS

Release 1.2 (ECO 1, the PEAK clear) is built at commit c163a0e but not
signed off: on its release build `make signoff` gave SIGNOFF PASS on release
1.1's configuration and SIGNOFF FAIL on the ECO's, where one check of 31
fails on one pin, a slew 0.3 ps over its limit (Status below, `runs/release_1_2.rst`).
The signed-off releases are 1.1 at commit 1bb91d0 (`runs/release_1_1.rst`)
and 1.0 at commit 29cf129 (`runs/release_1_0.rst`).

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

## Release 1.2

Release 1.2 is release 1.1 with one functional ECO: a write to PEAK (0x005)
restarts the queue peak of each pseudo-channel whose bit it sets (bit 0 for
PC0, bit 8 for PC1), and the write opens that channel's root clock gate for
its edge (interface specification, section Queue and overflow). The frozen
RTL and bench stay as released in 1.1, so `make` still rebuilds 1.1's
database; `eco/eco1/` holds the RTL and bench patches, which make applies to
a copy in `build/eco1/src`. The ECO stage copies the changed registers'
fan-in cones of the resynthesized patched copy into 1.1's final database,
sweeps the dead gates, places the new cells with every start cell locked,
routes the touched nets on M2 to M5 while every other net keeps its wires,
and writes the GDS and the hand-off views (specification, section ECO 1).

The release build ran in a clean clone with an empty `build/`: release
1.1's stages at 443b74b (89.1 min; no stage input differs from the release
commit), then `make signoff SIGNOFF_ARGS=--record` once, started at 675abe7
(118.6 min at 8 threads). Before its sign-off step the clone moved to
c163a0e, which changes no stage input (the goal on nets rerouted, two phony
declarations, and the Liberty views that this build had just written). No
`--release` run was made. The figures below come from that build. Later commits change
documents, the run record file, and the filler list of the ECO's fill check
(aceb155), which finds the same on a database without gaps.

| target | limit | 1.2 | 1.1 | run |
|---|---|---|---|---|
| setup at SS, func and shift | no negative slack | +87.2 ps, +939.2 ps | +86.1 ps, +955.2 ps | signoff slack |
| hold, FF and SS | no negative slack | +7.9 ps, +14.5 ps | +7.9 ps, +16.4 ps | signoff slack |
| new paths into the peak registers and root gates | no negative slack | +349.2 ps setup (SS), +29.1 ps hold (FF) | | `make eco1-report` |
| port registers near the mean clock arrival | 62.5 ps | 19.7 ps | 20.9 ps | signoff clocks |
| clock slew | 60 ps | 44.2 ps | 44.2 ps | signoff clocks |
| slew at every pin | Liberty limit, 320 ps | **320.3 ps at `_42430_/A1` (missed)** | met | signoff electrical |
| `clk` insertion and spread at SS | 340 ps, 60 ps | 329.5 ps, 48.1 ps | 337.1 ps, 45.3 ps | `make checks` (clock-tree) |
| static IR drop, TT | 3% | 2.81% (estimate) | 2.81% | signoff ir |
| M6 and M7 track share of the grid | report | 32.1% M6, 30.2% M7 | 32.1% M6, 30.2% M7 | `make checks` |
| SLVT share of cells | 25% | 3.04% | 2.95% | `make checks` |
| standard-cell power, SB peak over full load | 15% | 5.75% | 5.73% | `make checks` (idle ratio, patched bench) |
| scan | 16 chains flushed | 16 | 16 | `make checks` (scan shift) |
| micro-ops per cycle, latency | 1.0, at most 8 cycles | 1.000, 7 | 1.000, 7 | bench `workload` |
| hand-off views | ports, outline, feed points and timing agree | pass; within 2.9 ps of flat timing | within 3.0 ps | `make views-check` |
| frozen items | ports, pins, pin order, outline, placement, clock tree | kept (50 swept gates listed) | | signoff frozen |
| clock nets' wires | unchanged | 534 of 534 unchanged | | `make eco1-wires` |
| cells added, removed, moved; nets rerouted | 133, 110, 0; 500 | 133, 50, 0; 447 | | signoff goals |
| DRC, LVS, routing, equivalence | clean | pass | pass | signoff |
| coverage, mutants, planted faults | 90%; 26 of 30, 14 of 20; each caught | 100%; 28 of 30, 20 of 20; 5 of 5 | 100%; 28, 20 | signoff |
| power at full load (TT), cell area | report | 60.41 mW, 6,145.2 um2 | 60.41 mW, 6,138.6 um2 | signoff power, placement |

## Status

Not signed off. Release 1.2 misses sign-off's electrical check on the ECO's
database at one pin (its four slew items, SS and FF in both modes); every other check of both configurations passes, and
so do the project's checks (`make checks-eco1`, run by hand on the same
build after `make signoff` stopped at the failed configuration).

Missed:
- Slew at `_42430_/A1` is 320.3 ps against its 320 ps limit, at SS and FF in
  both modes. Its net, `net4422`, had a segment on M6 in 1.1; the route
  released it at a corner-spacing marker and routed it again on M2 to M5, so
  the longer low-metal path slows its edge. One attempt so far. A trial on a copy of the
  database, outside the flow, swapped the net's driver to its SLVT flavour of
  the same layout, and sign-off's electrical check then passed; that swap
  still has to become a scripted step of the ECO stage, with the whole
  sign-off run again.
  The release runs (`--release`) were not made.

Closed in this release:
- The PEAK clear: the rule in the interface specification, the plan and its
  review (E1 to E6 in `doc/design_review.rst`), the RTL patch, the bench and
  model patch, five planted faults that the bench catches, the formal proof of
  the same-edge and reset cases with the extra root edge proved on `pims_pc`
  (`make peak-clear-proof`), and the clock-gate check on the patched copy.
- The ECO stage: the changed registers' cones copied into 1.1's database by
  name, dead gates swept, new cells placed with every start cell locked,
  every site filled, the touched nets routed while all other nets are held,
  and the spliced result checked whole. Frozen items, the 534 clock nets'
  wires, the goals, routing, DRC, LVS and equivalence all pass.

Open:
- Not every other net could be held: a held wire over a new pin, or in
  corner spacing of a new wire, leaves a marker that the router cannot clear
  against fixed metal, so seven route rounds released 170 held signal nets
  (447 nets rerouted by sign-off's count). Clock nets were never released.
- No metal layer is held in `[frozen]`: 21 rerouted nets had segments on M6
  in 1.1, two also on M7, and the ECO route on M2 to M5 removed them.
- `make signoff` ran in a clone whose 1.1 stages had been built from empty at
  an earlier commit with the same stage inputs, and the clone moved twice
  during the run (build section above). The first ECO database and three
  stopped starts are in the run record.
- CI took 44.8 min at 4 threads beside the release build, against the aim of
  20: each planted fault simulates the whole bench.
- The bench places a PEAK write at one `clk` edge by measuring its landing in
  each run, which holds only at the default clock periods. A clear in flight
  at `mc_rst_n` was always performed, so the other allowed outcome is not
  exercised. No mutant of sign-off's draw falls on the new logic, so the
  planted faults are the evidence for its tests. The extra root edge reloads
  the data registers that load at every root edge; that they are read only
  under their valid rests on the RTL, not on the proof.
- Sign-off's mutant check still counts the clock-gate test-pin fault and the
  head-tag mutant; `make clock-gates` and `make head-tag-proof` answer them.
- The Liberty views are up to 2.9 ps optimistic on hold at `pm_credit[1]`.
  SRAM figures are estimates (typical-only view, empty layout). The views
  have not been accepted by integration.

## Building and testing

Tools: the `signoff` command (the project's sign-off), Yosys with
`read_slang`, OpenROAD and OpenSTA, SymbiYosys with Yices, Verilator 5,
Icarus Verilog, KLayout, and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`. `make model` also needs Debian's `rumur`, which it installs.

The test command, which CI runs, is:

    make ci

It runs `signoff run signoff/pims.toml --only lock,design,bench` on the
frozen design and `signoff run signoff/pims_eco1.toml --only
lock,design,bench,coverage,mutants,faults` on the patched copy, the flow
through global placement (`make ci-place`), the floorplan and scan check,
`signoff run --early` on the placed database, the four-state simulation of
reset, the clock-gate edge check on both copies, the head-tag proof and the
PEAK-clear proof. From a clean checkout with an empty `build/` it took 44.8 minutes at
4 threads beside the release build (commit 00c486b).

`make signoff` rebuilds everything from the sources: release 1.1's database,
the ECO and its views, both sign-off configurations and `make checks` on the
ECO's database. Other targets: `make sim` and `make eco1-sim` (the bench on
the frozen and on the patched copy, `TEST=name` for one run), `make eco1`
(the ECO's database and GDS), `make handoff` and `make views` (the views of
the ECO's database; `make handoff-1.1` builds 1.1's), `make eco1-wires` (every
net's wires against 1.1's), `make checks` with `make checks-selftest`,
`make views-check-selftest` and `make eco1-wires-selftest`, and `make model`
(the Murphi models, outside CI). Build output goes to `build/`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of release 1.1, one module per file (frozen) |
| `tb/` | bench and reference model of release 1.1 (frozen), local simulation models |
| `eco/eco1/` | the ECO's RTL and bench patches, planted faults, design description of the patched copy |
| `model/` | Murphi models of the command protocol and the issue pipeline |
| `constraints/` | one SDC per mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, `eco1_*` for the ECO |
| `signoff/` | sign-off configurations (`pims.toml` for 1.1's database, `pims_eco1.toml` for the ECO's) and the locked limits |
| `views/` | committed hand-off views (abstract LEF, feed points, Liberty), generated by `make views` |
| `doc/` | specification, interface, review table, integration notes, project checks |
| `runs/` | run table, records and pictures |
| `tests/` | the project's own checks: four-state reset, clock-gate edges, head-tag and PEAK-clear proofs |
| `scripts/` | the project's check scripts |
