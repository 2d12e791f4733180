Design review
=============

Before design work began, the plan was reviewed against the requirements by
working concrete cases through it step by step: area and pin counts against
the floorplan, timing budgets across boundaries and corners, the clock and
power plans, and the design's own hazards. Only faults shown by a failing
case were kept. The plan was then fixed as the table says, and the
specification and the interface specification state the result. The status
column is updated from the runs.

A second reading of the plan, with the design already built, found R15 to
R20. Each was first run as a directed test on the design as it stood, and the
status column says whether the design already handled it or was changed.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - R1
     - A kernel is loaded over the register port in SB mode. The kernel SRAM
       and loop table sit behind the PIM root gate, which is off in SB, so
       the writes are acknowledged and lost.
     - serious
     - A second gate for the kernel SRAM, loop table and loader, enabled by
       (mode is not SB) or a pending kernel write.
     - bench run ``kernel_load``
     - passes (bench at 40130a1)
   * - R2
     - On entry to AB-PIM the MRW's own actions (restart, swap, scoreboard
       start) fall on edges 1 and 2, before the gate's first edge at 3. A
       kernel that had run EXIT never restarts.
     - serious
     - The front end raises the gate enable when it decodes an entering MRW,
       two edges before any gated action.
     - bench run ``mode_switch``
     - passes (bench at 40130a1)
   * - R3
     - Leaving AB-PIM with micro-ops queued stops the gated clock with them
       inside. They issue later under another kernel, after ``own`` has
       fallen. Credit pulses in SB are lost.
     - serious
     - The gate enable includes busy. ``own`` travels with the commands.
       The credit counter runs on the ungated clock. The host drain time is
       stated.
     - bench run ``mode_switch``, Murphi issue model
     - passes (bench at 40130a1); issue model passes
   * - R4
     - An AB activate is spread over four tFAW windows, so the banks are
       ready near 3 x tFAW + tRCD. A host that sends column commands from
       tRCD at one per cycle overflows an 8-entry queue by about
       3 x tFAW - 8 commands per row.
     - serious
     - Host contract: the first column command at least tRCD + 3 x tFAW
       after an AB activate, and a credit count of at least 16 when the
       activate arrives.
     - bench run ``workload`` (peak occupancy, no OVERFLOW) and bench run
       ``overflow`` (OVERFLOW set)
     - passes: PEAK 3 and no OVERFLOW in ``workload``, OVERFLOW seen in ``overflow``
   * - R5
     - RD at 12, WR at 17 and RD at 30 are held behind the activates and
       leave at 51, 52 and 53. Nothing restores tRTW, tWTR, tCCD or tRFC,
       so the TSV stream breaks DRAM timing.
     - serious
     - tCCD, tRTW, tWTR and tRFC timers per pseudo-channel in
       ``pims_issue``, as inputs of the issue decision.
     - DRAM timing assertions in every bench run, bench run ``ab_write``,
       Murphi issue model
     - passes (bench at 40130a1); issue model passes
   * - R6
     - In AB mode WR1 and WR2 are held in the queue while their data arrives
       after each. The single operand register takes D1 and then D2, so WR1
       broadcasts D2.
     - serious
     - AB-mode write data is staged in a ring slot given at decode and read
       back when its WR issues. A WR waits for its data at the head of the
       queue.
     - bench run ``ab_write``
     - passes (bench at 40130a1)
   * - R7
     - Kernel A leaves a loop-table entry at word 5, where kernel B has a
       MAC, and the fetch jumps on A's stale entry. After ``rst_n`` alone the
       table is empty while the SRAM still holds the kernel, so every loop
       runs once.
     - serious
     - A write to word 0 clears the table, and a non-JUMP word over a
       recorded address removes its entry. A ninth live JUMP sets LOOP_FULL.
       The kernel-valid bit is cleared by ``rst_n``, and AB-PIM entry without
       it sets NO_KERNEL and issues NOPs.
     - bench run ``kernel_load``
     - passes (bench at 40130a1)
   * - R8
     - A queued read tagged H1 issues in the cycle in which a WR tagged H1
       after the swap writes H1, so one single-port half gets a read and a
       write. A read after a swap can also see stale data while an earlier
       command's write is still to come.
     - serious
     - Reads give way. A read waits while its half expects data from an
       earlier command, and for one cycle when the registered "half written
       next cycle" bit names its half.
     - bench run ``staging_swap``, Murphi issue model
     - passes (bench at 40130a1); issue model passes (per-half rule, see the model notes). Replaced in release 1.3: reads win and a beat waits in a write buffer, since the one-cycle holds added up until the queue overflowed under the host contract (``write_buffer`` case)
   * - R9
     - With both pseudo-channels in SB and the host writing, the valid-gated
       write-data registers clock about 1,000 flops a beat, and the ECC and
       output stages are not gated. The estimate is 16 to 30% of full load,
       against 15%.
     - serious
     - Write data is captured only in AB or AB-PIM mode. The ECC and TSV
       data registers sit behind the root gate, with ``own`` and the valids
       on running flops. Idle is judged at peak SB traffic.
     - idle-ratio script on ``sb_peak`` against ``workload``, final netlist
     - passes: 5.64% on the final netlist with extracted parasitics (``make checks``, ``runs/signoff_first.rst``)
   * - R10
     - The outline (about 274 x 137 um) is not a multiple of 40 um, and the
       rails of the feed points were not assigned. With VDD and VSS
       alternating on the 40 um grid and 19% of the M6 and M7 tracks, a mesh
       estimate gives 3.5 to 5.2% drop.
     - serious
     - Feed points alternate VDD and VSS in a checkerboard on a 40 um grid
       centred on the die, and are written into the abstract and
       ``power.sources``. Staging rows sit under feed points where possible.
       The grid takes the share that 3% needs, expected 25 to 30%.
     - ``signoff`` ir with the M7 feed points, grid track-share script
     - passes: signoff ir 2.81% on the worst rail at TT with the 24 M7 feed points; grid share 32.1% of M6 and 30.2% of M7 (``runs/signoff_first.rst``)
   * - R11
     - Command inputs have no gate, write data one, the TSV outputs the root
       gate and the operand outputs two. An ICG costs 43 to 47 ps at SS and
       the north registers sit 137 um further along the trunk, so the port
       registers spread about 125 ps against a 62 ps window.
     - serious
     - Every port register sits behind one gate. The command and credit
       inputs hang on an input gate enabled by a command or credit pulse (an
       enable tied high would leave them untimed in the flow's timer).
     - ``signoff`` clocks (port skew) after CTS
     - passes: port skew 22.2 ps against 62.5 ps (signoff clocks, ``runs/signoff_first.rst``)
   * - R12
     - The farthest staging channel is about 118 um from the issue cluster,
       not 40 um.
     - minor
     - The issue logic sits at the array's mid-height, and 120 um (about
       70 ps at SS) is budgeted.
     - placed timing of the issue paths at SS
     - met: +84 ps at placement and +58.8 ps after routing at SS, the issue decision being the worst path (``runs/signoff_first.rst``)
   * - R13
     - Counted from the controller's launch edge, the path is 8 cycles, not
       7.
     - minor
     - Latency is defined once, from the edge that samples the command to
       the edge at which the receiver samples the micro-op. The spare edge
       is not planned on.
     - ``FIGURE uop_latency_cycles`` in bench run ``workload``
     - passes: ``FIGURE uop_latency_cycles 7``
   * - R14
     - The north edge carries 724 pins against the "about 800" of the
       requirements.
     - minor
     - None. The count follows the fields, and nothing is added to reach a
       number.
     - none
     - nothing to run
   * - R15
     - All flops but the reset synchronizers reset synchronously, and most
       control flops sit behind the root and kernel gates. Reset leaves the
       mode SB with nothing pending, so if the gates stayed shut the queue
       pointers, valids, scoreboards and loop table would keep power-up
       values until the first entering MRW starts their clock.
     - serious
     - Both gate enables, and those of the input and register gates, include
       the synchronized reset, so every gated flop sees reset edges. The
       synchronizer holds reset for two edges after release.
     - ``make xcheck``: four-state run that enters AB-PIM and AB after a
       cold reset, and its selftest with the reset term removed from the
       root gate
     - already handled: passes on the design before and after the change (``make xcheck``); each broken copy fails
   * - R16
     - In AB mode a WR is followed by an MRW to SB, and its data arrives
       after the mode has changed. If data were taken only in AB and AB-PIM
       mode, the WR would wait at the head for ever, busy would stay high and
       ``own`` would never fall.
     - serious
     - Write data is also taken in SB mode while WRs of AB or AB-PIM mode
       still wait for it, and that wait counts as busy.
     - bench run ``mode_switch`` (case ``ab_exit``)
     - already handled: passes before and after the change
   * - R17
     - After a swap, a WR into the new fill half can land before an older,
       held micro-op reads the same entry of that half, which then sends the
       new data. Only two commands are queued, so nothing is reported.
     - serious
     - Host contract: after a swap, the first AB-PIM WR comes only once every
       older staged micro-op has left the queue. A per-half count of queued
       staged reads sets the new sticky bit STAGING when a WR breaks it.
     - bench run ``staging_swap`` (case ``staging_overwrite``)
     - fixed: failed before the change (no STAGING), passes after
   * - R18
     - The contract had no spacing for precharges. A PRE held for the last
       activate group's tRAS delays the next activate, and its columns then
       pile up in the queue (about 11 entries with typical timings).
     - serious
     - Host contract: a PRE comes at least tRAS + 3 x tFAW after an AB
       activate, and the next AB activate at least 4 x tFAW after the
       previous one.
     - bench run ``overflow`` (case ``row_cycle``)
     - already handled by the contract: the shortest legal row cycle peaks at 1 entry, the early PRE at 12 of 16 with no OVERFLOW
   * - R19
     - A partly loaded kernel could be marked valid: kernel-valid was cleared
       only by ``rst_n``, and a KERNEL_DONE that the register port performs
       again after a core reset set it over an empty loop table.
     - serious
     - A write to word 0 clears kernel-valid and opens a load, and
       KERNEL_DONE sets kernel-valid only while a load is open. Reset and a
       dropped kernel write close the load.
     - bench run ``kernel_load`` (case ``kernel_valid``)
     - fixed: the half-loaded kernel was already refused, the repeated KERNEL_DONE failed before the change and passes after
   * - R20
     - AB-mode writes used ring entries 240 to 255 of both staging halves,
       which AB-PIM addressing also uses. Operands staged there before an AB
       phase were silently replaced by row data.
     - serious
     - AB-mode write data is kept in a ring of flops in the staging unit,
       apart from the SRAMs, so AB mode writes no staging entry. The bit per
       ring entry that first reported such reads with STAGING is removed.
     - bench run ``ab_write`` (case ``ring_stale``)
     - fixed in the design by the ring of flops

