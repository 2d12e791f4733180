# Changsha-PIMS

Release 1.4 mends two faults of release 1.3 at a change between AB and
AB-PIM with commands queued, by keeping AB-mode write data in a ring of flops
apart from the staging SRAMs. Its RTL, bench, models and documents are in
the tree, and the RTL passes every bench run, coverage, the mutant check and
the planted faults. Its layout is not signed off. Sign-off gives SIGNOFF FAIL on two checks, 11
pins over the slew limit and a setup miss of 6.1 ps, both on the enables of
the ring's clock gates, and the clock tree and the SB idle power miss their
targets (Status, `runs/release_1_4.rst`). The last signed-off release is 1.3 at commit
cf57f0c, whose RTL still has the two faults; before it, 1.1 at 1bb91d0 and
1.0 at 29cf129.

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

## Release 1.4

AB-mode write data (the data of WR commands in all-bank mode) is kept in a
ring of 256-bit flop slots in each pseudo-channel, `UOP_QUEUE_DEPTH` + 1 of
them, each slot behind its own clock gate, apart from the staging SRAMs. An
AB WR takes the next slot when it enters the queue, its beat is written there
at its pairing edge, and the slot is read into the operand one edge after
the WR issues. With this:

- An AB WR takes no port of a staging half, so across a change between AB
  and AB-PIM with commands queued no head waits at the staging write buffer
  and a host that keeps the contract never overflows the queue, at depths 16
  and 8 (bench `mode_change` cases, which failed on 1.3's RTL).
- No AB-PIM beat reaches a ring slot, so every AB WR leaves with its own data
  (case `ring_alias`), and entries 240 to 255 keep their AB-PIM data across
  AB mode with no STAGING.
- The two host-contract rules of release 1.3 on leaving AB and leaving
  AB-PIM, and the outcome "an AB WR's ring slot written by a later beat", are
  withdrawn from the interface specification.

The ring adds 8,704 scan flops. Synthesis gives 62,857 cells at depth 16
(42,774 in 1.3), and in the frozen outline the design starts at 67.0%
utilization, a stated miss of the 53% target that keeps the outline and the
die-area goal. The flow now splits wide clock gates into copies by location
and repeats its ECO route at markers (`runs/release_1_4.rst`).

Figures below come from the development build of 6063668 (RTL 49a93df) (run
`release_1_4_dev` in `runs/runs.csv`), against release 1.3's release build.

| target | limit | 1.4 (present layout) | 1.3 | run |
|---|---|---|---|---|
| setup at SS, func and shift | no negative slack | -6.1 ps (missed, 2 endpoints), +907.0 ps | +59.5 ps, +925.0 ps | signoff slack |
| hold, FF and SS | no negative slack | +8.5 ps, +19.0 ps | +9.8 ps, +19.3 ps | signoff slack |
| port registers near the mean clock arrival | 62.5 ps | 40.3 ps | 28.2 ps | signoff clocks |
| clock slew | 60 ps | 48.7 ps | 40.8 ps | signoff clocks |
| slew, capacitance at every pin | Liberty limits | 11 pins up to 336.9 ps against 320 (missed) | met | signoff electrical |
| `clk` insertion and spread at SS | 340 ps, 60 ps | 454.2 ps, 87.7 ps (missed) | 337.1 ps, 39.7 ps | `make checks` (clock-tree) |
| static IR drop, TT | 3% | 2.93% (estimate) | 2.82% | signoff ir |
| M6 and M7 track share of the grid | report | 32.1% M6, 30.2% M7 | 32.1%, 30.2% | `make checks` |
| SLVT share of cells | 25% | 3.48% | 3.65% | `make checks` |
| standard-cell power, SB peak over full load | 15% | 17.57% (missed) | 5.49% | `make checks` (idle ratio) |
| scan | 16 chains flushed | 16 | 16 | `make checks` (scan shift) |
| micro-ops per cycle, latency | 1.0, at most 8 cycles | 1.000, 7 | 1.000, 7 | bench `workload` |
| queue under the host contract | never overflows | no OVERFLOW at depth 16, 8 and 4, also across a change between AB and AB-PIM with commands queued | overflowed at such a change without two drain rules | bench `write_buffer`, `mode_change`; `make sim-depths` |
| die area | 36,450 um2 | 36,447.7 um2 | 36,447.7 um2 | signoff goals |
| starting utilization | 53% | 67.0% (missed, accepted; check bound 65 to 67%) | 54.8% | `make check-floorplan` |
| hand-off views | ports, outline, feed points, timing and SDC agree | pass; within 3 ps of flat timing | pass | `make views-check` |
| DRC, LVS, routing, equivalence | clean | pass | pass | signoff |
| coverage, mutants, planted faults | 90%; 26 of 30, 14 of 20; each caught | 99.6%; 30 of 30, 20 of 20; 10 of 10 | 99.6%; 29, 20; 10 of 10 | signoff |
| power at full load (TT), cell area | report | 63.02 mW, 11,496 um2 | 60.68 mW, 6,748.1 um2 | signoff power, placement |

## Status

Release 1.4 is not signed off. The development build (`build/` empty at
the start, 8 threads) ran synthesis to placement from 49a93df and the tree,
routes, ECO and views from 6063668, whose stage inputs the later commits
leave unchanged; the views it wrote are committed (77bbcdd). `signoff run
signoff/pims.toml --record` on it gave:

    SIGNOFF FAIL pims (not signed off): 28 passed; failed: slack, electrical; not applicable: frozen, antenna, levels, record

and wrote `runs/signoff.csv` (55 min at 6 jobs). The two failures are the
enables of the ring's clock gates (Open). They and the project checks that
missed, clock-tree insertion and idle ratio, stand in `signoff/pending`,
which was written after that run, so the run's verdict is FAIL and not
OPEN. `signoff run --only electrical,slack` with the pending list then gave OPEN on
both (SIGNOFF PARTIAL, since it left the other checks out).
The project checks were run one by one on the same build: SLVT share, track
share, utilization, clock-tree (figures only), GDS ceiling, scan shift
(16 chains), four-state reset, clock-gate edges and the PEAK-clear proof
pass; the idle ratio fails. `make checks-selftest` and `make
views-check-selftest` were not run, and no `make signoff` from a clean
clone was made.

Release 1.3 stays signed off at cf57f0c, by one clean `make signoff
SIGNOFF_ARGS=--release` (`runs/release_1_3.rst`).

Closed in this release:
- Both faults at a change between AB and AB-PIM, mended in the design, each
  with bench cases that fail on 1.3's RTL and pass now (`mode_change` at
  depths 16 and 8, and `staging_swap` and `ab_write`, whose cases now expect
  AB-PIM data in entries 240 to 255).
