Project checks
==============

Sign-off measures the bench, equivalence, timing, power, IR drop and the
decks. The targets of the requirements that it does not measure are held by
short scripts in ``scripts/``, run from ``mk/checks.mk``. ``make checks`` runs
them all on the final views and writes ``build/checks/summary.txt``, and
``make checks-selftest`` runs their self-tests. Each script prints its figures
as ``FIGURE name value`` lines and ends with a PASS or FAIL line. A missing
file, tool or report section is a FAIL.

Every input is a make variable (``CHECKS_ODB``, ``CHECKS_NETLIST``,
``CHECKS_SPEF``, ``CHECKS_GDS``, ``CHECKS_FLOORPLAN_ODB``, ``CHECKS_CTS_ODB``,
``CHECKS_CHAINS``), and the defaults are the final stage's
``build/flow/7_eco.*``, ``2_floorplan.odb`` and the hand-off's SPEF. Before the final views exist,
``make checks-placed`` writes the netlist and placement-estimated parasitics
of the detailed placement to ``build/checks/placed/``, and the checks can be
pointed there.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 14 30 10 20 26

   * - target
     - measures
     - limit
     - inputs
     - self-test
   * - ``idle-ratio``
     - standard-cell power of ``+test=sb_peak`` over that of
       ``+test=workload``, macros left out
     - 15%
     - netlist, SPEF, ``constraints/pims_func.sdc``
     - every clock gate's enable tied high in the simulated netlist
   * - ``slvt-share``
     - SLVT cells over all standard cells
     - 25%
     - final database
     - every RVT cell moved to its SLVT master
   * - ``track-share``
     - share of the M6 and M7 tracks taken by the grid, with sign-off's
       static drop beside it
     - report only
     - final database, sign-off ``report.json``
     - the floorplan database, which has no grid
   * - ``utilization``
     - standard cells and macros over the core
     - 53% within 2 points
     - floorplan database
     - every fourth standard cell removed
   * - ``clock-tree``
     - insertion delay and spread of the ``clk`` and ``mc_clk`` registers,
       and apart from them the SRAMs' insertion delay and their lead on the
       registers' mean, at SS, TT and FF, one corner a session
     - report only
     - final database, each corner's SPEF from the hand-off
     - the placed database before the tree
   * - ``gds-ceiling``
     - shapes on M8, M9, V7, V8 and V9
     - none
     - final GDS, the platform's layer map
     - one square on M8 added to the top cell
   * - ``scan-shift``
     - a pattern shifted through all 16 chains of the netlist
     - every bit
     - netlist, ``build/flow/4_cts.scan_chains.txt`` (the chains as restitched after the tree)
     - scan inputs of two neighbours in chain 5 exchanged
   * - ``xcheck``
     - every TSV output, ``mc_ack``, ``mc_rdata`` and the ERROR and STATUS
       reads known from reset on, through AB-PIM entry without and with a
       kernel and AB traffic after a cold reset, with ``own`` and each TSV
       command checked (Icarus, with a clock gate model that passes no edge
       on an unknown enable)
     - none unknown
     - RTL
     - ``mc_ack`` without its reset; the root gate and the kernel gate
       without their reset term
   * - ``clock-gates``
     - rising edges of each pseudo-channel's root and kernel-RAM clocks in
       SB mode, on entry and on a kernel write (Icarus)
     - the edges in `Clock gate edges`_
     - RTL
     - PC1's root gate with its test enable inverted; kernel gates tied open

The receipt check of the hand-off views (``make views-check``) runs with
``make handoff`` and is described in the integration notes.

