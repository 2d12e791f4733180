Release 1.3
===========

Release 1.3 is built from RTL again. It carries release 1.2's PEAK clear in
``rtl/`` and ``tb/``, and repairs five faults of the RTL and two of the
constraints and hand-off that were reproduced at the ports against the
interface specification:

- the closed marking of an entry from SB acted one edge after the decode on
  every bank, so commands queued before the configuration write were judged
  with every bank closed (a held PRE lost tWR, queued column commands were
  discarded with PROTOCOL);
- a PRE passed a bank marked closed at once, although its tRAS, tWR and tRTP
  counters still ran from the block's own TSV commands;
- a WR dropped with OVERFLOW still took a ring slot, so a queued AB WR whose
  slot was given again waited for, and left with, the later WR's data;
- a staged read or an AB WR's slot read gave way for one cycle to a write of
  its half, and at the host's minimum spacing these holds added up until the
  queue overflowed, at every supported depth;
- NO_KERNEL judged kernel-valid before the decode edge and the restart after
  it;
- the hand-off func SDC was written with ``scan_en`` free, and no signed-off
  mode timed ``scan_en``.

The ECO stage of release 1.2 is retired, since a change of this size in the
issue decision, the front end and the scoreboards of both pseudo-channels is
no longer a small cone on a frozen placement, and 1.2's ECO database was not
signed off.

Design changes
--------------

The repairs are in commit 32a4036 (RTL), 4def5b1 (constraints and the views'
SDC check) and 81495b2 (bench, model and planted faults). The plan, the
interface specification and the review table (D1 to D7) state the result.
The staging reads now always take their half's port, and a beat that meets a
read of its half waits in a one-beat write buffer. The buffer costs about
266 flops and their selects in each pseudo-channel.

A first build at the 53% utilization of the old floorplan rule grew the die
to 272.16 x 138.24 um (37,623 um2), over the 36,450 um2 goal, and its IR drop
check stopped because the committed feed points no longer lay on the grid:

::

    figures: synth_cells=42774 die_area_um2=37623 core_area_um2=35869 cell_area_um2=6731.9
    error drop/VDD: power.sources: ['M7', 33.968, 8.04] lies on no wire of VDD

The outline is the one that integration plans 16 copies of, so the
floorplan now takes release 1.0's core height and reports the utilization
that the netlist gives in it: 54.8%, against 53.0% before the repairs, inside
the floorplan check's band of 53 +- 2% (commit bbb21d1).

Build
-----

Every build below ran on this machine at 8 threads unless stated, from an
empty ``build/``.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - build
     - inputs
     - result
   * - trial
     - 201df7c: release 1.2's RTL in ``rtl/``, ECO stage retired
     - through the views: setup +94.0 ps, hold +10.1 ps at FF (flow's final
       report), views check passed; the flow reproduces release 1.2's
       figures on this machine
   * - first repaired
     - 32a4036 with the working tree's staging reset change, 6 threads
     - setup +31.7 ps, hold +4.1 ps (flow); die 37,623 um2; sign-off of
       logic, layout and timing: IR check stopped (above), all else passed
   * - repaired, frozen outline
     - stage inputs of cf57f0c (synthesis reused from the first repaired
       build, whose netlist equals an 8-thread synthesis byte for byte)
     - flow: setup +32.6 ps, hold +10.0 ps; DRC report empty; views check
       passed; whole sign-off SIGNOFF PASS, 30 checks, with the record
       written (``runs/signoff.csv``)

The views in ``views/`` (ecb2896) and the record come from the last build.

A clean clone of cf57f0c with an empty ``build/`` then ran
``make signoff SIGNOFF_ARGS=--release`` once, at 8 threads, beside a CI run.
It rebuilt every stage; its synthesized netlist, placement and final DEF
equal the development build's byte for byte. The hand-off and its receipt
check passed, and sign-off gave:

::

    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  faults       10 of 10 items passed, 913 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS pims: 31 passed; not applicable: frozen, antenna, levels

``make checks`` then passed in the same invocation (idle ratio 5.49%, SLVT
3.65%, utilization 54.82%, ``clk`` 337.1 ps and 39.7 ps at SS, no shape above
M7, 16 chains flushed, four-state reset, clock-gate edges, PEAK clear proof),
and ``make signoff`` ended with exit 0 after 96 min. The control mutants are
20 of 20 in this run, since cf57f0c carries the case for survivor 90.
``make views-check-selftest`` passes on the development build's views, which
equal the release build's; ``make checks-selftest`` was not run.

``.ci/run`` on a clean clone of 0ba90cc (documents only after cf57f0c), with
an empty ``build/`` and ``HOME``, passed in 51 min beside the release build.

Figures
-------

From the sign-off run on the frozen-outline build, which the release build
repeated to the last digit (control mutants excepted, below):