Clock tree of release 1.1
-------------------------

The clock-tree plan of release 1.1 (specification, section Clock tree) was
read against the requirements alone, before it was built, by working these
cases through it with stage delays from the kit's Liberty tables: hold at FF
on a scan hop between two leaves, the port-register spread against 62.5 ps,
an SRAM write at FF and its setup at SS, each gate's first edge after an
entering MRW, clock slew at the far corner at TT, and the M6 and M7 share.
The spread, the write setup, the gate edges, the slew and the layer share
passed on paper. Three findings were kept.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - C1
     - The plan said that balance buffers stop short of the target. With a
       first buffer of about 40 ps, a branch 21 to 39 ps short would then
       stay that short, and at FF a write-data branch left 39 ps early gives
       its SRAM only 21 ps of lead, failing hold on up to 1,184 SRAM inputs.
     - serious
     - A branch more than 20 ps short takes at least one buffer, so it ends
       within about 20 ps either side of the target. The specification now
       states the rule as the script applies it.
     - branch report of the tree stage; hold cells by class in the run record
     - fixed in the text, the rule was already so: the tree stage's balance
       report puts every branch at 280 to 300 ps at SS, and 60 SRAM inputs
       took hold cells against 409 in 1.0 (first 1.1 build, cc4495b)
   * - C2
     - The tree walk still makes some hops whose clock paths part above the
       leaf's parent (between cousin leaves, across a gate or the two halves,
       into a chain's kept last register). At FF such a hop can miss hold by
       up to about 23 ps on paper.
     - minor
     - None in the order: those hops are few (about one per buffer above the
       leaves) and take a hold cell each. The plan now counts them.
     - scan-hop hold endpoints of the tree stage before repair, and hold
       cells by class
     - as predicted: 424 of 8,039 hops cross leaves, 34 of them below the
       margin before repair (908 in 1.0), 60 hold cells (first 1.1 build, cc4495b)
   * - C3
     - The kernel SRAM hangs one stage below a kernel tree of two levels, so
       it leads its writers by one buffer (16 to 26 ps at FF on paper), not
       the three levels claimed. A write from a register-gate leaf could miss
       hold by about 7 ps at FF.
     - minor
     - None in the tree: the specification now states the kernel SRAM's lead
       as built, and hold repair covers any miss on its inputs. A cloned gate
       for the kernel SRAM ahead of the kernel padding would give about 50 ps.
     - hold endpoints on the kernel SRAM inputs before repair, and hold cells
       by class
     - as predicted: 22 kernel-SRAM inputs, written from the register gate's
       ``kernel_data`` registers, were below the margin before repair and
       took one hold cell each (first 1.1 build, cc4495b)

