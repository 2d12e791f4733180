# Changsha-PIMS

Release 1.3 is built from RTL at commit cf57f0c and signed off: a clean
clone of cf57f0c with an empty `build/` ran `make signoff
SIGNOFF_ARGS=--release` once, which rebuilt every stage, the views and the
GDS and gave SIGNOFF PASS with the release bars (31 checks, record and
rebuilt views included); `make checks` then ran in the same invocation
(Status, `runs/release_1_3.rst`). Release 1.3 carries 1.2's PEAK clear in
the RTL and repairs five faults of the RTL and two of the constraints and
hand-off. Release 1.2, an ECO on 1.1's database, was not signed off; the
signed-off releases before it are 1.1 at commit 1bb91d0 and 1.0 at commit
29cf129.

Later commits keep 1.3's RTL, constraints, flow and views. They add bench
cases for two faults of that RTL, found after the release, at a change
between AB and AB-PIM with commands still queued. The cases fail, so
sign-off of the present tree is SIGNOFF OPEN with the bench run and the
checks that need it listed in `tb/pending` (Open, and
`runs/mode_change_staging.rst`). They also put ECO 1's files back under
`eco/eco1/`.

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

## Release 1.3

The RTL, bench and reference model now carry the PEAK clear (a write to PEAK,
0x005, restarts the queue peak of each pseudo-channel whose bit it sets), and
five repairs, each stated in the interface specification and covered by a
bench case that fails on the previous RTL and a planted fault that re-creates
it:

- The closed marking of an entry from SB acts in command order, when the
  first command taken after the configuration write reaches the head of the
  queue.
- A PRE waits for tRAS, tWR and tRTP of every bank, also one marked closed.
- AB ring slots go only to WRs that the queue accepts; a dropped AB WR's data
  is paired and discarded, and an AB WR waits only for its own data.
- Staging reads never wait for writes: a beat that meets a read of its half
  waits in a one-beat write buffer. With this, a host that keeps the contract
  never overflows the queue, at depth 16, 8 and 4.
- NO_KERNEL and the restart judge the same kernel-valid value.

Shift mode now times `scan_en` at its 3 ns budget, the hand-off func SDC
holds `scan_en` low as the signed-off constraints do, and the receipt check
of the views compares each mode's SDC with sign-off's. The host contract
gains the rules that the design review of the repairs showed to be needed
(D1 to D7 in `doc/design_review.rst`). The outline is frozen at release
1.0's, so the larger netlist starts at 54.8% utilization in it.

Figures below come from the release build of cf57f0c, whose final database
equals byte for byte that of the development build that wrote the committed
record and views (`runs/release_1_3.rst`).

| target | limit | 1.3 | 1.2 | run |
|---|---|---|---|---|
| setup at SS, func and shift | no negative slack | +59.5 ps, +925.0 ps | +87.2 ps, +939.2 ps | signoff slack |
| hold, FF and SS | no negative slack | +9.8 ps, +19.3 ps | +7.9 ps, +14.5 ps | signoff slack |
| port registers near the mean clock arrival | 62.5 ps | 28.2 ps | 19.7 ps | signoff clocks |
| clock slew | 60 ps | 40.8 ps | 44.2 ps | signoff clocks |
| slew, capacitance at every pin | Liberty limits | met | 320.3 ps at one pin (missed) | signoff electrical |
| `clk` insertion and spread at SS | 340 ps, 60 ps | 337.1 ps, 39.7 ps | 329.5 ps, 48.1 ps | `make checks` (clock-tree) |
| static IR drop, TT | 3% | 2.82% (estimate) | 2.81% | signoff ir |
| M6 and M7 track share of the grid | report | 32.1% M6, 30.2% M7 | 32.1%, 30.2% | `make checks` |
| SLVT share of cells | 25% | 3.65% | 3.04% | `make checks` |
| standard-cell power, SB peak over full load | 15% | 5.49% | 5.75% | `make checks` (idle ratio) |
| scan | 16 chains flushed | 16 | 16 | `make checks` (scan shift) |
| micro-ops per cycle, latency | 1.0, at most 8 cycles | 1.000, 7 | 1.000, 7 | bench `workload` |
| queue under the host contract | never overflows | no OVERFLOW at depth 16, 8 and 4, with the two drain rules at a change between AB and AB-PIM; without them it overflows (open) | overflowed | bench `write_buffer`, `make sim-depths`; `mode_change` cases |
| die area | 36,450 um2 | 36,447.7 um2 | 36,447.7 um2 | signoff goals |
| starting utilization | 53% | 54.8% (band 53 +- 2) | 53.0% | `make check-floorplan` |
| hand-off views | ports, outline, feed points, timing and SDC agree | pass; within 3 ps of flat timing | pass | `make views-check` |
| DRC, LVS, routing, equivalence | clean | pass | pass | signoff |
| coverage, mutants, planted faults | 90%; 26 of 30, 14 of 20; each caught | 99.6%; 29 of 30, 20 of 20; 10 of 10 | 100%; 28, 20; 5 of 5 | signoff |
| power at full load (TT), cell area | report | 60.68 mW, 6,748.1 um2 | 60.41 mW, 6,145.2 um2 | signoff power, placement |