``make sim-depths`` builds the bench at queue depths 8 and 4 and runs its
``write_buffer`` case there: contract-keeping streams with data at most
depth - 2 cycles late, which must keep every error bit clear and never hold
the head for the write buffer. On the depth-8 bench it also runs
``mode_change`` (cases ``ab_to_abpim``, ``abpim_to_ab`` and ``ring_alias``),
changes between AB and AB-PIM with commands queued, which must never hold
the head for the write buffer, keep OVERFLOW clear and let every AB WR leave
with its own data. At depth 4 those cases would need write data later than
the host contract allows, so they do not run there. The target runs in CI
and has no self-test of its own. The RTL before the write buffer fails the
``write_buffer`` case at both depths, and the RTL that kept AB-mode data in
the staging SRAMs fails ``mode_change`` at depth 8
(``runs/mode_change_staging.rst``).

Gate-level simulation
---------------------

The idle ratio and the scan shift both simulate the netlist. The kit ships
Verilog models for the RVT cells only, and its sequential models use UDP
tables that Verilator cannot read. ``scripts/cell_models.py`` therefore
copies the combinational RVT models under the L and SL names at build time,
into ``build/checks/cells.v``, and writes the flops, latches and clock gates
from their Liberty functions. The clock gate ``ICGx2_ASAP7_75t_L`` and the
SRAM come from ``tb/models``.

The scan stitch gives each scan-enable buffer and its output net the same
name, which Verilog does not allow in one module, so
``scripts/gate_netlist.py`` renames those nets in a copy. The self-tests that
need a broken netlist are made by the same script.

Idle ratio
----------

We build the netlist with the unchanged testbench inside
``scripts/pims_activity.sv``, which dumps a VCD of the netlist's pins. The
bench itself writes no files. Both runs must end in ``BENCH PASS`` on the
netlist.

- The window of each run starts at the first clock edge with a channel
  command on either pseudo-channel and ends with the run, so the kernel
  loads of the workload run are left out, while its refresh and precharge
  gaps count.
- sta reads the netlist, the SPEF, the functional SDC and the VCD at the
  typical corner (TT libraries of all three flavours, and the SRAM's only
  view). The activity must cover 95% of the pins.
- Standard-cell power is the total less the macro and pad groups, so clock
  gates and clock buffers count. Glitches are not seen in the zero-delay
  simulation.

Scan shift
----------

``scripts/pims_scan_tb.sv`` holds ``scan_en`` high and both resets
inactive, runs ``clk`` and ``mc_clk`` in phase at 100 MHz, and shifts 96 bits
into every chain, walking ones and zeros first. Each bit must leave its chain
after as many edges as the chain has flops. SDFH cells have only QN, so a
chain with an odd number of flops returns the pattern inverted. The lockup
latch in chain 0 adds neither an edge nor an inversion. An unknown value at
``scan_out`` fails the chain.

Results
-------

``make checks`` on the build of release 1.3's stage inputs
(``runs/release_1_3.rst``), on its final database, netlist and the
hand-off's SPEF:

.. list-table::
   :header-rows: 1

   * - target
     - figure
     - verdict
   * - ``idle-ratio``
     - 5.49% (0.688 mW in ``sb_peak`` against 12.525 mW in ``workload``)
     - pass
   * - ``slvt-share``
     - 3.65%
     - pass
   * - ``track-share``
     - M6 32.1%, M7 30.2%, beside sign-off's 2.82% drop
     - reported
   * - ``utilization``
     - 54.82% at the floorplan
     - pass
   * - ``clock-tree``
     - ``clk`` registers up to 337.1, 266.7 and 229.9 ps at SS, TT and FF,
       spread 39.7, 44.1 and 48.7 ps; SRAMs 86.7, 64.1 and 51.0 ps ahead of
       the registers' mean; ``mc_clk`` up to 72.4 ps at SS, spread 13.9 ps
     - reported
   * - ``gds-ceiling``
     - 0 shapes above M7
     - pass
   * - ``scan-shift``
     - 16 chains, none failing
     - pass
   * - ``xcheck``
     - 1,542 cycles, no unknown sample, no mismatch
     - pass
   * - ``clock-gates``
     - 36 items on both pseudo-channels
     - pass
   * - ``peak-clear-proof``
     - both k-induction proofs and both covers
     - pass

