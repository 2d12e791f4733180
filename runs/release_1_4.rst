Release 1.4
===========

Release 1.4 mends the two faults of release 1.3 at a change between AB and
AB-PIM with commands queued (``runs/mode_change_staging.rst``): the head
waited again and again at the one-beat staging write buffer until the queue
overflowed, and an AB-PIM beat into entries 240 to 255 could replace the data
of a queued AB WR's ring slot. Both came from AB-mode write data living in
the staging halves, where it met AB-PIM beats and staged reads. Release 1.3
kept the streams out with two host-contract rules, which a channel controller
that can't see the queue can't keep, so the rules are withdrawn.

Design change
-------------

AB-mode write data now lives in a ring of flops in ``pims_staging``, apart
from the SRAMs, with ``UOP_QUEUE_DEPTH`` + 1 slots of 256 bits in each
pseudo-channel (commit 49a93df). An AB WR takes no port of a staging half,
so it never waits for the write buffer, and no AB-PIM beat reaches a ring
slot. The staging SRAMs keep 18 macros, as requirement 1 gives them.

Two ways of clocking the slots were synthesized:

.. list-table::
   :header-rows: 1

   * - slot clocking
     - synthesized cells
     - chip area (um2)
   * - release 1.3 (ring in staging entries 240 to 255)
     - 42,774
     - not recorded
   * - one hold multiplexer per bit, slots on the root gate
     - 87,117
     - not kept
   * - one clock gate per slot on the free clock (kept)
     - 62,857
     - 21,740.7

The gated version leaves out 8,704 hold multiplexers. At depth 8 it gives
48,336 cells. In the frozen outline the cells after scan (10,614.2 um2 with
12,640.3 um2 of macros in 34,721.4 um2 of core) start at 66.97% utilization,
against 54.82% for release 1.3 and the 53% target. The outline and the
die-area goal stay, and the starting utilization is a stated miss of the
target; ``make check-floorplan`` bounds it at 65 to 67%.

Tests
-----

