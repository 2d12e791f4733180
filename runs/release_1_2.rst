Release 1.2
===========

Release 1.2 is release 1.1's database (commit 1bb91d0) with ECO 1, a
per-pseudo-channel clear of the PEAK register, made as a functional ECO on
the routed database. The RTL and bench of 1.1 are unchanged; the ECO's RTL
and bench patches are in ``eco/eco1/``, and ``signoff/pims_eco1.toml`` signs
off the ECO's database under the same limits.

Build
-----

The release build ran in a clean clone of main with an empty ``build/``, at
8 threads. Its release-1.1 stages were built first, at commit 443b74b
(``make eco``, 89.1 min): that commit and the release commit hold the same
inputs for those stages (no difference in ``rtl/``, ``constraints/`` or the
stage scripts). The clone then moved to 675abe7 and ran
``make signoff SIGNOFF_ARGS=--record`` once, which found every 1.1 stage up
to date and built the rest. While it wrote the ECO's report, before its
sign-off step, the clone moved to c163a0e, which changes no input of a stage:
it sets the goal on nets rerouted from this build's route, declares the views
targets phony again, and commits the Liberty views that this build had just
written (byte for byte), since the route's whole check had moved them by up
to 3.9 ps from the first ECO database's.

``make signoff`` ended after its sign-off step, in 118.6 min: SIGNOFF PASS
on ``signoff/pims.toml`` (release 1.1's database, with the record written,
equal to the committed rows) and SIGNOFF FAIL on ``signoff/pims_eco1.toml``,
where 30 checks passed and the electrical check failed on one pin, in its
four slew items (below).
``make checks-eco1`` was then run by hand on the same build. No ``--release``
run was made.

Three earlier starts of that ``make signoff`` were stopped in the ECO route,
each when a fault of the route's own check showed: the first ECO database
(built the same way at 2ec0bcb) passed every sign-off check but routing and
DRC, with 15 corner-spacing markers between new and held wires, which the
router does not apply against fixed metal; the whole check then added
released 512 nets for them in one round, and later two markers stayed against
held nets with wires above M5, and end-of-line markers that every net of the
kit's cells carries kept releasing neighbours. The committed route check acts
on spacing, corner and short markers of the ECO's nets and releases the held
net of each.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - stage
     - minutes
     - output
   * - patched copy and its synthesis (kept from an earlier start, same inputs)
     - 1.5
     - ``build/eco1/synth/1_synth.v``
   * - patch (cones, sweep, placement, fill), kept from an earlier start
     - 1.5
     - ``8_1_patch.odb``, 254 touched nets
   * - route, seven rounds with the whole check
     - 47.4
     - ``8_2_route.def``, 424 nets routed
   * - finish (fill check) and GDS
     - 6.6
     - ``8_eco1.odb``, ``8_eco1.gds``
   * - hand-off views and receipt check
     - 7.0
     - ``build/eco1/handoff``
   * - report (three corners) and wire comparison
     - 9.8
     - ``8_eco1.report``, ``8_eco1.wires.txt``
   * - both sign-off configurations side by side, 7 cores each
     - 46.0
     - ``build/signoff/pims``, ``build/signoff/pims_eco1``
   * - ``make checks-eco1`` (by hand, after)
     - 24.5
     - ``build/eco1/checks/summary.txt``

The tool's last lines:

.. code-block:: text

    SIGNOFF PASS pims: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    FAIL  electrical   9 of 13 items passed, 250 s
            fail slew/func/SS: 1 pins over; worst _42430_/A1 0.3203 ns (at most 0.32)
            fail slew/func/FF: 1 pins over; worst _42430_/A1 0.3203 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst _42430_/A1 0.3203 ns (at most 0.32)
            fail slew/shift/FF: 1 pins over; worst _42430_/A1 0.3203 ns (at most 0.32)
    PASS  faults       5 of 5 items passed, 672 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF FAIL pims_eco1 (not signed off): 30 passed; failed: electrical; not applicable: antenna, levels, record

The ECO
-------

The patched netlist, synthesized by the unchanged script, differs from 1.1's
in the fan-in cones of the ten peak registers and the two root-gate enables:
133 cells in the patched cones against 110 in the frozen ones.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - figure
     - value
   * - cells added (the copied cones), removed (swept), moved, resized
     - 133, 50, 0, 0
   * - fill cells that made room, one-site fill cells put back
     - 431, 413
   * - nets whose pins changed (the touched nets)
     - 254, of which 133 new
   * - held signal nets released by the route rounds
     - 170
   * - nets rerouted, by sign-off's count (new, removed and changed)
     - 447 (133 new, 50 removed, 264 existing with changed wires)
   * - clock nets with the same wires as in 1.1
     - 534 of 534
   * - layers of the new and rerouted wires
     - M2 to M5, with the vias VIA12 to VIA45 (so V1 and the M1 landing of each new pin)
   * - layers changed otherwise
     - M6, M7 and their cuts lose the upper segments of the rerouted nets
       that had them in 1.1: 21 nets on M6, two of them also on M7
       (``_00620_``, ``scan_en_tree_1_2_net``); nothing is added above M5

The route held every net but the touched ones as fixed metal. The first
rounds released the held signal nets within 1 um of the router's markers,
where a held wire covered a new cell's pin access; once the router left none,
the spliced result was checked whole, and the held net of each corner or
spacing marker was released:

.. list-table::
   :header-rows: 1
   :widths: 10 20 30 40

   * - round
     - nets routed
     - markers
     - released for the next round
   * - 1
     - 254
     - 3 left by the router
     - 100 held signal nets within 1 um
   * - 2
     - 354
     - 1 left by the router
     - 21
   * - 3
     - 375
     - 1 left by the router
     - 28
   * - 4
     - 403
     - 15 corner markers in the whole check
     - 15 held nets of the markers
   * - 5
     - 418
     - 3 corner markers in the whole check
     - 3
   * - 6
     - 421
     - 3 corner markers in the whole check
     - 3
   * - 7
     - 424
     - none (7 markers between nets that the ECO did not route, and 105
       pin-shape and end-of-line markers, left to sign-off)
     - 

``make eco1-wires`` compares every net's wires in both databases, shape for
shape:

.. code-block:: text

    clock nets with the same wires: 534 of 534
    nets with new wires: 133
    nets rerouted: 265
    nets removed: 50
    layers and vias of the new and rerouted wires: M2 M3 M4 M5 VIA12 VIA23 VIA34 VIA45
    ECO1 WIRES PASS: every clock net keeps its wires (534 nets)

New paths on the extracted database (``make eco1-report``). No repair was
run: the new paths met with these margins, so the stage has no repair step.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - path
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - into the changed registers and root gates (worst of any startpoint)
     - +349.2 ps (PC1 root gate)
     - +70.5 ps (peak register)
     - +764.6 ps (PC1 root gate)
     - +29.1 ps (peak register)
   * - whole design, ``make eco1-report`` (1.1's final report in brackets)
     - +75.9 ps (+62.2)
     - +18.3 ps (+22.9)
     - +384.8 ps
     - +8.8 ps

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - 1.1
     - 1.2
     - from
   * - setup at SS, func / shift
     - +86.1 / +955.2 ps
     - +87.2 / +939.2 ps
     - sign-off slack
   * - hold at FF / SS
     - +7.9 / +16.4 ps
     - +7.9 / +14.5 ps
     - sign-off slack
   * - port registers from the mean arrival
     - 20.9 ps
     - 19.7 ps
     - sign-off clocks
   * - clock slew
     - 44.2 ps
     - 44.2 ps
     - sign-off clocks
   * - worst pin slew against the 320 ps limit
     - met
     - 320.3 ps at ``_42430_/A1`` (missed)
     - sign-off electrical
   * - static IR drop (TT)
     - 2.81%
     - 2.81%
     - sign-off ir
   * - power at full load (TT), cell area, placed cells
     - 60.41 mW, 6,138.6 um2, 40,557
     - 60.41 mW, 6,145.2 um2, 40,640
     - sign-off
   * - ``clk`` insertion and spread at SS; SRAM lead
     - 337.1 ps, 45.3 ps; 83.1 ps
     - 329.5 ps, 48.1 ps; 82.1 ps
     - ``make checks`` (clock-tree)
   * - standard-cell power, full load and SB peak (TT)
     - 11.644 mW, 0.667 mW (5.73%)
     - 11.644 mW, 0.670 mW (5.75%)
     - ``make checks`` (idle ratio; 1.2 with the patched bench)
   * - SLVT share; M6 and M7 track share
     - 2.95%; 32.1%, 30.2%
     - 3.04%; 32.1%, 30.2%
     - ``make checks``
   * - scan chains flushed; four-state, clock-gate and proof checks
     - 16; pass
     - 16; pass (with the PEAK-clear proof and the clock-gate check of the
       patched copy)
     - ``make checks``

What failed or went unchecked
-----------------------------

- Sign-off's electrical check fails on one pin of the ECO's database:
  ``_42430_/A1`` sees 320.3 ps of slew against 320 ps at SS and FF, in both
  modes. Its net ``net4422`` had a segment on M6 in 1.1; the route released
  it at a corner marker and routed it on M2 to M5. The ECO stage has no
  repair step, and its report checks slew only on the new cells' paths, so
  the miss showed first in sign-off. This is the first attempt at the item.
  A trial on a copy of the database, outside the flow, swapped the net's
  driver ``place4422`` from ``BUFx6f_ASAP7_75t_L`` to its SLVT flavour of the
  same layout; sign-off's electrical check then passed 13 of 13 items
  (``signoff run --only electrical`` on the copy). The fix belongs in the ECO
  stage as a scripted step, with the whole sign-off run again.
- The release runs (``--release``) were not made, on either configuration.
- The build is not one uninterrupted ``make signoff`` from an empty
  ``build/`` at one commit (Build, above).
- The route check has no scripted self-test: it was seen to fail on the
  first ECO database, where it found the 15 markers that sign-off also found.
  The fill check's self-test (``make eco1-fill-selftest``) failed on this
  build: the copy with one filler taken out stopped the placer (DPL-0050,
  no filler of the gap's flavour) instead of being counted. After the fix in
  aceb155, which offers fillers of every flavour, the same copy is rejected
  with 2 empty sites; the release build's finish stage ran before that fix,
  on a database with no gap. ``make eco1-wires-selftest`` passed on this
  build. ``make checks-selftest`` and ``make views-check-selftest`` were not
  run on it.
- No layer is held in ``[frozen]`` (The ECO, above).