The leaf sizing and the Vt balance after routing were added to the plan
after that build, to meet the power target, and were not put to a separate
review. Their effect on the cases above was measured on the release build
instead (``runs/release_1_1.rst``): the registers' spread at SS is 45.3 ps,
sign-off reads 44.2 ps of clock slew against its 60 ps, the SRAMs lead
the registers' mean by 83.1 ps at SS and 46.1 ps at FF, and hold repair took
883 cells, 136 of them in the ECO after the Vt balance.

ECO 1: PEAK clear
-----------------

The plan for ECO 1 was read against the requirements in the same way, with
the RTL patch, before the ECO's database was built. Release 1.3 carries the
PEAK clear in its RTL and is built from RTL, so the ECO stage and its
configuration are retired; the rows keep the outcome of release 1.2's build. The cases worked through were a clear on an idle channel with its
root gate stopped, a clear meeting a push, a pop and a new maximum, a clear in
and after each reset, the new nets' hold at FF, the clock-gating check at the
root gates, and the frozen items. The RTL patch gave the right outcome in
every case; the faults below are in the plan and its checks.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - E1
     - The patch sweeps the dead cells and puts back only the fill that no new
       cell displaced, so the sites of the swept cells stay empty (306 sites
       on the first patched database). The rows are then no longer filled,
       and the wells and implants are no longer continuous there.
     - serious
     - The swept cells' sites and the rest of every displaced filler are
       filled again, one site a cell, in the flavour of the cell that was
       there. The finish stage runs the placer's filler on the written
       database and fails if it finds any gap.
     - fill check of ``flow/eco1_finish.tcl``; sign-off ``drc`` and
       ``placement``
     - fixed: 413 one-site fill cells refill the sites; the fill check finds no gap (release build)
   * - E2
     - The ECO configuration had no ``[frozen]`` table and no goals, so a
       moved clock buffer or a changed pin would pass. A held-layer list
       taken from whatever the route used could never fail.
     - serious
     - ``[frozen]`` starts from 1.1's final database and keeps ports, pins,
       pin order, outline, placement and the clock tree. The ECO routes its
       nets on M2 to M5, fixed before the run, and the generator of the table
       fails on any new wire above M5. Goals bound cells added, removed and moved and nets
       rerouted.
     - sign-off ``frozen`` and ``goals`` on the ECO configuration
     - fixed: ``frozen`` passes with 50 listed cells, and the goals pass: 133 cells added, 50 removed, none moved, 447 nets rerouted (release build). No layer is held: 21 rerouted nets had segments on M6 (two on M7) in 1.1, which the ECO route on M2 to M5 removed
   * - E3
     - The ECO had no bench or reference-model change, and the fault list
       was empty. A root enable without the clear, bit 0 clearing PC1, or a
       clear tied off all pass the bench, and no test clears a busy channel
       or meets a reset.
     - serious
     - A bench and model patch in ``eco/eco1/`` with the cases of the
       interface rule, and planted faults that the bench must catch.
     - ``make eco1-sim``; sign-off ``bench``, ``mutants`` and ``faults`` on
       the ECO configuration
     - fixed: the patched bench passes its new cases, and each of the five planted faults fails it (release build)
   * - E4
     - The timing table covers only the clear, but the copied cones rebuild
       every term of each root enable. The longest new wire into PC0's gate
       comes from ``core_rst_n_reg`` (171 um over six cells), and the output
       nets of the ``tsv_pc1`` valid, own and operand-valid registers gain a
       branch 20 um further than 1.1's.
     - minor
     - The ECO report gives the worst path into each root gate's enable from
       any startpoint, at SS and FF, and sign-off's port budget and skew
       check covers the ``tsv_pc1`` ports.
     - ``make eco1-report``; sign-off ``ports``
     - as predicted: the worst new path is +349.2 ps setup at SS into PC1's gate (from ``core_rst_n_reg``, release build); sign-off's port checks pass
   * - E5
     - The specification's clock-gating section still said that no gate
       passes an edge from 260 cycles after the last activity in SB, and its
       root-gate row lacked the clear.
     - minor
     - Row and text amended.
     - ``make clock-gates`` on the patched copy
     - fixed in the text
   * - E6
     - The interface's collisions table did not list a PEAK write against a
       push, pop or new maximum, nor against a core reset.
     - minor
     - Both rows added.
     - ``make peak-clear-proof`` (same edge); bench reset runs
     - fixed in the text

