Release 1.1
===========

Release 1.1 is release 1.0's design (RTL f9e1f47, queue depth 16, the same
outline and limits) with a clock tree designed to need fewer hold cells and
less clock power. A clone of commit 1bb91d0 with an empty ``build/`` (a link
to an empty folder under ``/var/cache``) ran
``make signoff SIGNOFF_ARGS=--record`` at 8 threads in one go: it built
every stage from synthesis to the hand-off views, ran their receipt check,
the whole sign-off and ``make checks``, and gave SIGNOFF PASS in
127.2 minutes. The record file that it wrote equals the committed
``runs/signoff.csv``, and the views it built equal the committed ``views/``
byte for byte. ``signoff run signoff/pims.toml --release`` then ran on the
same build at the same commit, and ``make views-check-selftest`` and
``make checks-selftest`` ran beside it.

The layout is the one signed off earlier at d0a3e87 (its record follows,
under "The d0a3e87 build"): the final DEF of this build equals that build's
byte for byte. 1bb91d0 changes only the hand-off step, which now writes each
input's setup and hold in the Liberty views as a table over the input's
transition, and the documents. The figures below, from the hold causes to
the before-and-after table, hold for both builds.

This is the third build of 1.1. The first, cc4495b, met every target but
the power target; its record follows the power attempts below.

Stages
------

Finish times of the stages, from the stage logs of the build (started at
06:01:05; ``make ci`` ran at 4 threads beside it from 06:02 to 06:25):

.. list-table::
   :header-rows: 1

   * - stage
     - finished
     - minutes
   * - synthesis
     - 06:01:54
     - 0.8
   * - floorplan, grid
     - 06:03:52
     - 2.0
   * - global and detailed placement, scan stitch
     - 06:14:18
     - 10.4
   * - clock tree, leaf sizing, scan restitch and repair, clock reports
     - 06:20:54
     - 6.6
   * - global route
     - 06:25:07
     - 4.2
   * - detailed route
     - 06:51:01
     - 25.9
   * - finish (fill, final views)
     - 06:53:07
     - 2.1
   * - ECO (extraction, Vt balance, slew and hold repair, reroute with one
       retry, fill), its GDS
     - 07:13:34
     - 20.5
   * - hand-off views with the input-transition tables, receipt check
     - 07:20:34
     - 7.0
   * - receipt check again, whole sign-off
     - 07:48:04
     - 27.5
   * - ``make checks``
     - 08:08:15
     - 20.2

Tool output
-----------

The ECO, as in the d0a3e87 build::

    eco: clk registers 276.0 to 337.4 ps before the Vt balance
    eco: 407 clock buffers to LVT, clk registers 291.7 to 336.9 ps after the Vt balance
    eco: round 0, 1 pins without access, 208 wires taken off
    eco: 0 DRC markers

The receipt check of the views, run by ``make handoff`` and again by
``make signoff``::

    VIEWS CHECK timing_SS PASS: 41 figures of 16 inputs and 9 outputs, worst difference setup 1.9, hold 3.0 (tolerance 15), clock-to-output 1.3 (tolerance 3) ps
    VIEWS CHECK timing_TT PASS: 41 figures of 16 inputs and 9 outputs, worst difference setup 2.2, hold 2.7 (tolerance 15), clock-to-output 1.2 (tolerance 3) ps
    VIEWS CHECK timing_FF PASS: 41 figures of 16 inputs and 9 outputs, worst difference setup 2.0, hold 2.3 (tolerance 15), clock-to-output 1.1 (tolerance 3) ps
    VIEWS CHECK PASS: ports, outline, sides, feed, timing_SS, timing_TT, timing_FF

The worst setup and hold differences are at ``pm_credit[1]`` in each corner
(at SS setup 9.2 ps from the view against 7.3 ps flat, hold 135.4 against
138.4 ps). With the sharp-edge values of the d0a3e87 build they were 10.5
and 8.3 ps at SS.

The last lines of ``make signoff``::

    PASS  rebuilt      5 of 5 items passed, 4 s
    ...
    PASS  mutants      2 of 2 items passed, 1560 s
    PASS  drc          3 of 3 items passed, 1585 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pims: 29 passed; not applicable: frozen, antenna, levels, faults, record

and of its ``make checks``::

    idle-ratio      PASS idle_sb_peak_mw 0.667, idle_workload_mw 11.644, idle_ratio_pct 5.73
    slvt-share      PASS slvt_share_pct 2.95
    track-share     PASS track_share_M6_pct 32.1, track_share_M7_pct 30.2, ir_drop_pct 2.8070000000000004, ir_drop_mv 19.649
    utilization     PASS utilization_pct 53.02
    clock-tree      PASS clock_clk_SS_insertion_max_ps 337.1, clock_clk_SS_skew_ps 45.3, clock_clk_SS_sram_lead_ps 83.1, ...
    gds-ceiling     PASS gds_shapes_above_m7 0
    scan-shift      PASS scan_chains_failing 0
    xcheck          PASS xcheck_cycles 1542, xcheck_unknown_samples 0, xcheck_mismatches 0
    clock-gates     PASS 
    head-tag-proof  PASS 