The bench's ``mode_change`` cases (``ab_to_abpim``, ``abpim_to_ab``,
``ring_alias``) failed on release 1.3's RTL at depth 16 (``make sim`` at
2ad0bf0 and sign-off's bench run) and at depth 8 (``make sim-open`` at
1268295). With the reference model's ring kept apart and the two host waits
taken out of the bench, 1.3's RTL (32a4036) fails ``mode_switch``,
``mode_change``, ``staging_swap`` (entry 247 returns an AB WR's data) and
``ab_write`` (STAGING on reads of entries 240 to 255). On 49a93df every run
of ``make sim`` passes, and ``make sim-depths`` runs ``mode_change`` at
depth 8 and ``write_buffer`` at depths 8 and 4, all passing.

Sign-off's function checks on 49a93df (``--only
lock,design,bench,coverage,mutants,faults,gatesim``, 24 min at 6 jobs)
passed bench, coverage, mutants and faults (10 of 10). Gate-level
simulation needs the final database and was run later. The mutant check
left survivors 90 (the pairing drop bit read at the even place of a pair)
and 107 (the write buffer's address never loaded). Cases
``write_after_drop`` and ``buffer_readback`` (5b60b6d) kill both: each
mutated copy fails only the run that holds its case.

First layout
------------

The first build (flow of 49a93df, 8 threads) met timing in the flow's own
report, but not the clock plan, and its ECO route did not converge:

::

    eco: clk registers 320.9 to 438.7 ps before the Vt balance
    eco: 1138 clock buffers to LVT, clk registers 340.0 to 438.0 ps after the Vt balance
    eco: 618 DRC markers
    clk registers 17170 insertion_mean_ps 365.7 min_ps 316.6 max_ps 408.0 spread_ps 91.5
    clock_pin_slew_max_ps 67.1 at u_pc0.u_staging.buffer_data[109]_reg/CLK

Timed on the routed wires at SS, the ring registers spread from 298.8 to
408.8 ps and the others from 305.5 to 360.1 ps. Each slot's 256 registers sit
beside the operand path's bits, across about 80 x 125 um of their half, and
its gate got a tree of two levels whose last wires ran 43 ps with 144 ps of
slew. All 17 gates of a half had moved to one point. The other long wires
(30 ps, 104 ps of slew) were from buffers whose leaves had been moved to
their registers. The router kept 618 markers, shorts and end-of-line spacing
spread over the die, from its fourth to its 64th iteration. On a copy of the
database, taking off the wires of the 354 nets at the markers and routing
again cleared them in six iterations.

The flow therefore splits a gate of 32 to 1,000 registers that span more
than 65 um into copies with the same inputs, moves each buffer that drives
only leaves to their middle, and repeats the ECO route with the wires of the
nets at its markers taken off (commit 6063668). On the tree stage's estimate
the branches then lie within 18 ps of each other and the spread falls from
82.9 to 68.9 ps, but the latest branch, the PIM root gate's, is at 368 ps
against 349 ps before, and 1,065 balance buffers are added.

Second layout
-------------

The second build (flow of 6063668, 8 threads, from the placed database of
the first, whose stage inputs are unchanged) traded one set of misses for
another. The ECO's marker rounds did not help this time: each round took
the wires of the 337 nets at the markers off, and the route came back to the
same 422 markers (2,652, 513, 456, 427, then 422 to the 64th iteration).
The markers sit mostly on seven nets of buffers that the ECO's
``repair_design`` added on long nets across the PC1 ring, and on two
``scan_en`` tree nets.

::

    eco: clk registers 357.2 to 445.4 ps before the Vt balance
    eco: 1879 clock buffers to LVT, clk registers 366.3 to 445.1 ps after the Vt balance
    eco: 422 DRC markers, wires of 337 nets at them taken off
    eco: 422 DRC markers
    final SS: worst slack max -26.9, worst slack min 21.3
    wire9699/A 320.00 343.96 -23.96 (VIOLATED)
    u_pc1.u_staging.u_ring[13].u_gate.u_icg_copy_23/ENA 320.00 343.69 -23.69 (VIOLATED)
    clk registers 17170 insertion_mean_ps 383.6 min_ps 341.8 max_ps 423.3 spread_ps 81.4
    clock_pin_slew_max_ps 59.1 at u_pc0.u_staging.buffer_data[109]_reg/CLK

The copies of a ring gate share its enable, so that net now runs to up to
eight gates across the half and breaks the 320 ps slew limit at SS. The
1,065 balance buffers and the gate copies crowd the ring further, and setup
at SS went from +9.5 to -26.9 ps in the flow's own report.

.. list-table::
   :header-rows: 1

   * - figure (flow report, SS unless named)
     - release 1.3
     - first layout (49a93df)
     - second layout (6063668)
   * - setup, hold at FF
     - +59.5 ps, +9.8 ps (sign-off)
     - +9.5 ps, +5.3 ps
     - -26.9 ps, +9.1 ps
   * - ``clk`` registers, spread
     - 337.1 ps latest, 39.7 ps (clock-tree check)
     - 316.6 to 408.0 ps, 91.5 ps
     - 341.8 to 423.3 ps, 81.4 ps
   * - clock-pin slew
     - 40.8 ps (sign-off)
     - 67.1 ps
     - 59.1 ps
   * - slew over the limit
     - none
     - none in the flow report
     - 11 pins, up to 344.0 ps against 320
   * - ECO route markers
     - 0
     - 618
     - 422
   * - placed cells with taps, area
     - 45,110, 19,388 um2
     - 71,376, 23,998 um2 (global route)
     - 73,854, 24,264 um2 (global route)

Neither layout closes. A third attempt, which this release does not
contain, would keep the gate copies for the clock but drive their enables
from a buffer beside each group of copies, hang the ring gates below the
root gate instead of on the free clock (the review's G3, which also takes
their balance buffers off the free clock in SB), and look at the PIM root
gate's branch, now the latest at about 368 ps on the tree stage's estimate.

Sign-off of the second layout
-----------------------------

``signoff run signoff/pims.toml --record`` on the second layout (55 min at 6
jobs, views of 77bbcdd) wrote ``runs/signoff.csv`` and gave:

::

    FAIL  electrical   11 of 13 items passed, 378 s
            fail slew/func/SS: 11 pins over; worst wire9699/A 0.3369 ns (at most 0.32), u_pc1.u_staging.u_ring[13].u_gate.u_icg_copy_23/ENA 0.3367 ns (at most 0.32)
    FAIL  slack        38 of 39 items passed, 382 s
            fail setup/func/SS: -0.006101 ns (at least 0), _104821_/QN to u_pc1.u_staging.u_ring[13].u_gate.u_icg/ENA; 2 of 36020 endpoints miss, by 0.006586 ns in all
    PASS  drc          3 of 3 items passed, 1751 s
    PASS  mutants      2 of 2 items passed, 1745 s
    PASS  faults       10 of 10 items passed, 1549 s
    SIGNOFF FAIL pims (not signed off): 28 passed; failed: slack, electrical; not applicable: frozen, antenna, levels, record

Everything else passed: bench (16 items), coverage (lines 99.6%, the
write buffer's forward select at ``rtl/pims_staging.sv`` lines 152 and 153
not reached), mutants 30 of 30 and 20 of 20, planted faults 10 of 10, gate-level
simulation, equivalence, LVS, DRC, routing, crossings, clocks (port skew
40.3 ps, clock slew 48.7 ps), hold (+8.5 ps at FF), IR drop 2.93%, and the
die-area goal (36,447.7 um2). The router's 422 markers are not errors of
the sign-off deck.

The project checks, each run alone on the same build: SLVT share 3.48%,
track share M6 32.1% and M7 30.2%, utilization 66.97%, GDS ceiling, scan
shift of 16 chains (1,077 and 1,078 flops and the lockup latch), the
four-state reset check, the clock-gate edges and the PEAK-clear proof pass.
The clock-tree check reports ``clk`` at SS from 366.5 to 454.2 ps (87.7 ps of
spread) with the SRAMs 99.1 ps ahead, against the plan's 340 ps and 60 ps.
The idle ratio fails:

::

    workload: ... total 52.271 mW, macros 36.658 mW, standard cells 15.612 mW
    sb_peak: ... total 5.063 mW, macros 2.320 mW, standard cells 2.743 mW
    IDLE RATIO FAIL: sb_peak draws 17.57% of the standard-cell power of workload, limit 15%

In SB the ring's 188 gates and the balance buffers ahead of them still see
every edge of the free clock.

The two sign-off failures, the clock-tree targets and the idle ratio are
listed in ``signoff/pending``. ``make checks-selftest``,
``make views-check-selftest``, a clean-clone ``make signoff`` and a full
``.ci/run`` were not run for this layout.

Trial for the next step
-----------------------

On the second layout's database, outside the flow and without writing it,
the four ``HB1xp67`` buffers that the ECO put on the slot 9 and 13 enables
(``wire9697`` to ``wire9700``) and the flop that drives the slot 13 enable
(``_104821_``, ``SDFHx1``) were given the SLVT cell of the same layout and
timed again in OpenSTA with the SS view's parasitics
(a scratch script, not committed):

::

    TRIAL before
    worst slack max -26.9
    wire9699/A 320.0 344.0 -24.0 (VIOLATED)   (11 pins)
    TRIAL after
    worst slack max 12.5                       (no slew violator)

This timing reads the setup miss as -26.9 ps where sign-off reads -6.1 ps.
No wire changes with such a swap, so it fits a scripted step after the
route. It was not made part of the flow or signed off in this release.
