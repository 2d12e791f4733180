Rebuild after the staging and kernel-valid changes
==================================================

A second reading of the plan found six cases (R15 to R20 in the review
table). Three needed RTL changes (f9e1f47): a load flag for kernel-valid, a
per-half count of queued staged reads, and a bit per ring entry, both feeding
the new sticky bit STAGING. Synthesis grew from 37,206 to 38,043 cells. The
whole flow was then run again from synthesis with ``make eco handoff`` at 8
threads, with the flow scripts of 8b026c6.

The ECO stage was rewritten at the same time, because the old script split
one named net of the previous database. The new one reads parasitics
extracted in a session of its own, repairs slew with ``repair_design``,
splits every net still over the slew limit, repairs hold at SS and FF on the
extracted wires, and reroutes only the changed nets.

ECO script on the previous database
-----------------------------------

Tried first on the previous 6_final.odb, the script extracted parasitics in
the same session as the repair. The detailed router then reported::

    Completing 30% with 494996 violations.

Extraction rewrites the wires and drops the router's patches (the finish
stage already writes its views before any extraction for this reason). With
the extraction moved to ``flow/extract.tcl``, the same database gave 300,
then 0 violations, and the script found the net of the earlier slew miss by
itself::

    eco: 1 nets over the slew limit
    eco: 48 of 96 loads of net2890 to a buffer at (135.736875, 40.23)

Flow figures of the rebuild
---------------------------

Figures of the flow's own timer (both corners loaded; extracted parasitics
for the ECO rows):

.. list-table::
   :header-rows: 1

   * - stage
     - setup slack
     - hold slack
     - other
   * - detailed placement (ideal clocks)
     - +121.1 ps
     - -8.7 ps
     - 54% utilization
   * - clock tree
     - +26.5 ps
     - +8.5 ps
     - TT clock pin slew 58.5 ps, port registers within 14.1 ps of the mean
   * - global route
     - +34.1 ps
     - +6.8 ps
     - overflow 0
   * - detailed route
     - 
     - 
     - violations 11,901, 1,335, 753, 21, 2, 0
   * - before the ECO, extracted
     - +80.2 ps
     - -1.6 ps
     - no pin over the slew limit
   * - after the ECO, extracted
     - +79.9 ps
     - +8.9 ps
     - 144 hold buffers (HB4xp67), 290 nets rerouted, 0 markers

The hold miss at FF before the ECO is the kind that the previous run also
left (+0.2 ps there): the flow repairs hold on estimated wires with a 10 ps
margin, and extraction takes some of it away. The ECO now repairs it on the
extracted wires.

Sign-off and the project's checks
---------------------------------

``signoff run signoff/pims.toml`` on 7_eco passed every check but one::

    FAIL  record       16 of 18 items passed, 0 s
            fail setup_slack_ns: 0.11291, recorded as 0.058835 (within 0.025)
            fail synth_cells: 38025, recorded as 37206 (within 744)

The record check compares with ``runs/signoff.csv``, which still held the
figures of the previous design. The whole run was repeated with ``--record``
once the bench was final (074eeb5), with the same figures::

    SIGNOFF PASS pims: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

A clean checkout of 8bf3355 with an empty build folder then rebuilt every
stage (``make eco handoff``, then ``make signoff``). Synthesis and the 6_final
and 7_eco DEFs came out byte for byte equal to the stage runs, and the run
compared its figures with the recorded ones::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS pims: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its ``make checks`` passed with the figures listed above.

.. list-table::
   :header-rows: 1

   * - figure
     - previous design (``signoff_eco.rst``)
     - this rebuild
   * - synthesized cells (sign-off count)
     - 37,206
     - 38,025
   * - placed cells, utilization
     - 41,142, 54.7%
     - 41,858, 55.0%
   * - worst setup slack, func SS
     - +58.8 ps
     - +112.9 ps
   * - worst hold slack, FF / SS
     - +0.2 / +4.5 ps
     - +5.6 / +12.1 ps
   * - port skew
     - 22.3 ps
     - 29.4 ps
   * - static IR drop, worst rail, TT
     - 2.81%
     - 2.81%
   * - mutants caught
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20

``make checks`` on 7_eco, its netlist, the TT SPEF of ``make handoff`` and
7_eco.gds (first time on the ECO database)::

    idle-ratio   PASS idle_sb_peak_mw 0.699, idle_workload_mw 12.214, idle_ratio_pct 5.72
    slvt-share   PASS slvt_share_pct 2.66
    track-share  PASS track_share_M6_pct 32.1, track_share_M7_pct 30.2, ir_drop_pct 2.81
    utilization  PASS utilization_pct 53.02
    clock-tree   PASS clock_clk_insertion_max_ps 475.6, clock_clk_skew_ps 92.2, ...
    gds-ceiling  PASS gds_shapes_above_m7 0
    scan-shift   PASS scan_chains_failing 0
    xcheck       PASS xcheck_cycles 1542, xcheck_unknown_samples 0, xcheck_mismatches 0

Not checked here: the setup gain of 54 ps comes from a new placement and
tree, not from any change aimed at it, and was not analysed further.