With ``--record`` the record check writes the figures rather than comparing
them; the release run below compares them. Sign-off's mutant check lists
the same two survivors as in 1.0 (10, the clock gate's test pin, and 27, the
empty queue's head-tag load), answered by ``make clock-gates`` and
``make head-tag-proof``.

Nothing stands in ``signoff/pending`` or ``tb/pending``.

The release run, at 1bb91d0 on the same build (29.3 minutes, beside
``make views-check-selftest`` and then ``make checks-selftest``)::

    signoff 1.6d: pims (block, asap7); logs in /var/cache/pims-rel13/signoff/release
    ...
    PASS  drc          3 of 3 items passed, 1714 s
    PASS  mutants      2 of 2 items passed, 1745 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS pims: 30 passed; not applicable: frozen, antenna, levels, faults

Self-tests on this build: ``make views-check-selftest`` (3.2 min) ended
``VIEWS CHECK SELFTEST PASS: every damaged view was rejected`` (the damaged
setup arc of ``cc_pc0_cmd_valid`` read 50.3 ps off at SS), and
``make checks-selftest`` (17.5 min) passed all ten self-tests, from
``idle-ratio-selftest`` to ``head-tag-proof-selftest``. ``make ci`` from a
clean clone of 1bb91d0 passed in 22.6 minutes at 4 threads beside the build.

What failed or went unchecked: the SRAM figures remain estimates; sign-off's
mutant check still counts survivors 10 and 27; the leaf sizing, the Vt
balance and the input-transition tables were not put to a separate review of
the plan; the tables' effect is measured by the receipt check only at its
sampled ports (16 inputs of each interface).

The d0a3e87 build
-----------------

The same layout was first signed off in two invocations. A clone of commit
efd0af7 with an empty ``build/`` ran
``make signoff SIGNOFF_ARGS=--record`` at 8 threads. It built every stage
from synthesis to the hand-off views, and its sign-off passed every check
but ``rebuilt``: efd0af7 still held the views of the first 1.1 build, and
this build's views differ from them. The views were committed in d6220cf,
copied from an earlier build of the same sources whose final DEF and views
equal this build's byte for byte. The clone was brought to d6220cf and ran
``make signoff SIGNOFF_ARGS=--record`` again: every stage was up to date
(the stages hash their inputs, and ``views/`` is none of them), so it ran
the receipt check, the whole sign-off and ``make checks`` on the same build,
and gave SIGNOFF PASS. The clone was then brought to the release commit
d0a3e87, whose commits after d6220cf change only documents, pictures and the
record file that the second run wrote (``runs/signoff.csv``), and
``signoff run signoff/pims.toml --release`` ran on the same build. The
earlier build ran its ECO, then ``make checks`` and a whole sign-off at
3 cores beside this one, so the stage times are longer than on an idle
machine.

Stages of the d0a3e87 build
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - stage
     - finished
     - minutes
   * - synthesis
     - 01:57:25
     - 0.8
   * - floorplan, grid
     - 01:58:47
     - 1.4
   * - global and detailed placement, scan stitch
     - 02:06:02
     - 7.3
   * - clock tree, leaf sizing, scan restitch and repair, clock reports
     - 02:10:52
     - 4.8
   * - global route
     - 02:14:51
     - 4.0
   * - detailed route
     - 02:39:11
     - 24.3
   * - finish (fill, final views)
     - 02:41:02
     - 1.9
   * - ECO (extraction, Vt balance, slew and hold repair, reroute with one
       retry, fill), its GDS
     - 03:01:27
     - 20.4
   * - hand-off views, receipt check
     - 03:08:49
     - 7.4
   * - receipt check again, whole sign-off (failed on ``rebuilt`` only)
     - 03:41:40
     - 32.9
   * - second ``make signoff``: receipt check, whole sign-off
     - 04:21:00
     - 35.5
   * - second ``make signoff``: ``make checks``
     - 04:42:37
     - 21.5

The first ``make signoff`` took 105.1 minutes and the second 57.2. The ECO's Vt
balance reported ``eco: 407 clock buffers to LVT, clk registers 291.7 to
336.9 ps after the Vt balance``; the router stopped once on DRT-1231 and
routed clean after the retry (``eco: round 0, 1 pins without access, 208
wires taken off``, then ``eco: 0 DRC markers``).

Tool output of the d0a3e87 build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first ``make signoff`` ended::

    FAIL  rebuilt      2 of 5 items passed, 3 s
            fail views/pims_FF.lib: 4295 entries differ from build/handoff/pims_FF.lib: ...
    ...
    SIGNOFF FAIL pims (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record

The last lines of the second::

    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pims: 29 passed; not applicable: frozen, antenna, levels, faults, record

With ``--record`` the record check writes the figures rather than comparing
them; the release run below compares them. Sign-off's mutant check lists
the same two survivors as in 1.0 (10, the clock gate's test pin, and 27, the
empty queue's head-tag load), answered by ``make clock-gates`` and
``make head-tag-proof``.

``make checks``::

    idle-ratio      PASS idle_sb_peak_mw 0.667, idle_workload_mw 11.644, idle_ratio_pct 5.73
    slvt-share      PASS slvt_share_pct 2.95
    track-share     PASS track_share_M6_pct 32.1, track_share_M7_pct 30.2, ir_drop_pct 2.8070000000000004, ir_drop_mv 19.649
    utilization     PASS utilization_pct 53.02
    clock-tree      PASS clock_clk_SS_insertion_max_ps 337.1, clock_clk_SS_skew_ps 45.3, clock_clk_SS_sram_lead_ps 83.1, ...
    gds-ceiling     PASS gds_shapes_above_m7 0
    scan-shift      PASS scan_chains_failing 0
    xcheck          PASS xcheck_cycles 1542, xcheck_unknown_samples 0, xcheck_mismatches 0
    clock-gates     PASS 
    head-tag-proof  PASS 

The receipt check of the views, run by ``make handoff`` and again by
``make signoff``::

    VIEWS CHECK timing_SS PASS: 41 figures of 16 inputs and 9 outputs, worst difference setup 10.5, hold 8.3 (tolerance 15), clock-to-output 1.3 (tolerance 3) ps
    VIEWS CHECK PASS: ports, outline, sides, feed, timing_SS, timing_TT, timing_FF

The worst setup difference is at ``pm_credit[1]`` (7.31 ps flat against
-3.20 ps from the view).

Self-tests on this build, after the second ``make signoff``: ``make
views-check-selftest`` (2.8 min, beside the release run) ended ``VIEWS CHECK
SELFTEST PASS: every damaged view was rejected``, and ``make
checks-selftest`` (18.1 min, beside the release run at first) passed all ten
self-tests, from ``idle-ratio-selftest`` to ``head-tag-proof-selftest``.

The release run (30.0 minutes, at d0a3e87 on the same build, beside
``make views-check-selftest`` and then ``make checks-selftest``)::

    signoff 1.6d: pims (block, asap7); logs in build/signoff/release
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS pims: 30 passed; not applicable: frozen, antenna, levels, faults

Nothing stands in ``signoff/pending`` or ``tb/pending``. What failed or went
unchecked: the SRAM figures remain estimates; sign-off's mutant check still
counts survivors 10 and 27; the leaf sizing and the Vt balance were not put
to a separate review of the plan.

Hold cells of the release layout by cause
-----------------------------------------

``scripts/hold_causes.tcl`` and ``scripts/hold_causes.py`` on the d0a3e87
build, whose tree-stage and final databases equal 1bb91d0's
(tree stage before repair, and the final database; 84 s at 8 threads), with
the terms as in the tables of 1.0 further down (mean terms in ps, one row per
endpoint at its worst corner; every path's terms rebuild its slack to
0.001 ps):

.. list-table::
   :header-rows: 1

   * - class
     - hold cells (tree, route, ECO)
     - endpoints
     - need
     - skew
     - derate
     - uncertainty
     - intrinsic
   * - scan hop
     - 58 (37, 7, 14)
     - 36
     - 2.8
     - 4.5
     - 3.5
     - 10.0
     - -25.2
   * - port path
     - 708 (589, 5, 114)
     - 589
     - 27.2
     - 3.0
     - 24.8
     - 10.0
     - -20.6
   * - SRAM input
     - 81 (79, 2, 0)
     - 79
     - 4.9
     - -17.5
     - 12.8
     - 10.0
     - -10.4
   * - functional D
     - 36 (27, 1, 8)
     - 29
     - 13.3
     - 26.0
     - 15.1
     - 10.0
     - -47.7
   * - all
     - 883 (732, 15, 136)
     - 733
     -
     -
     -
     -
     -

882 of the cells are HB4xp67 and one a BUFx2. Of the 8,039 scan hops, 7,615
stay within one leaf and none of them misses; 36 of the 424 that cross
leaves were below the margin before repair. Port paths remain the class that
takes most cells, for the reason given for the first build: about 25 ps of
derate on the budget's reference path.

Power attempts
--------------

The first 1.1 build (cc4495b, below) met every target but power: its
standard cells drew 12.659 mW at full load against 1.0's 12.214 mW, because
the SLVT clock cells took 0.42 mW more internal power. Three attempts were
made at that target, each judged on the idle-ratio check's power and the
clock-tree check's insertion and spread:

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - attempt
     - standard-cell power
     - result
   * - 1: an all-LVT tree, every tree buffer swapped back in place on the
       first build's final database
     - 12.228 mW (estimate)
     - dropped: misses power, and the latest register at 375.1 ps with
       65.5 ps of spread misses both clock targets
   * - 2: leaf clusters of up to 32 registers within 50 um (24 within 40),
       run through detailed route
     - 11.988 mW (estimate on the routed database, before the ECO)
     - dropped: 358 tree buffers against 472, but the registers spread from
       256.7 to 329.2 ps at SS on the routed wires, 72.5 ps against 60
   * - 3: each leaf sized to its load at CTS, and the early parts of the tree
       swapped to LVT after routing (specification, sections Leaf sizing and
       Vt balance after routing)
     - 11.644 mW (idle-ratio check)
     - kept: this release

The estimates of attempts 1 and 2 come from the idle-ratio check's power
script (``scripts/power_groups.tcl``) on the named database with the first
build's full-load activity file, which differs from the check's own run only
in that the activity is not simulated again on the new netlist; on the first
build's own final database the same script gives 12.655 mW against the
check's 12.659 mW. The spread of attempt 2 is the clock-tree check's measure
(latest arrival with the SDC's derates, extracted wires, SS) on the database
before the ECO, whose repair does not touch the tree.

In attempt 3 the tree stage gave 366 leaves a BUFx6f and 2 a BUFx8 (all 368
were BUFx12), with the clock-pin slew at SS at most 48.4 ps on the placement
estimate. After routing, the registers spread from 276.0 to 337.4 ps at SS
(61.4 ps): the routed wires had again made the PC1 half earlier than PC0's.
The Vt balance at the head of the ECO swapped 407 tree buffers to LVT in five
rounds, with no swap undone, and brought them to 291.7 to 336.9 ps (45.2 ps)
without moving a wire. The first route of the ECO then left 102 markers that
60 iterations did not clear, 78 of them between a clock net with the tree
builder's double-spacing rule and VDD or VSS beside a clock cell's pin, and
39 of the first 40 lay on a clock cell. The ECO now takes that rule off
before it routes, and the same ECO then routed clean (one DRT-1231 retry,
208 wires taken off, 0 markers).

Before and after
----------------

Release 1.0 is its release build (``runs/release_1_0.rst``), with its
register and SRAM figures from the current clock-tree check on that build;
the first 1.1 build is cc4495b (below); release 1.1 is the 1bb91d0 build,
whose layout equals the d0a3e87 build's.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - 1.0
     - first 1.1 build
     - release 1.1
   * - hold cells (tree, global route, ECO)
     - 2,202 (1,951, 107, 144)
     - 990 (716, 131, 143)
     - 883 (732, 15, 136)
   * - ``clk`` registers at SS, spread
     - 342.2 to 417.0 ps, 74.8 ps
     - 276.4 to 331.2 ps, 54.8 ps
     - 291.8 to 337.1 ps, 45.3 ps
   * - ``clk`` registers at TT, spread
     - 251.0 to 306.6 ps, 55.6 ps
     - 211.7 to 258.6 ps, 46.8 ps
     - 220.0 to 261.8 ps, 41.9 ps
   * - ``clk`` registers at FF, spread
     - 195.4 to 243.0 ps, 47.6 ps
     - 171.1 to 218.7 ps, 47.6 ps
     - 175.1 to 220.7 ps, 45.6 ps
   * - SRAMs' lead on the registers' mean, SS / TT / FF
     - 29.1 / 20.7 / 16.1 ps
     - 65.2 / 50.7 / 42.6 ps
     - 83.1 / 59.9 / 46.1 ps
   * - tree buffers: leaves (sizes), Vt
     - BUFx12 LVT
     - 370 BUFx12, all SLVT
     - 366 BUFx6f and 2 BUFx8; 407 buffers LVT after the ECO, the rest SLVT
   * - standard-cell power, full load, TT
     - 12.214 mW
     - 12.659 mW
     - 11.644 mW
   * - of it the clock network (tree buffers and gates): internal,
       switching, leakage
     - 4.112 mW: 1.777, 2.333, 0.002
     - 4.567 mW: 2.199, 2.348, 0.020
     - 3.557 mW: 1.212, 2.341, 0.004
   * - of it registers (clock pins inside), logic
     - 6.736 mW, 1.367 mW
     - 6.740 mW, 1.352 mW
     - 6.740 mW, 1.347 mW
   * - standard-cell power at SB peak, idle ratio
     - 0.699 mW, 5.72%
     - 0.777 mW, 6.14%
     - 0.667 mW, 5.73%
   * - whole block at sign-off's workload
     - 60.58 mW
     - 60.82 mW
     - 60.41 mW
   * - setup slack, SS (func)
     - +112.9 ps
     - +104.6 ps
     - +86.1 ps, at an input of a kernel SRAM
   * - hold slack, FF / SS
     - +5.6 / +12.1 ps
     - +9.9 / +25.1 ps
     - +7.9 / +16.4 ps
   * - port registers from the mean, ``clk`` at SS
     - 29.4 ps
     - 20.4 ps
     - 20.9 ps
   * - clock slew (sign-off)
     - 39.0 ps
     - 37.6 ps
     - 44.2 ps
   * - cells placed, standard-cell area
     - 41,858, 6,301.7 um2
     - 40,668, 6,182.2 um2
     - 40,557, 6,138.6 um2
   * - SLVT share
     - 2.66%
     - 3.94%
     - 2.95%
   * - grid share of M6 and M7; clock wire on M6 and M7
     - 32.1% and 30.2%; 399.4 and 81.3 um
     - 32.1% and 30.2%; 443.6 and 30.0 um
     - 32.1% and 30.2%; 438.1 and 34.0 um
   * - static IR drop, VDD and VSS, TT
     - 2.78% and 2.81%
     - 2.79% and 2.82%
     - 2.78% and 2.81%
   * - Liberty against flat timing, worst (``pm_credit[1]``, SS)
     - 12.0 ps (setup)
     - 9.8 ps (setup)
     - 3.0 ps (hold; setup 1.9 ps), with the input-transition tables; 10.5 ps
       (setup) in the d0a3e87 build
   * - ``make signoff`` from an empty build
     - 132.6 min
     - 135.4 min
     - 127.2 min with ``make checks`` (1bb91d0); at d0a3e87 105.1 min to the
       failed rebuilt check, then 57.2 min with every stage up to date

The smaller leaves and the LVT upper stages cut the clock network's internal
power from 2.199 to 1.212 mW; its switching power, set by the clock nets and
the registers' clock pins, is where it was. The latest register is later
than in the first build (337.1 against 331.2 ps), since the smaller leaves
are slower where their clusters are heavy; the Vt balance never makes the
latest register later. The SRAMs' larger lead costs their input paths setup
time, and the worst setup path at SS is now an address input of a kernel
SRAM (+86.1 ps). The clock slew that sign-off reads rose from 37.6 to
44.2 ps with the smaller leaves, within the 60 ps limit.


First build (cc4495b)
---------------------

The first build of 1.1, a clean checkout of cc4495b, had the tree without
leaf sizing or Vt balance. It met every target but the power target, and
its hold-cause tables below are the ones that shaped the tree.

Stages of the first build
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - stage
     - finished
     - minutes
   * - synthesis
     - 20:52:11
     - 0.9
   * - floorplan, grid
     - 20:54:08
     - 2.0
   * - global and detailed placement, scan stitch
     - 21:03:04
     - 9.0
   * - clock tree, scan restitch and repair, clock reports
     - 21:09:19
     - 6.3
   * - global route
     - 21:14:23
     - 5.1
   * - detailed route
     - 21:40:06
     - 25.7
   * - finish (fill, final views)
     - 21:42:41
     - 2.6
   * - ECO (extraction, slew and hold repair, reroute with one retry, fill),
       its GDS
     - 22:04:35
     - 21.9
   * - hand-off views, receipt check
     - 22:12:25
     - 7.8
   * - receipt check again, whole sign-off
     - 22:43:51
     - 31.4
   * - ``make checks``
     - 23:06:37
     - 22.8

``make signoff`` took 135.4 minutes from start to end. In the ECO the router
stopped once on DRT-1231 at ``u_pc1.encoded[212]_reg/SE`` and routed clean
after the retry (``eco: round 0, 1 pins without access, 100 wires taken
off``, then ``eco: 0 DRC markers``).

Tool output of the first build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The last lines of ``make signoff``::

    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pims: 29 passed; not applicable: frozen, antenna, levels, faults, record

With ``--record`` the record check writes the figures rather than comparing
them; the release run below compares them. Sign-off's mutant check lists
the same two survivors as in 1.0 (10, the clock gate's test pin, and 27, the
empty queue's head-tag load), answered by ``make clock-gates`` and
``make head-tag-proof``.

``make checks``::

    idle-ratio      PASS idle_sb_peak_mw 0.777, idle_workload_mw 12.659, idle_ratio_pct 6.14
    slvt-share      PASS slvt_share_pct 3.94
    track-share     PASS track_share_M6_pct 32.1, track_share_M7_pct 30.2, ir_drop_pct 2.8174285714285716, ir_drop_mv 19.722
    utilization     PASS utilization_pct 53.02
    clock-tree      PASS clock_clk_SS_insertion_max_ps 331.2, clock_clk_SS_skew_ps 54.8, clock_clk_SS_sram_lead_ps 65.2, ...
    gds-ceiling     PASS gds_shapes_above_m7 0
    scan-shift      PASS scan_chains_failing 0
    xcheck          PASS xcheck_cycles 1542, xcheck_unknown_samples 0, xcheck_mismatches 0
    clock-gates     PASS
    head-tag-proof  PASS

The receipt check of the views, run by ``make handoff`` and again by
``make signoff``::

    VIEWS CHECK timing_SS PASS: 41 figures of 16 inputs and 9 outputs, worst difference setup 9.8, hold 7.3 (tolerance 15), clock-to-output 1.8 (tolerance 3) ps
    VIEWS CHECK PASS: ports, outline, sides, feed, timing_SS, timing_TT, timing_FF

Self-tests on this build, the item that 1.0 left open: ``make
views-check-selftest`` (3.2 min, run while sign-off ran) ended
``VIEWS CHECK SELFTEST PASS: every damaged view was rejected``, and
``make checks-selftest`` (19.4 min, run beside the release run) passed all
ten self-tests, from ``idle-ratio-selftest`` to ``head-tag-proof-selftest``.

The release run (30.1 minutes, beside ``make checks-selftest``)::

    signoff 1.6d: pims (block, asap7); logs in build/signoff/release
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS pims: 30 passed; not applicable: frozen, antenna, levels, faults

Nothing stands in ``signoff/pending`` or ``tb/pending``. What failed or went
unchecked: the power target (below) is missed; the SRAM figures remain
estimates; sign-off's mutant check still counts survivors 10 and 27.

Hold cells of 1.0 by cause
--------------------------

``scripts/hold_causes.tcl`` loads 1.0's database of the tree before any
repair (``4_1_tree.odb``) as the tree stage timed it, with SS and FF, and
reads every hold path below the flow's 10 ps repair margin in full. Each path
is split into the nominal skew between the launch and capture clock pins, the
derate below the common point (5% early on launch, 5% late on capture, less
the reconvergence credit), the 10 ps uncertainty, and the intrinsic part
(library hold time less the derated data delay). The terms rebuild every
path's slack to 0.002 ps. Each of the 2,202 hold cells of 1.0's final
database is then traced forward to the pins it serves and takes their class
(``scripts/hold_causes.py``). Mean terms in ps, one row per endpoint at its
worst corner:

.. list-table::
   :header-rows: 1

   * - class
     - hold cells (tree, route, ECO)
     - endpoints
     - need
     - skew
     - derate
     - uncertainty
     - intrinsic
   * - scan hop
     - 1,119 (924, 95, 100)
     - 908
     - 9.3
     - 8.1
     - 11.3
     - 10.0
     - -30.1
   * - port path
     - 652 (649, 3, 0)
     - 623
     - 46.1
     - 15.2
     - 37.0
     - 10.0
     - -26.2
   * - SRAM input
     - 409 (363, 7, 39)
     - 409
     - 11.7
     - -2.4
     - 13.8
     - 10.0
     - -19.7
   * - functional D
     - 22 (15, 2, 5)
     - 19
     - 14.2
     - 22.7
     - 15.6
     - 10.0
     - -44.1
   * - lockup latch
     - 0
     - 0
     -
     -
     -
     -
     -

The need includes the 10 ps repair margin. Every one of the 2,202 cells is an
HB4xp67. Of the 8,039 scan hops, the 5,046 between registers of one leaf had
no hold miss, and all 908 violating hops crossed leaves. Most register paths
shared their clock only down to the root buffer or a level-1 buffer, above
the gates and their balance buffers, so about 300 ps of each clock path took
the full derate. Port paths are worse still: the budget counts from a
reference register near the mean arrival, and the timer gives that reference
path no reconvergence credit against the capture path, so about 400 ps on
each side is derated. SRAM inputs missed at FF only, where the typical-only
SRAM keeps its 50 ps hold time.

Worst path of each class (1.0, ``4_1_tree``)::

    scan hop, SS: u_pc0.u_queue.storage[12][42]_reg -> error_set[6]_reg/SI
       0.637  359.443 ^ u_pc0.u_queue.storage[12][42]_reg/CLK (SDFHx1_ASAP7_75t_L)
       7.395  444.840 ^ error_set[6]_reg/CLK (SDFHx1_ASAP7_75t_L)
       9.320  464.160   library hold time
              -44.536   slack (VIOLATED)
    split: skew 45.3, derate 40.1, uncertainty 10.0, intrinsic -50.9, margin 10

    port path, SS: scan_in[13] -> u_pc0.encoded[0]_reg/SI
       0.704  366.244 ^ u_pc0.operand[140]_reg/CLK (SDFHx1_ASAP7_75t_L)
       0.000  366.244 v input external delay
       2.464  454.648 ^ u_pc0.encoded[0]_reg/CLK (SDFHx1_ASAP7_75t_L)
       0.000  464.648   clock reconvergence pessimism
              -74.902   slack (VIOLATED)
    split: skew 47.5, derate 40.9, uncertainty 10.0, intrinsic -23.5, margin 10

    SRAM input, FF: u_pc0.u_frontend.wdata_q[91]_reg -> ...u_lane[1].u_sram.u_ram/wd_in[27]
       3.498  238.058 ^ u_pc0.u_staging.u_half[0].u_lane[1].u_sram.u_ram/clk (fakeram_256x64)
      -9.528  238.530   clock reconvergence pessimism
      50.000  288.530   library hold time
              -21.330   slack (VIOLATED)
    split: skew 9.0, derate 14.2, uncertainty 10.0, intrinsic -11.9, margin 10

So the new tree had to keep scan hops inside one leaf, shorten every clock
path (the derate scales with it), and clock the SRAMs well ahead of their
writers. The tree stage's reference register was rebuilt from the checkpoint
as ``u_pc0.operand[140]_reg`` where the flow had ``operand[184]_reg``, which
moves port paths by about 0.5 ps (1,959 endpoints below the margin against
the log's 1,961).

What the tree does
------------------

The tree as built is described in the specification, section Clock tree.
These steps of ``flow/cts.tcl`` answer the causes above:

* Scan hops: after the tree, ``flow/scan_restitch.tcl`` takes the ``clk``
  registers in the order of a walk through the built tree and cuts that
  order into the chains' existing lengths. Hops within one leaf rose from
  5,046 to 7,615 of 8,039, and scan-hop endpoints below the margin before
  repair fell from 908 to 34.
* Derate: every clock cell is SLVT, the builder's root buffer that only
  passed the clock on is taken out, and a BUFx16f beside the ``clk`` pin
  drives the trunk, so the port's driver no longer sees the whole wire
  (56 ps of 1.0's insertion at SS). The latest register moved from 421 to
  316 ps at SS on the tree stage's estimate.
* SRAMs: each root gate's eight SRAMs are clocked two stages below the gate,
  from one buffer at their middle. SRAM-input endpoints below the margin
  before repair fell from 409 to 60, with a mean need of 3.8 ps.
* Balance: branches are balanced on the legal placement, and a branch within
  20 ps of the target is left alone, so the root-gate branches take at most
  one balance buffer. 51 balance buffers in all (54 in 1.0).

Port paths are the class that remains (598 endpoints below the margin before
repair, against 623, with a mean need of 31.8 ps against 46.1). Their need is
set by the budget, which counts from a reference register near the mean and
gives that reference no reconvergence credit against the capture path: with
about 300 ps of clock on each side, 5% early and 5% late still take 28 ps.
After the tree the port paths were repaired to just the 10 ps margin, so the
extracted wires of global route and the ECO took 247 of them under it again,
one cell each (3 in 1.0, whose single cell a path overshot the margin).

The same scripts on the release build give the hold cells of 1.1 by class
(mean terms in ps, one row per endpoint at its worst corner):

.. list-table::
   :header-rows: 1

   * - class
     - hold cells (tree, route, ECO)
     - endpoints
     - need
     - skew
     - derate
     - uncertainty
     - intrinsic
   * - scan hop
     - 60 (34, 15, 11)
     - 34
     - 3.0
     - 4.8
     - 4.3
     - 10.0
     - -26.0
   * - port path
     - 845 (598, 116, 131)
     - 598
     - 31.8
     - 10.2
     - 28.0
     - 10.0
     - -26.3
   * - SRAM input
     - 60 (60, 0, 0)
     - 60
     - 3.8
     - -20.2
     - 13.0
     - 10.0
     - -9.1
   * - functional D
     - 25 (24, 0, 1)
     - 26
     - 14.7
     - 28.9
     - 15.7
     - 10.0
     - -50.0
   * - all
     - 990 (716, 131, 143)
     - 718
     -
     -
     -
     -
     -

Tree attempts of the first build
--------------------------------

Each attempt was run through the tree stage, judged on its hold repair and
the clock report, and kept or dropped before the whole flow was run.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - change
     - hold cells after the tree
     - result
   * - SLVT tree and gates moved to their registers' centroid, scan
       restitched in tree order
     - 1,126
     - kept; scan hops all but gone, registers at 318 to 370 ps at SS
   * - a pin buffer for ``clk`` and the SRAMs two stages below their gate
     - 855
     - kept; SRAM inputs all but gone
   * - the command and write-data input gates balanced 25 ps early, to give
       the channel inputs hold margin within the 62.5 ps port window
     - 853
     - dropped: the port budgets' reference register moved early with them
       (a write-data register became the reference), so the port paths kept
       their need, and the spread over the registers grew to 71 ps
   * - the builder's root buffer taken out, the pin buffer driving the
       level-1 buffers
     - 693
     - kept; the root branches came to 282 to 285 ps at SS
   * - balance moved after leaf placement and legalization
     - 715
     - kept; the two root branches came within 6 ps of each other (21 ps
       before) and the registers' spread fell from 60.3 to 40.6 ps at SS

The ECO's detailed route then stopped on DRT-1231: an SE pin of
``u_pc1.encoded[212]_reg``, whose scan enable net had taken a hold buffer,
had every access point covered by the kept wires of other nets. Rerouting
the nets of the cells that abut each new cell, and then two sites of padding
around the new cells, did not clear it. The ECO now takes off the signal
wires around such a pin and routes again. On this build the first retry took
off 100 wires and routed clean.

Before and after: the first build
---------------------------------

Release 1.0 is its release build (``runs/release_1_0.rst``); its register
and SRAM figures come from the current clock-tree check run on that build's
database and SPEF, since the check as run for 1.0 counted the SRAMs among the
registers. In this section, written for the first build, "release 1.1"
means cc4495b.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - 1.0
     - 1.1
     - source
   * - hold cells (tree, global route, ECO)
     - 2,202 (1,951, 107, 144)
     - 990 (716, 131, 143)
     - flow logs
   * - ``clk`` registers at SS, spread
     - 342.2 to 417.0 ps, 74.8 ps
     - 276.4 to 331.2 ps, 54.8 ps
     - clock-tree check
   * - ``clk`` registers at TT, spread
     - 251.0 to 306.6 ps, 55.6 ps
     - 211.7 to 258.6 ps, 46.8 ps
     - clock-tree check
   * - ``clk`` registers at FF, spread
     - 195.4 to 243.0 ps, 47.6 ps
     - 171.1 to 218.7 ps, 47.6 ps
     - clock-tree check
   * - SRAMs' lead on the registers' mean, SS / TT / FF
     - 29.1 / 20.7 / 16.1 ps
     - 65.2 / 50.7 / 42.6 ps
     - clock-tree check
   * - standard-cell power, full load, TT
     - 12.214 mW
     - 12.659 mW
     - idle-ratio check
   * - of it the clock network (tree buffers and gates): internal, switching,
       leakage
     - 4.112 mW: 1.777, 2.333, 0.002
     - 4.567 mW: 2.199, 2.348, 0.020
     - idle-ratio check
   * - of it registers (clock pins inside), logic
     - 6.736 mW, 1.367 mW
     - 6.740 mW, 1.352 mW
     - idle-ratio check
   * - standard-cell power at SB peak, idle ratio
     - 0.699 mW, 5.72%
     - 0.777 mW, 6.14%
     - idle-ratio check
   * - whole block at sign-off's workload (clock network alone)
     - 60.58 mW (1.40 mW)
     - 60.82 mW (1.64 mW)
     - sign-off power
   * - setup slack, SS
     - +112.9 ps
     - +104.6 ps
     - sign-off slack
   * - hold slack, FF / SS
     - +5.6 / +12.1 ps
     - +9.9 / +25.1 ps
     - sign-off slack
   * - port registers from the mean, ``clk`` at SS
     - 29.4 ps
     - 20.4 ps
     - sign-off clocks
   * - clock slew at TT
     - 39.0 ps
     - 37.6 ps
     - sign-off clocks
   * - cells placed, standard-cell area
     - 41,858, 6,301.7 um2
     - 40,668, 6,182.2 um2
     - sign-off placement, cell_area_um2
   * - SLVT share
     - 2.66%
     - 3.94%
     - slvt-share check
   * - grid share of M6 and M7, clock wire on M6 and M7
     - 32.1% and 30.2%; 399.4 and 81.3 um
     - 32.1% and 30.2%; 443.6 and 30.0 um
     - track-share check, ``scripts/clock_layers.py``
   * - static IR drop, VDD and VSS, TT
     - 2.78% and 2.81%
     - 2.79% and 2.82%
     - sign-off ir
   * - ``make signoff`` from an empty build
     - 132.6 min
     - 135.4 min
     - ``time``

The power target is missed. The clock network takes 0.455 mW more than in
1.0: its switching power, set by the clock nets and the registers' clock
pins, is unchanged, but the SLVT buffers and gates take 0.42 mW more
internal power and 0.018 mW more leakage. The 1,212 hold cells saved are
worth about 0.015 mW, since they sit on paths that switch at data rates.
The SLVT cells are what bring the latest register under 340 ps. An estimate
on the release database, with all 472 tree buffers swapped to their LVT
masters in place (same wires, the ICGs left SLVT), gives 12.228 mW and the
latest register at 375.1 ps at SS with 65.5 ps of spread (the power run of
the idle-ratio check and the clock-tree check, each with the swap added), so
the Vt of the tree alone cannot meet both targets, nor the power target
alone by more than the 0.015 mW of the hold cells. What is left is the clock
nets' switching power, which needs less clock capacitance: larger leaf
clusters with fewer leaf buffers and shorter leaf wires, or LVT leaves
under an SLVT trunk with the trunk shortened to make up the delay. Those are
the next attempts; the target stays open.

The first of them was run to the tree stage after the release, on the
release's placement, and is not in the release: leaf clusters of up to 32
registers within 50 um (24 within 40 in the release). Timed at TT with the
workload's activity on the tree stage's estimated wires, in one session per
database:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure, tree stage
     - release 1.1
     - clusters of 32
   * - tree buffers
     - 472
     - 358
   * - clock network power (internal, switching)
     - 4.837 mW (2.384, 2.433)
     - 4.235 mW (1.877, 2.343)
   * - ``clk`` registers at SS (clock report, midway), spread
     - 275.3 to 315.9 ps, 40.6 ps
     - 261.5 to 308.6 ps, 47.1 ps
   * - clock-pin slew at SS
     - 45.4 ps
     - 47.9 ps
   * - hold cells after the tree
     - 716
     - 749

The clock network drops by 0.60 mW on these estimates, which would put the
standard-cell power near 12.06 mW if the final database kept the drop, with
the insertion delay and spread still inside 340 ps and 60 ps. It needs the
whole flow, the views and a release run to count.
