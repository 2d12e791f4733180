Release 1.0
===========

Release 1.0 is the design of RTL f9e1f47 at queue depth 16, rebuilt and
signed off from a clean checkout. A clone of commit 29cf129 with an empty
``build/`` (a link to an empty folder under ``/var/cache``) ran
``make signoff`` at 8 threads, and then
``signoff run signoff/pims.toml --release`` on the same build. The commits
after 29cf129 change only documents, run records, a comment and one make
dependency (``make handoff`` also brings the ECO's GDS up to date), none of
which changes a built file. A second build ran the
whole sign-off at the same time, so the stage times below are longer than on
an idle machine.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - finished
     - minutes
   * - synthesis
     - 11:27:48
     - 0.7
   * - floorplan, grid
     - 11:29:27
     - 1.7
   * - global and detailed placement, scan stitch
     - 11:37:44
     - 8.3
   * - clock tree and its repair
     - 11:41:51
     - 4.1
   * - global route
     - 11:47:59
     - 6.1
   * - detailed route
     - 12:16:25
     - 28.4
   * - finish (fill, final views)
     - 12:19:13
     - 2.8
   * - ECO (extraction, slew and hold repair, reroute, fill), its GDS
     - 12:41:26
     - 22.2
   * - hand-off views, receipt check
     - 12:48:37
     - 7.2
   * - receipt check again, whole sign-off
     - 13:20:34
     - 31.9
   * - ``make checks``
     - 13:39:44
     - 19.2

``make signoff`` took 132.6 minutes from start to end. The final DEF is
byte-identical to that of the clean rebuild of 09adced, made earlier the
same day (``runs/signoff_corrected_limits.rst``), and the GDS differs only in
its header's time stamp.

Tool output
-----------

The last lines of ``make signoff``::

    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS pims: 30 passed; not applicable: frozen, antenna, levels, faults

The receipt check of the views, run by ``make handoff`` and again by
``make signoff``::

    VIEWS CHECK PASS: ports, outline, sides, feed, timing_SS, timing_TT, timing_FF

The release run::

    signoff 1.6d: pims (block, asap7); logs in build/signoff/release
    PASS  rebuilt      5 of 5 items passed, 3 s
    PASS  drc          3 of 3 items passed, 1549 s
    PASS  mutants      2 of 2 items passed, 1574 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS pims: 30 passed; not applicable: frozen, antenna, levels, faults

It took 26.4 minutes at 8 jobs, and its report holds ``"release": true``
with nothing left unrun.

The project's checks (``build/checks/summary.txt``)::

    idle-ratio      PASS idle_sb_peak_mw 0.699, idle_workload_mw 12.214, idle_ratio_pct 5.72
    slvt-share      PASS slvt_share_pct 2.66
    track-share     PASS track_share_M6_pct 32.1, track_share_M7_pct 30.2, ir_drop_pct 2.81
    utilization     PASS utilization_pct 53.02
    clock-tree      PASS clock_clk_SS_insertion_max_ps 417.0, clock_clk_SS_skew_ps 99.0, ...
    gds-ceiling     PASS gds_shapes_above_m7 0
    scan-shift      PASS scan_chains_failing 0
    xcheck          PASS xcheck_cycles 1542, xcheck_unknown_samples 0, xcheck_mismatches 0
    clock-gates     PASS
    head-tag-proof  PASS

``make checks-selftest`` and ``make views-check-selftest`` ran on the
rebuild of 09adced (the same layout, brought to 29cf129), and every damaged
input was rejected: 10 check self-tests and 11 damaged views. They were not
run on the release build itself. Neither ``signoff/pending`` nor
``tb/pending`` exists.

Figures against the previous run of record
------------------------------------------

The previous run of record is the rebuild after the staging and kernel-valid
changes (``runs/rebuild_staging_rules.rst``), made under the earlier limits.

.. list-table::
   :header-rows: 1

   * - figure
     - previous run of record
     - release 1.0
   * - setup slack, SS, func
     - +112.9 ps
     - +112.9 ps
   * - hold slack, FF / SS
     - +5.6 / +12.1 ps
     - +5.6 / +12.1 ps
   * - port-register spread, ``clk`` at SS
     - 29.4 ps
     - 29.4 ps
   * - clock slew
     - 39.0 ps
     - 39.0 ps
   * - static IR drop, worst rail
     - 2.81%
     - 2.81%
   * - power at full load, TT
     - 60.58 mW
     - 60.58 mW
   * - synthesized cells, limit
     - 38,025 of 100,000 planned
     - 38,025 of 76,000 planned
   * - die area, goal
     - 36,448 um2, no goal
     - 36,448 of at most 36,450 um2
   * - mutants
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - views
     - not committed, not checked
     - committed, equal to the rebuilt ones, receipt check passes
   * - sign-off checks passed
     - 29
     - 30, and 30 with ``--release``

Nothing in the layout moved, because no input of a layout stage changed. The
new items are the corrected limits, the committed views with sign-off's
rebuilt-view comparison, the receipt check of the views, the clock-gate edge
check and the head-tag proof.

Not checked
-----------

- The views have not been accepted by the base-die integration team.
- The SRAM figures rest on the typical-only view and an empty layout, and
  are estimates.
- Sign-off's mutant check still counts two survivors. The clock-gate edge
  check and the head-tag proof answer them outside that check.