- The two drain rules and the replaced-ring-slot outcome are gone from the
  interface specification, the specification and the integration notes.
- Mutant survivors 90 and 107 of the new RTL are killed by the cases
  `write_after_drop` and `buffer_readback`.
- The design review of the ring (G1 to G6 in `doc/design_review.rst`).
- The Murphi models keep the ring apart; `make model` passes.

Open:
- Sign-off of the layout: SIGNOFF FAIL on `electrical` (11 pins at SS up to
  336.9 ps against the 320 ps slew limit, on the enable nets of the ring
  gates of PC1 slots 9 and 13 and the buffers that the ECO put on them) and
  `slack` (setup at SS -6.1 ps at two endpoints, into
  `u_pc1.u_staging.u_ring[13].u_gate.u_icg/ENA`). Both are listed in
  `signoff/pending`. The next step is a scripted change on the routed
  database that gives those drivers a stronger cell (release 1.2's slew miss
  was closed by an SLVT cell of the same layout). A trial outside the flow
  that gave five of those cells their SLVT flavour removed every slew miss
  and left +12.5 ps of setup in the flow's timing, which reads the miss as
  -26.9 ps; it is not part of the flow and was not signed off.
- `clk` insertion and spread at SS: 454.2 ps and 87.7 ps against 340 ps and
  60 ps (`make checks`, clock-tree), listed in `signoff/pending`. Two layouts
  were built: the first (408.0 ps and 91.5 ps in the flow's report, 67.1 ps
  of clock-pin slew) and the present one, whose split gates bring the spread
  and the clock-pin slew (59.1 ps) down but make the PIM root gate's branch,
  the latest, later. Causes and a plan for a third attempt are in
  `runs/release_1_4.rst`.