Repairs of release 1.3
----------------------

The repairs of release 1.3 (closed marking in command order, PRE timers of
closed banks, ring slots for queued WRs, the staging write buffer, one
kernel-valid value for NO_KERNEL and the restart) were read against the
requirements with only the changed specification and interface
specification. The cases worked through were streams that keep the host
contract at minimum spacing in AB, AB-PIM and across mode changes with
swaps, data at 1 cycle and at the greatest lateness, leave and re-entry
with queued, dropped and standard-path commands, ring-slot reuse after
drops, a core reset near a buffered beat, and KERNEL_DONE and word-0 writes
around the decode edge. No failing case was found for the closed marking,
the PRE timers or the kernel-valid value.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - D1
     - Depth 8, data at most 6 cycles late. AB WRs W1 to W4, whose ring
       slots lay in staging halves 1, 0, 1, 0, wait behind a RD for tRTW
       after their data has paired, and a change to AB-PIM is followed by
       AB-PIM WRs whose beats all go to half 0. From edge 19 each W on half
       0 meets a buffered half-0 beat and a new one, so the head waits at
       every such edge and OVERFLOW is set near edge 24 (edge 32 at depth
       16).
     - serious
     - AB-mode write data is kept in a ring of flops in the staging unit,
       ``UOP_QUEUE_DEPTH`` + 1 slots a pseudo-channel, apart from the SRAMs.
       An AB WR uses no port of a half and never waits for the write buffer.
       The host rule first set for this case (after leaving AB, the first
       AB-PIM WR waits until every older AB WR has left the queue) is
       withdrawn.
     - bench cases ``ab_to_abpim`` and ``abpim_to_ab`` (run
       ``mode_change``, also at the end of run ``mode_switch``)
     - fixed in the design by the ring of flops, the host rule withdrawn
   * - D2
     - Same stream: an AB-PIM WR to bank 7, column 17 (entry 241 of half 0)
       pairs before W2, whose ring slot was that entry, has issued. W2
       leaves with the AB-PIM data and no error is set.
     - serious
     - The ring of flops of D1. AB-PIM beats go only to staging, and a ring
       slot is written only by the beat of the WR that took it. The
       replaced ring slot is withdrawn from the interface's outcomes of a
       broken contract.
     - bench case ``ring_alias`` (run ``mode_change``, also at the end of
       run ``mode_switch``)
     - fixed in the design by the ring of flops, the listed outcome withdrawn
   * - D3
     - A core reset acting at the edge at which the buffer drains and a beat
       of the same half pairs: the beat goes into the buffer, which the
       reset clears, so a beat sampled before the reset never reaches
       staging.
     - minor
     - In reset no read takes a port, the buffer drains, and its valid bit
       is loaded as in operation, so the last beat is written one edge
       later.
     - ``make xcheck``; bench core-reset run
     - fixed in the RTL (32a4036); ``make xcheck`` and ``core_reset`` pass, no bench case places a beat in the buffer at the reset edge
   * - D4
     - The new rule after leaving AB-PIM named only a change to AB, so a path
       through SB avoided it: staged reads held behind late data, then SB
       and AB, and AB WRs whose beats meet the reads in the drain half.
     - minor
     - The ring of flops of D1. AB WRs' beats no longer reach a staging
       half, so they never meet staged reads. The host rule (after leaving
       AB-PIM, the first AB WR waits until every older staged read has left
       the queue) is withdrawn.
     - bench case ``abpim_to_ab`` (run ``mode_change``, also at the end of
       run ``mode_switch``)
     - fixed in the design by the ring of flops, the host rule withdrawn
   * - D5
     - AB mode, WR and RD alternating every cycle with data one cycle late:
       every rule of the contract holds, each RD waits tWTR and each WR tRTW,
       and the queue overflows near edge 20. The contract never asked the
       host to keep the timing rules between its own commands.
     - serious
     - First contract rule: the channel controller keeps the timing rules
       between its own commands, counted at the edges at which the block
       samples them.
     - contract streams of the bench
     - fixed in the contract; the bench host keeps the timing rules in every contract run
   * - D6
     - An AB WR with data 14 cycles late, then a leaving write: ``own`` falls
       19 cycles after the write, against "at most 8 cycles under the host
       contract".
     - minor
     - Drain time states 8 cycles with no command held ahead of the write,
       plus each held command's wait.
     - bench ``own`` check in every run
     - fixed in the text
   * - D7
     - The plan did not say which clock the kernel-valid bit runs on, so a
       KERNEL_DONE in SB with the gates stopped, or one at edge 0 of an
       entering write, seemed to need an edge that no gate passes.
     - minor
     - The specification states that kernel-valid and the open-load bit run
       on the ungated clock.
     - bench ``kernel_valid`` case
     - fixed in the text