## Status

Release 1.3 is signed off at cf57f0c. The present tree is not: its bench
holds the failing `mode_change` cases. A clean clone with an empty `build/`
ran `make signoff` at 8 threads (started at 2ad0bf0, with `tb/pending` as
at 10e51b8). It rebuilt every stage from 1.3's RTL, constraints and flow,
its views equal the committed ones, and every sign-off figure in the table above
came out as 1.3's. Sign-off gave SIGNOFF OPEN: 26 checks passed, and bench,
coverage, mutants, gate-level simulation and planted faults are open under
`tb/pending`, since each needs the failing `mode_switch` run
(`runs/mode_change_staging.rst`, run `mode_change_bench` in
`runs/runs.csv`).
`make checks` then passed in the same invocation with release 1.3's figures
(idle ratio 5.49%, SLVT 3.65%, utilization 54.82%, `clk` 337.1 ps and
39.7 ps at SS, no shape above M7, 16 chains flushed), which ended with
exit 0 after 253 min beside a CI run.

Release 1.3's own build ran in a clean clone of cf57f0c with an empty
`build/`, at 8 threads: `make signoff SIGNOFF_ARGS=--release` rebuilt every
stage, wrote the views (the receipt check passed, and they equal the
committed ones), and gave SIGNOFF PASS with the release bars, 31 checks with
the record (18 figures within 2%) and the rebuilt views. Its final DEF
equals the development build's byte for byte. `make checks` then passed in the
same invocation, which ended with exit 0 after 96 min. `make
views-check-selftest` passes on the development build's identical views;
`make checks-selftest` was not run for this release.

Closed in this release:
- The five RTL repairs and the two of the constraints and hand-off, each with
  its bench case (failing on the previous RTL, passing now), planted fault,
  interface rule and review row.
- The interface rules that a reader had to guess: TSV command codes, the
  staging write edge, kernel-word halves, the restart edge, when a kernel
  write and a KERNEL_DONE act, re-entry before `own` falls, a WR and a beat
  at the same edge with 16 WRs waiting, the register-port reset, the event
  edge of each error bit, the credit rule, and write data against a core
  reset.
- The protocol models follow the repairs (`make model` passes).

Open:
- Two serious faults of the RTL at a change between AB and AB-PIM with
  commands queued, shown by the bench's `mode_change` cases, which fail
  (`make sim TEST=mode_change`, `make sim-open` at depth 8). From AB to
  AB-PIM, and from AB-PIM to AB, the head waits again and again at the
  one-beat write buffer and the queue overflows. An AB-PIM beat into entries
  240 to 255 of the fill half can replace the data of a queued AB WR's ring
  slot, with no error bit. The interface specification keeps out both with
  two drain rules of the host contract. Mending them in the design needs a
  write buffer of three to eight beats per pseudo-channel (reasoned, not
  model-checked), roughly 1,200 to 4,400 um2 of cells (estimate), which the
  frozen outline at the die-area goal can't hold at the utilization target.
  The RTL is therefore unchanged, and the bench's `mode_switch` run, the
  gate-level rerun, mutants and planted faults stand in `tb/pending`.
  `runs/mode_change_staging.rst` gives the runs, the bound and the choices.
- `make model-faults` finds no counterexample for 5 of its 13 rule
  constants, so it fails (outside CI). The issue model leaves out the
  overlap of AB-PIM entries with the ring, where the two new contract rules
  would show.
- Sign-off's mutant check leaves survivor 11, a clock gate's test enable
  inverted, which `make clock-gates` rejects. Survivor 90 of the first run
  (the pairing drop bit read at the even place of each pair) is killed by the
  case that `ab_write` gained at cf57f0c: the mutated RTL fails `ab_write`
  (WR 364 of PC0 leaves with another beat), and the mutant check of CI's run
  at 0ba90cc lists survivor 11 alone.
- The setup margin fell to +59.5 ps, on the issue decision into the staging
  SRAM's address, which now selects between the read and the write.
- The starting utilization is 54.8% against the 53% target, since the outline
  is kept and the write buffers add 626 um2 of cells.
- No bench case puts a beat in the staging write buffer at the edge at
  which a core reset acts; that the buffer then drains rests on the RTL and
  the four-state reset check.
- The bench places register writes at one `clk` edge by measuring their
  landing, which holds only at the default clock periods.
- The Liberty views are within 3 ps of flat timing at the sampled ports.
  SRAM figures are estimates (typical-only view, empty layout). The views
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
depths 8 and 4 (`make sim-depths`). `.ci/run` from a clean clone of
10e51b8, with an empty `build/` and `HOME`, passed (exit 0, SIGNOFF OPEN on
the function checks) in 154 min at its 8 threads, beside the sign-off
build above. The ten planted faults took 58 of them, and the function
checks 60. At 0ba90cc, before the open cases, it took 51 min.

`make signoff` rebuilds everything from the sources, writes the hand-off
views and runs the sign-off command and `make checks`. Other targets:
`make sim` (the bench, `TEST=name` for one run), `make sim-depths`,
`make sim-open` (the open `mode_change` cases at depth 8),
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