- Standard-cell power with both pseudo-channels idle in SB is 17.57% of
  full load (2.743 mW against 15.612 mW), over the 15% limit (`make checks`,
  idle ratio), listed in `signoff/pending`. The ring's clock gates and
  their balance buffers hang on the free `clk`, so they toggle in SB; the
  review's G3 proposed hanging them below the root gate.
- The starting utilization is 67.0% against the 53% target, accepted so that
  the outline and die-area goal stay; `make check-floorplan` bounds it at 65
  to 67%.
- The ECO route leaves 422 markers of the router, which sign-off's DRC and
  routing checks pass; why the router keeps them is not known.
- The ring has one slot more than the queue needs (review finding G5, 512
  flops); it is kept in this release.
- `make model-faults` reproduces 7 of its 11 rule choices and fails (outside
  CI): `HOST_ACT_AFTER_GROUPS`, `HOST_WR_AFTER_SWAP`,
  `READ_WAITS_FOR_EARLIER` and now `WRITE_BUFFER` give no counterexample
  (`doc/models.rst`).
- No bench case puts a beat in the staging write buffer at the edge at
  which a core reset acts; that the buffer then drains rests on the RTL and
  the four-state reset check.
- The bench places register writes at one `clk` edge by measuring their
  landing, which holds only at the default clock periods.
- SRAM figures are estimates (typical-only view, empty layout). The views
  have not been accepted by integration.

## Building and testing

Tools: the `signoff` command (the project's sign-off), Yosys with
`read_slang`, OpenROAD and OpenSTA, SymbiYosys with Yices, Verilator 5,
Icarus Verilog, KLayout, and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`. `make model` also needs Debian's `rumur`, which it installs.

The test command, which CI runs, is:

    make ci

It runs `signoff run signoff/pims.toml --only
lock,design,bench,coverage,mutants,faults`, the flow through global
placement (`make ci-place`), the floorplan and scan check, `signoff run
--early` on the placed database, the four-state simulation of reset, the
clock-gate edge check, the PEAK-clear proof and the contract streams at queue
depths 8 and 4 with the `mode_change` cases at depth 8 (`make sim-depths`). `.ci/run` was not run end to end on this tree. Its parts were: the function
checks of sign-off took 24 min at 6 jobs on 49a93df, and `make sim-depths`,
`make xcheck`, `make clock-gates` and `make peak-clear-proof` pass. At
0ba90cc (release 1.3) CI took 51 min.

`make signoff` rebuilds everything from the sources, writes the hand-off
views and runs the sign-off command and `make checks`. Other targets:
`make sim` (the bench, `TEST=name` for one run), `make sim-depths`,
`make handoff` and `make views`, `make checks` with `make checks-selftest`,
`make views-check-selftest`, and `make model` with `make model-faults` (the
Murphi models, outside CI). Build output goes to `build/`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | bench and reference model, local simulation models |
| `model/` | Murphi models of the command protocol and the issue pipeline |
| `constraints/` | one SDC per mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `signoff/` | sign-off configuration (`pims.toml`), feed points and the locked limits |
| `views/` | committed hand-off views (abstract LEF, feed points, Liberty), generated by `make views` |
| `doc/` | specification, interface, review table, integration notes, project checks, models |
| `runs/` | run table, records and pictures |
| `tests/` | the project's own checks: four-state reset, clock-gate edges, PEAK-clear proof, planted faults |
| `eco/eco1/` | ECO 1 (release 1.2): patches, scripts, make stage and sign-off configuration as they were at release 1.2's commit c163a0e, where they run; outside the build and CI |
| `scripts/` | the project's check scripts |