.. list-table::
   :header-rows: 1

   * - figure
     - 1.3
     - 1.2 (ECO database)
   * - setup at SS, func and shift
     - +59.5 ps, +925.0 ps
     - +87.2 ps, +939.2 ps
   * - hold at FF and SS
     - +9.8 ps, +19.3 ps
     - +7.9 ps, +14.5 ps
   * - port skew, clock slew
     - 28.2 ps, 40.8 ps
     - 19.7 ps, 44.2 ps
   * - synthesized cells, registers
     - 42,774, 8,596
     - 38,025 (1.1's netlist), 8,056
   * - placed cells, cell area
     - 45,110, 6,748.1 um2
     - 40,640, 6,145.2 um2
   * - die, utilization at the floorplan
     - 36,447.7 um2, 54.8%
     - 36,447.7 um2, 53.0%
   * - wire length
     - 370,786 um
     - 336,755 um (1.1)
   * - power (TT, sign-off workload), IR drop
     - 60.68 mW, 2.82%
     - 60.41 mW, 2.81%
   * - coverage, mutants
     - 99.6% lines, 99.6% branches; 29 of 30, 20 of 20 (19 of 20 before
       the case for survivor 90)
     - 100%; 28 of 30, 20 of 20
   * - planted faults
     - 10 of 10 caught
     - 5 of 5

The worst setup path runs from the head register through the issue decision
into the staging SRAM's address, which the decision now selects between the
read and the buffered or landing write:

::

    0.0595 Startpoint: _73977_ (rising edge-triggered flip-flop clocked by clk)
           Endpoint: u_pc0.u_staging.u_half[0].u_lane[0].u_sram.u_ram

The project's checks on that build (``make checks``): idle ratio 5.49%
(0.688 mW in SB against 12.525 mW at full load), SLVT 3.65%, M6 and M7 track
share 32.1% and 30.2%, utilization 54.82%, ``clk`` insertion 337.1 ps at SS
with 39.7 ps of spread and the SRAMs 86.7 ps ahead, no shape above M7, 16
chains flushed, the four-state reset check, the clock-gate edges and the PEAK
clear proof all pass. The head-tag proof failed there and was then retired
(below).

Scan enable
-----------

Shift mode no longer holds ``scan_en`` by case analysis, so it times the
scan-enable network into 8,056 SE pins and 10 clock-gate test enables at its
3,000 ps budget. Held high, it also stopped every rising edge at the clock
gates in OpenSTA, which left 7,894 of 8,079 register clock pins untimed in
shift. On release 1.2's RTL: setup +6,189 ps, hold +132 ps at SS and +77 ps
at FF on the ``scan_en`` paths. The receipt check of the views now compares
each mode's hand-off SDC with the constraints that sign-off reads; on the
file that the old ``mode_sdc.tcl`` wrote it reports
``case value of scan_en: sign-off's 0, hand-off X``.

Mutants and proofs
------------------

Sign-off's mutant draw on the repaired RTL leaves two survivors: 11, the
clock-gate test enable inverted at PC1's root gate (``make clock-gates``
rejects the same fault), and 90, the pairing drop bit read with bit 0 of the
pairing head stuck at 0. The ``ab_write`` run gained WRs at one a cycle
against tCCD 3, so that the WRs that enter the queue sit at pairing places of
both parities next to dropped ones (cf57f0c). The mutated RTL then fails
``ab_write``:

::

    BENCH FAIL PC0 WR 364 at edge 10915: operand 5ddb63ca..., expected 22c4c3d2...

and the mutant check of a CI run at 0ba90cc lists survivor 11 alone. The mutant of the head tag
(27 in the previous draw) now changes the ports: an AB WR pushed into an
empty queue with its data two cycles late waits for a stale tag. The bench
kills it in five runs, so ``make head-tag-proof``, whose rules the repaired
``pims_pc`` no longer keeps, is retired. The PEAK clear proof covers the new
registers (closed marking, drop bits, write buffer) and passes.

Not run or not met
------------------

- ``make model-faults`` finds no counterexample for 5 of 13 rule constants
  (``HOST_ACT_AFTER_GROUPS``, ``READ_WAITS_FOR_EARLIER``,
  ``HOST_WR_AFTER_SWAP``, ``HOST_PIM_WR_AFTER_AB``,
  ``HOST_AB_WR_AFTER_STAGED``), so it fails; ``make model`` passes. The
  issue model has no overlap of AB-PIM entries with the ring, which is where
  the two new contract rules would show.
- The setup margin fell from +87.2 ps to +59.5 ps, on the new path above.
- Standard-cell power at full load rose from 11.644 mW (1.1) to 12.525 mW
  with the write buffers and the larger netlist; no limit binds it, and the
  idle ratio fell to 5.49%.