The reading also found eight rules that a testbench author would have to
guess. Seven are stated in the interface specification: the edge at which a
word-0 write clears kernel-valid, the mode that judges a kernel write, the
edge at which a request is performed, the event edge of each error bit,
the buffer-full wait in the collisions table, the timing rules across a core
reset, and the ring pointer after reset. The eighth, the edge that sets a
ring entry's AB-data bit, lapsed when the ring moved into flops and the bit
was removed.


Ring of AB-mode write data
--------------------------

The move of AB-mode write data into a ring of flops, and the removal of the
two host rules on leaving AB and leaving AB-PIM, were read against the
requirements with only the changed specification and interface
specification. The cases worked through were slot reuse with a full queue,
the WR in decode, drops with OVERFLOW, a beat and a WR at the same edge, the
slot pointer's wrap, SB mode in between, AB to AB-PIM to AB with commands
queued, the ring gates' test enable, the ring read at edge 4, area against
the outline, and the clock plan. Slot reuse, drops, the wrap, mode changes
and the read path held.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - G1
     - The ring's 8,704 scan flops and their selects don't fit the frozen
       outline at 53 +- 2%: about 66% in it, or about 45,000 um2 of die at
       53% against the 36,450 um2 goal.
     - serious
     - None in the design. The outline and die-area goal stay, and the
       starting utilization of 67.0% is a stated miss of the 53% target. The
       floorplan check bounds it at 65 to 67%.
     - ``make check-floorplan``, sign-off goals
     - accepted miss
   * - G2
     - The plan did not say how a WR refused with PAIRING, which has no
       pairing place, waits at the head. Read literally ("waits until its
       own data has been paired") it waits forever.
     - minor
     - The design does not hold a refused WR for data; it leaves with what
       its slot holds. The interface specification now says so.
     - bench cases ``ring_drop`` and ``refused_write``
     - fixed in the text
   * - G3
     - The clock plan had no row for the 34 slot gates on the free clock,
       which the centroid rule would put on one point, and its balance,
       insertion and hold estimates were those of release 1.3.
     - serious
     - The gate table has the ring slot gates. Wide gates are split into
       copies by location (``GATE_SPAN``) and balanced like the other
       branches. Insertion and hold are measured on the build.
     - ``make checks`` (clock-tree), sign-off slack
     - fixed in the plan; insertion open (README)
   * - G4
     - The plan says every flop but the synchronizers has a synchronous
       reset, while the interface says the ring slots keep their contents
       across ``rst_n``.
     - minor
     - The ring has no reset, and its gate enables have no reset term, like
       the staging SRAMs. The specification states the exception.
     - four-state reset check (``make xcheck``)
     - fixed in the text
   * - G5
     - Since a WR that meets a full queue is dropped even when the head
       leaves at that edge, the earlier holder of a slot has issued by the
       decode edge of the WR that takes it next, so ``UOP_QUEUE_DEPTH``
       slots would do; the 17th costs 512 flops.
     - minor
     - Not changed in this release. The extra slot keeps the argument
       independent of that drop rule; fewer slots would need the bench,
       model and layout run again.
     - none
     - open
   * - G6
     - With AB data out of staging, a beat can meet a read of its half only
       when the host breaks the swap rule, so the write buffer no longer
       serves contract traffic.
     - minor
     - The specification says so. The buffer stays, since it keeps the
       outcome of that break defined.
     - bench case ``buffer_readback``
     - fixed in the text

The reading also named points that a testbench author would have to guess:
a WR both refused with PAIRING and dropped with OVERFLOW, the operand of a
refused WR whose slot was never written, whether a refused WR holds later
staged reads, the edge at which a WR takes its slot, and the exact issue
edge of an AB WR. The interface specification now states the first three
with G2 (section Write data); the slot is taken as the WR enters the queue,
and an AB WR issues at E + 2 at the earliest for data sampled at E, as it
already said.