Weaknesses
----------

- The sequential models are written by hand from the Liberty functions and
  are not checked against the kit's own tables.
- The scan shift checks the shift path alone. Capture and the timing of the
  shift are left to sign-off.
- The clock-tree figures take the spread of register clock-pin arrivals as
  skew, over the whole domain, and do not follow the port budgets, which
  sign-off checks. They read the late-derated arrival, so they stand about
  5% above the midway latency that the flow's own clock report gives.

Clock gate edges
----------------

``make clock-gates`` simulates the RTL with Icarus and counts the rising
edges of the root clock (``root_clk``) and the kernel-RAM clock
(``kernel_clk``) of ``u_pc0`` and ``u_pc1``. The bench,
``tests/clock_gates/pims_clock_gates.sv``, drives only the ports (``clk``,
``rst_n``, the ``cc_*`` commands of one pseudo-channel at a time, kernel
writes on the ``mc_*`` register port, ``pm_credit`` and ``scan_en`` low) and
reaches the gated clocks by hierarchical name. It uses the clock gate and
SRAM models of ``tb/models``. Every event starts in SB mode with nothing
pending, and edge 0 is the edge that samples the MRW.

.. list-table::
   :header-rows: 1
   :widths: 44 24 32

   * - event
     - root clock
     - kernel-RAM clock
   * - 200 edges, starting 260 cycles after the last activity
     - none
     - none
   * - MRW to AB, or to AB-PIM with restart
     - every edge from edge 1
     - every edge from edge 2
   * - kernel write, high half of the word
     - none
     - exactly 2 consecutive edges, the word written at the second
   * - kernel write, low half of the word
     - none
     - none

We check the quiet case after reset, after the kernel load and after each
return to SB, and each entry over 16 edges. The kernel word is read from the
SRAM model after every edge. The bench prints one line per item, 16 in all,
and ends with ``CLOCK GATES PASS`` or ``CLOCK GATES FAIL``. A gated clock
that the bench names and the RTL lacks stops the compile, and an unknown
gated clock after reset fails the run. The output is in
``build/clock_gates``.

``make clock-gates-selftest`` makes two broken copies of the RTL with sed
under ``build/clock_gates/selftest``:

- PC1's root gate with its test enable inverted. PC1's quiet item after
  reset must fail with 200 root edges, and no PC0 item may fail.
- Both kernel gates with the enable tied high. PC0's quiet item after reset
  must fail with 200 kernel edges, and so must PC1's high-half kernel write.

The check stands beside sign-off's mutant check. Survivor 10 of that check
inverts the test enable at pin SE of ``u_pc1.u_root_gate.u_icg``, so PC1's
root gate passes every edge in functional mode. This costs power only and
changes no port. Sign-off's bench rules keep the testbench at the ports, so
survivor 11 (10 in the earlier draw) remains a survivor there. The first self-test copy is the same
fault in the RTL, and this check rejects it.

PEAK clear proof
----------------

A register-port write to PEAK restarts the peak of each pseudo-channel whose
bit is set (bit 0 for PC0, bit 8 for PC1). The clear is taken at the request
edge and loads the queue's occupancy from before that edge. The testbench
can't aim a register write at a chosen clk edge, so the cases where a push, a
pop or a new maximum falls on the clear's edge are proved instead.
``make peak-clear-proof`` runs ``tests/formal/peak_clear/peak_clear.sby`` on
the RTL with k-induction (smtbmc and yices). The output is in
``$(FORMAL_OUT)/peak_clear``, by default ``build/formal/peak_clear``.

.. list-table::
   :header-rows: 1
   :widths: 16 56 28

   * - task
     - design
     - result
   * - ``queue``
     - ``pims_uop_queue`` against its copy without the clear (a sed copy
       renamed ``pims_uop_queue_frozen``), same inputs, with ``push``,
       ``pop``, ``landing`` and ``peak_clear`` free
     - proved at depth 6, under a minute
   * - ``queue_cover``
     - a clear at the same edge as a push, a pop, both, a count above the
       peak, and a count below it
     - reached at steps 2 to 3
   * - ``pc``
     - ``pims_pc`` with every input and the clock free (``multiclock on``)
     - proved at depth 8, under a minute
   * - ``pc_cover``
     - the extra edge, and each group of data registers reloaded at it
     - reached at step 5

The queue task asserts these properties. Apart from the clear, the peak must
behave as in the copy at every edge, so the two copies are compared through
the whole run and not only up to the first clear.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - property
     - after every edge
   * - ``reset_zeroes_peak``
     - with ``rst_n`` low before the edge, the peak is 0, whatever
       ``peak_clear`` was
   * - ``clear_loads_count``
     - with ``rst_n`` and ``peak_clear`` high, the peak equals ``count`` from
       before the edge
   * - ``clear_loads_occupancy``
     - the same, with the occupancy counted at the ports (accepted pushes,
       ``push`` without ``overflow``, less pops since the last reset edge)
   * - ``peak_rule_without_clear``
     - with ``rst_n`` high and ``peak_clear`` low, the peak is the larger of
       ``count`` and the peak from before the edge
   * - ``peak_equal_until_clear``
     - the peak equals the copy's peak until the first clear after reset
   * - ``head_valid_equal``, ``head_wait_equal``, ``head_mark_equal``,
       ``occupied_equal``, ``overflow_equal``, ``head_entry_equal``
     - every other output equals the copy's, the head entry from the second
       edge after reset because it has no reset

A pop is assumed only with a valid head, which is how ``pims_issue`` forms
it. Without that rule the count wraps below zero and the storage overruns, in
both copies alike. The queue state is compared slot by slot to make the
induction close. Only the design's queue depth of 16 is proved.

Extra root edge
~~~~~~~~~~~~~~~

A clear also opens the root gate of its pseudo-channel for one edge, because
the peak register sits behind it. The ``pc`` task checks what that edge does
to a channel whose root gate is otherwise closed. We call an edge extra when
the root enable without the clear and ``scan_en`` are low and ``peak_clear``
is high before it. The enable without the clear is every other term of
``root_enable``, including ``staging_busy``, the write buffer's valid. The
wrapper ``peak_clear_pc.sv`` records the state at every clk edge and compares
it after the edge.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - property
     - statement
   * - ``root_enable_adds_clear``
     - ``root_enable`` is the enable without the clear or ``peak_clear``
   * - ``clear_opens_root_gate``
     - ``root_clk`` rises at every extra edge
   * - ``gate_closed_without_clear``
     - ``root_clk`` does not rise when both enables are low
   * - ``frontend_holds``, ``queue_holds``, ``issue_holds``,
       ``pipeline_holds``, ``staging_holds``, ``bank_holds``
     - every control register of the root clock holds across an extra edge
       (see the list below)
   * - ``tsv_outputs_hold``
     - every TSV output holds across an extra edge
   * - ``memories_hold``
     - no write enable of the pairing list, the queue storage, the ring of
       AB-mode write data (``write_ring``) or the staging SRAMs
       (``u_staging.u_half[h].write_enable``) is set before an extra edge
   * - ``peak_cleared``
     - the occupancy before an extra edge is 0 and the peak after it is 0

The control registers are these:

- in the front end, ``wdata_valid_q``, ``close_pending``, the decoded valid,
  step, wait and tag, ``decoded_ring`` and ``decoded_first``, the pairing
  list's head, tail, count and drop bits, and ``ring_slot``
- in the queue, the head valid, pointers, counts, ``full`` and the storage
  wait bits
- in issue, the timers and their ready flags, the group, the settling count
  and ``out_valid``
- the staged counts and the operand and encode stage valids
- the staging write buffer's valid, half, entry and data
- the 16 bank scoreboards

These properties apply after a reset of at least two edges, which the reset
synchronizer always gives, so that every register without a reset has been
loaded. The induction needs helper invariants. The queue's count, pointers and
storage agree, and so do the pairing list's pointers and count. The decoded
tag is the pairing tail less one while no command is decoded. The two ring
flags are set only with a decoded command. After a reset edge the command
register is clear and the mode is SB, so the next edge can't set the decoded
wait. No issue or bank timer outlasts the settling count. A ready flag means
its timers at zero, and a bank's precharge ready is its tRAS, tWR and tRTP
timers at zero whether or not the bank is open. We checked the register lists
against the flops and memories that yosys finds on ``root_clk``.

The extra edge does not leave every other register unchanged. Registers that
are copied at every root edge and read only under their valid reload at it:
the decoded command fields (read with ``decoded_valid``), the head entry,
head wait and head tag (with ``head_valid``), the issue register's fields
(with ``out_valid``), the operand and encode stages' fields, the operand and
encoded words, the staging SRAMs' read data, the forward select and the
ring's read slot (with the stage valids). The covers ``decoded_reloaded``,
``head_entry_reloaded``, ``issue_data_reloaded``, ``stage_data_reloaded`` and
``operand_reloaded`` reach this at step 5. The channel reloads the same registers at every open
edge while it is idle, for instance while it settles. That they are read only
under their valid is taken from the RTL and is not proved here. The status
outputs (mode, kernel valid and running, credit count and error pulses) are
not clocked by ``root_clk`` and are outside the task.

``make peak-clear-proof-selftest`` runs the same tasks on broken copies made
by sed from the RTL, each changing one line. Every copy must end in a
counterexample, and a bounded run (``queue_bmc`` or ``pc_bmc``) must name the
property below. The self-test takes about 4 minutes.

.. list-table::
   :header-rows: 1
   :widths: 36 34 30

   * - copy
     - change
     - failed property
   * - ``queue_zero``
     - the clear restarts the peak at zero
     - ``clear_loads_count``, step 3
   * - ``queue_ignored``
     - the clear acts only when the count is above the peak
     - ``clear_loads_count``, step 4
   * - ``queue_next``
     - the clear loads the count after the edge (``count_next``)
     - ``clear_loads_count``, step 2
   * - ``pc_gate``
     - ``root_enable`` without ``peak_clear``
     - ``root_enable_adds_clear`` at step 0, ``clear_opens_root_gate`` at
       step 5
   * - ``pc_push``
     - the queue takes ``peak_clear`` as a push
     - ``queue_holds``, step 5

PEAK clear edges
----------------

After the 16 items of `Clock gate edges`_, ``make clock-gates`` runs the PEAK
clear cases, one pseudo-channel at a time, and also counts the edges of the
input and write-data clocks (``input_clk``, ``wdata_clk``).

We first set tRFC to 16 cycles through the register port. The channel enters
AB mode and takes four REF commands, since the bench gives no credits that an
ACT would need, then returns to SB. After its quiet item the peak must read
above 0 (it reads 3). Three PEAK writes follow, and each is watched from the
request to 16 cycles after ``mc_ack`` falls.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - PEAK write data
     - root edges, this channel
     - root edges, other channel
     - peak of this channel
   * - ``0xfffffefe``, neither bit
     - none
     - none
     - kept
   * - the other channel's bit only
     - none
     - exactly 1
     - kept
   * - this channel's bit only
     - exactly 1
     - none
     - 0

No write may pass a kernel, input or write-data edge on either channel, and
the TSV outputs of both channels must hold over each write. The run has 36
items. ``make clock-gates-selftest`` adds a copy whose root enable lacks
``peak_clear``, under ``build/clock_gates/selftest``. It must fail exactly the six items that expect the clear's root edge or a
cleared peak, and the peak reads back as 3.
