Specification
=============

Changsha-PIMS is the PIM command sequencer of one HBM channel. It sits on the
base die between the channel controller and the TSV drivers of that channel.
The base die carries 16 of these blocks, one per channel, and each block serves
the two pseudo-channels (PC0, PC1) of its channel, each with 16 banks.

In normal DRAM operation a pseudo-channel is in single-bank (SB) mode. Its
traffic then takes the base die's standard path, and the block only watches
the command stream. A configuration write (an MRW to mode register 15) moves a
pseudo-channel into all-bank (AB) or all-bank PIM (AB-PIM) mode. From then on
the block owns that pseudo-channel's TSV command bus and broadcasts every
command to all 16 banks. In AB-PIM mode each host RD or WR steps a microkernel
and leaves as one micro-op, sent in lockstep to all 16 banks with a 256-bit
operand and 32 SEC-DED check bits.

We follow the device described in "Aquabolt-XL: Samsung HBM2-PIM with
in-memory processing for ML accelerators and beyond":

* The three modes and their entry by standard DRAM commands to a
  configuration area come from its section "PIM Operation mode".
* The nine instructions (NOP, JUMP, EXIT, MOV, FILL, ADD, MUL, MAC, MAD) in
  32-bit RISC-style words, with JUMP as a zero-cycle static loop of a
  preprogrammed count, come from its section "PIM Instruction-Set
  Architecture".
* The operand is one row of a 16-lane FP16 SIMD unit (section "PIM
  Microarchitecture"), so 16 x 16 = 256 bits.
* A host RD or WR triggers one PIM instruction and keeps deterministic DRAM
  timing (section "Aquabolt-XL HBM2-PIM Architecture"). Our latency bound
  below exists for that reason.

The ports, registers, encodings and every rule that is visible outside the
block are in the interface specification. This note is the plan behind it:
units, pipeline, clocks, floorplan, power and verification.

The design is one flat level, top module ``pims``. The two pseudo-channels
are two instances of ``pims_pc`` (``u_pc0``, ``u_pc1``), placed as mirrored
halves of the die, with 18 SRAM macros.

The planned size is about 38,000 synthesized cells. The first estimate was
about 50,000 instances. The count was then taken from the design itself with
its one sizing parameter at the end of its range (queue depth 16, 38,025
cells from synthesis, 32,931 at depth 8). The ring of AB-mode write data,
2 x 17 x 256 = 8,704 flops and their read selects at depth 16, came later and
takes synthesis to 62,857 cells at depth 16 and 48,336 at depth 8
(``runs/release_1_4.rst``). Synthesis settings
alone move the count by about half, so the sign-off limit is a ceiling of
76,000, twice the planned size. Nothing was added or cut to reach a number.

Units
-----

Each unit is one module in one file. SRAMs, clock gates and synchronizers are
reached only through the wrappers ``pims_sram_256x64``, ``pims_clock_gate``,
``pims_sync`` and ``pims_reset_sync``.

.. list-table::
   :header-rows: 1
   :widths: 22 24 6 48

   * - unit
     - module
     - count
     - contents
   * - command and mode front end
     - ``pims_frontend``
     - 2
     - input registers, command decode, mode register, configuration MRW
       decode, open-bank map, pairing of write data with WRs in order,
       staging index and half tag
   * - microkernel sequencer
     - ``pims_sequencer``
     - 2
     - kernel SRAM fetched one word ahead, 8-entry loop table with loop
       counters, program counter and run state, operand source selection
   * - micro-op queue
     - ``pims_uop_queue``
     - 2
     - ``UOP_QUEUE_DEPTH`` entries, bypassed when empty, peak occupancy
   * - issue and throttle
     - ``pims_issue``
     - 2
     - lockstep issue decision, activate staggering, tCCD, tRTW, tWTR and
       tRFC timers, activate credit counter
   * - bank scoreboard
     - ``pims_bank_scoreboard``
     - 32
     - bank state, open row, tRCD, tRAS, tRP, tWR and tRTP counters,
       registered column-ready bit
   * - operand staging
     - ``pims_staging``
     - 2
     - 8 SRAMs in two halves, fill and drain pointers, one-beat write
       buffer, ring of flops for AB-mode write data
   * - ECC encoder
     - ``pims_ecc_encode``
     - 2
     - four (72,64) SEC-DED encoders
   * - TSV output stage
     - ``pims_tsv_out``
     - 2
     - one register per TSV output bit
   * - register port
     - ``pims_regport``
     - 1
     - four-phase handshake on ``mc_clk``, synchronized into ``clk``
   * - configuration
     - ``pims_config``
     - 1
     - timing parameters, credit limit, FP16 scalar registers, status, sticky
       error bits, kernel load path

The scalar registers live in ``pims_config`` and reach each sequencer as a
bus, because the register port writes them in every mode and they must not
sit behind a pseudo-channel's gated clock.

Pipeline and latency
--------------------

A command is counted from the edge that samples it at the ``cc_pcP_*`` pins
(edge 0). Without contention it moves one stage per edge:

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - edge
     - stage
   * - 0
     - input register
   * - 1
     - decode, mode and configuration check, staging index
       ``{bank[2:0], col[4:0]}`` and half tag
   * - 2
     - the sequencer forms the micro-op from the prefetched word, which is
       written to the queue or bypasses it
   * - 3
     - issue decision, with the staging SRAM address and enable launched
   * - 4
     - SRAM data, drain-half select, ring slot or scalar broadcast into the
       operand register
   * - 5
     - ECC encode into the encoded register
   * - 6
     - TSV output register
   * - 7
     - the TSV receiver samples the micro-op

The latency is the number of edges from the one that samples the command to
the one at which the receiver samples the micro-op, which is 7 against the
bound of 8. Counted from the channel controller's launch edge the same path
is 8, which is why the definition is fixed here. We do not plan on the spare
edge, because the host schedules PIM commands by standard DRAM timing and has
no slack to give back. The testbench measures every micro-op that did not
wait and prints the largest as ``FIGURE uop_latency_cycles``.

The stages that need care at SS are these:

* Edge 3. The issue decision uses only registered inputs: 16 column-ready
  bits, the head of the queue, the tFAW window count, the credit count of at
  least 4, the four timers and the two staging hazard bits. Its result goes
  to the queue, the staging read and all 16 scoreboards in the same cycle.
  The decision is copied once per group of four scoreboards so that no copy
  drives more than 150 loads. The farthest staging channel is about 120 um
  away (see `Floorplan`_), which costs about 70 ps at SS and is budgeted.
* Edge 4. The SRAM's clock-to-data is 218 ps in its typical view, or 240 ps
  with the 10% derate, so after 40 ps of uncertainty about 970 ps remain for
  the half select, the scalar mux and the wire to the operand register. A
  ring operand comes from flops, through a 17-way select on the slot number
  registered at edge 3.
* Edge 5. With the code of the interface specification (56 columns of
  weight 3 and 8 of weight 5), each check bit is the XOR of about 26 data
  bits (208 ones over 8 rows), five levels of two-input XOR.

Sequencer
~~~~~~~~~

The sequencer fetches one word ahead, so a JUMP never costs a command. When
the register port writes a JUMP word the loader records its address, target
and count in the loop table, and the fetch stage redirects against that
table instead of issuing the JUMP. Each column command in AB-PIM mode consumes
exactly one non-JUMP word. After EXIT, or while the kernel is not valid, the
steps issue NOP micro-ops. The loop-table rules (word 0 starts a load, a
non-JUMP word removes an entry, a ninth live JUMP sets LOOP_FULL) are in the
interface specification, section Microkernel.

A kernel becomes valid only through a whole load. A write to word 0 clears
kernel-valid and opens the load, and KERNEL_DONE sets kernel-valid only while
the load is open. A core reset or a dropped kernel write closes it, so a
KERNEL_DONE that the register port performs again after a core reset cannot
mark an empty loop table valid.

NO_KERNEL and the restart judge the same kernel-valid value. The front end
checks an entry to AB-PIM against the value that kernel-valid takes at the
decode edge, which the sequencer passes to it, and the restart one edge
later reads the register, which then holds that value.

The kernel SRAM is single-port. Fetch runs only in AB-PIM mode and kernel
writes are dropped in AB-PIM mode, so the two never meet on the port.

Issue
~~~~~

Column micro-ops wait at the head of the queue until all 16 banks are open
and tRCD has passed. An AB activate leaves as four TSV activates of four banks
each, at least tFAW apart, and each takes four credits from the power
manager's counter. When held commands are released, the tCCD, tRTW, tWTR and
tRFC timers restore the spacing that the host gave them, so the TSV stream
keeps DRAM timing in every case (finding R5). Commands leave in arrival
order, across mode changes too.

The bank scoreboards keep every timer from the block's own TSV commands. A PRE
waits for tRAS, tWR and tRTP of every bank, also of a bank that is marked
closed, because the open-bank map that admits an entry is built from decoded
commands (dropped ones and standard-path ones too) and can be empty while a
bank that the block opened is still within its tRAS. The closed marking of an
entry from SB travels as a bit of the first queue entry taken after the
configuration write. The queue pulses the scoreboards' close input at the
edge at which that entry is loaded into the head register, so the marking
falls after every earlier command has left and before the entry is judged.
The close wins over an activate of the same edge, and the pulse is formed
from the head-load condition, not from the issue decision's outputs.

``tsv_pcP_own`` travels down the pipeline with the commands. It rises after
an entering MRW and falls only when the last command taken before a leaving
MRW has left, so queued commands never appear on a bus that the block has
released (finding R3). The credit counters run on the ungated clock, so
pulses that arrive in SB mode are kept.

Operand staging
~~~~~~~~~~~~~~~

Each half is 256 entries of 256 bits, made of four 64-bit SRAMs. A WR in
AB-PIM mode writes the fill half and a staged micro-op reads the drain half,
so one write and one read can happen in every cycle on separate macros. The
half tag is taken at decode, so a swap applies in command order. In AB mode
write data goes to a ring of flops in ``pims_staging``, apart from the SRAMs,
with ``RING_SLOTS`` = ``UOP_QUEUE_DEPTH`` + 1 slots of 256 bits (17 at depth
16), and is read back when its WR issues. AB mode writes no staging SRAM, so
entries written in AB-PIM mode keep their data across AB mode, and AB-mode
traffic never meets an AB-PIM beat or a staged read.

Each half's SRAMs have one port. Write data can't wait at the input, and a
read that waited would delay every later command by a cycle with no idle
cycle in which the queue could catch up. Reads therefore win: a beat whose
half is read at its pairing edge goes into a one-beat write buffer (256 data
bits, half and entry, about 270 flops a pseudo-channel) and is written at the
next edge at which its half is free, and a read of the buffered entry takes
the buffer's data through a registered forward select at the operand
register. Only the beats of AB-PIM WRs, in whatever mode they pair, are
written to staging and can wait in the buffer. The write data and address
selects depend only on registers; only the SRAM enables and the read address
select see the issue decision. A staged read waits only while a WR taken
before it still expects data. The head waits for the buffer in one case, when
it is full and another beat comes for the same half at the edge of the read,
which the host contract rules out. With AB-mode data out of staging, an AB-PIM beat meets a
read of its half only after a swap that the host contract rules out, so the
buffer keeps the outcome of that break defined and stays empty in contract
traffic.

In AB mode a WR takes the next ring slot when it enters the queue, so a WR
dropped with OVERFLOW takes none. Slot 0 follows slot ``RING_SLOTS`` - 1.
Its pairing entry, pushed at decode, gets the slot at that edge, or a drop
mark that discards its beat. The beat is written into the slot at its pairing edge,
from the write-data input register, at the same edge at which other beats
are offered to staging. An AB WR waits for the landing of its own pairing
place through the queue's tag compare, the same mechanism that holds a
staged read for the last earlier WR. It then reads its slot when it issues.
The issue register selects the ring (operand select 3, beside 1 for staging
and 2 for scalar), and the operand register takes the slot one edge later.
An AB WR takes no port of a half, so it never waits for the write buffer.

The ring has one slot more than the queue has entries, so the WR in decode
never shares a slot with a queued WR. No beat therefore lands in the slot of
a WR that issues at the same edge, whose slot is read one edge later, and
every AB WR leaves with its own data. A WR refused with PAIRING still takes a
slot and leaves with whatever that slot holds.

One case can still replace a staged operand before its read, and it is
reported with the sticky bit STAGING. After a swap, the new fill half is the
one that older queued micro-ops read, so a WR that comes too soon can land
first. A count of queued staged reads per half, checked when an AB-PIM WR is
decoded, finds it, and the host contract rules it out.

Throughput and queue depth
--------------------------

With all banks open the block issues one micro-op per pseudo-channel per
cycle. At 800 MHz a 256-bit operand per cycle is 256 x 0.8 / 8 = 25.6 GB/s
per pseudo-channel, 51.2 GB/s for the block. The testbench counts TSV
micro-ops per cycle on each pseudo-channel from the first to the last
micro-op of the workload's sustained phase and prints the smaller of the two
as ``FIGURE uops_per_cycle``. The target is 1.0, so any bubble in the
sustained phase fails it.

``UOP_QUEUE_DEPTH`` is 16. The plan allowed 4 to 16 and asked for the depth
that brings the block nearest its planned 50,000 cells. The first synthesis
gave 32,931 cells at depth 8 and a trial synthesis 37,224 at depth 16, so we
took 16 (runs/synth_first.rst). The ring of AB-mode write data grows with
the depth, by 2 x 256 flops a step: with it, synthesis gives 62,857 cells at
depth 16 and 48,336 at depth 8. The peak-occupancy field of the PEAK register has five bits to
cover that range.
The queue only fills while its head waits: behind activates that are being
staggered, on an AB-mode WR whose data has not arrived, or on a timer that
restores the host's spacing. No wait is added by the block itself, so a
stream that keeps the host contract never gains more than the lateness of
its data, at most 14 cycles at depth 16. Under the host contract
(interface specification, section Host contract) the first column command
after an AB activate comes at least tRCD + 3 x tFAW later, 14 + 3 x 16 = 62
cycles at the reset values, so the queue does not fill behind the activates.
The workload run reports peak occupancy and must see no OVERFLOW.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 22 12 24 30

   * - clock
     - functional period
     - shift period
     - uncertainty (setup, hold)
     - domain
   * - ``clk``
     - 1.25 ns (800 MHz)
     - 10 ns
     - 40 ps, 10 ps
     - everything but the register-port handshake
   * - ``mc_clk``
     - 5.0 ns (200 MHz), asynchronous to ``clk``
     - 10 ns
     - 150 ps, 10 ps
     - register-port handshake

The modes are ``func`` and ``shift``. Scan capture runs in ``func``. The SDC
clock names equal the port names in both modes. Both modes are timed at SS
(0.63 V, 100 C) with maximum RC and at FF with minimum RC. Power and static
IR are computed at TT.

``rst_n`` and ``mc_rst_n`` each pass through a ``pims_reset_sync``
(asynchronous assertion, release after two edges of the domain's clock). All
control flops have a synchronous reset from the synchronizer output, so every
one maps to an ASAP7 scan flop. Data registers that are read only under a
valid, the ring slots among them, have no reset, and the ring gates' enables
have no reset term, so the slots keep their contents across ``rst_n`` like
the SRAMs. The four synchronizer flops are the only
flops outside the chains, and case analysis holds both resets inactive in
``shift``.

A reset of one domain alone does the following. The edges are given in the
interface specification, section Resets.

* ``rst_n`` alone. Every TSV valid and ``own`` go low, channel commands,
  write data and credit pulses are ignored, and all ``clk`` state returns to
  its reset value. The SRAM and ring slot contents stay, but the loop tables and kernel-valid
  bits are cleared, so a kernel must be loaded again. A register-port request
  waits with ``mc_ack`` low until ``clk`` leaves reset and is then performed.
* ``mc_rst_n`` alone. ``mc_ack`` and ``mc_rdata`` are zero and the core sees
  no request. Channel traffic goes on.

The register port crosses into ``clk`` through a two-flop ``pims_sync`` on
the request, and the completion comes back the same way. The address and data
are held by the handshake while they are read, so they need no synchronizer
of their own. Each crossing keeps a maximum-delay bound in the constraints
rather than a false path.

Scan is full, in 16 chains balanced within 10% in length. Clock gates take
``scan_en`` on their test enable. A chain that changes clock domain does so
through a lockup latch.

Clock gating
------------

PIM sits idle for most of the product's life, and the stack runs hot, so
standard-cell power with both pseudo-channels in SB mode must stay at most
15% of full load. With only valid gating, the write-data registers alone
clocked about 1,000 flops per beat in SB, and the estimate came to 16 to 30%
(review finding R9). We therefore gate near the
root, ahead of the widest fanout:

.. list-table::
   :header-rows: 1
   :widths: 20 8 34 38

   * - gate
     - count
     - enable
     - clocks
   * - PIM root gate
     - 1 per PC
     - registered (mode is not SB) or busy, or a TSV valid or ``own`` still
       set, or reset, or a PEAK write with this PC's bit set
     - sequencer fetch, queue, issue, scoreboards, staging SRAMs and ring,
       ECC and every TSV output register
   * - kernel gate
     - 1 per PC
     - (mode is not SB) or a pending kernel write or a pending restart, or
       reset
     - kernel SRAM, loop table and loader
   * - input gate
     - 1 per PC
     - ``cc_pcP_cmd_valid`` or ``pm_credit[P]`` or an input valid register
       still set, or reset
     - command and credit input registers
   * - write-data input gate
     - 1 per PC
     - ``cc_pcP_wdata_valid`` while the mode is AB or AB-PIM, or while WRs
       taken in those modes wait for data
     - write-data input registers
   * - capture gate
     - 1
     - a register-port request seen in ``clk``
     - the ``clk`` copy of the request words
   * - register gate
     - 1
     - a register access, or reset
     - configuration registers and the read word
   * - ring slot gate
     - 17 per PC
     - the beat for that slot pairs; ``scan_en`` as test enable
     - one 256-bit slot of AB-mode write data

Busy covers a command that is queued or in the pipeline, expected write data,
a beat in the staging write buffer and a pending MRW action, and it stays set for 255 cycles after the last
issue so that the bank and bus timers keep real time across a short stay in
SB. The front end raises the root enable when it decodes an entering MRW, two
edges before the first gated action, because the MRW's own actions (restart,
swap, scoreboard start) would otherwise fall on edges that the gate has not
yet passed (finding R2). A restart or swap written while the mode stays SB
runs the gates for the same reason. Every enable includes reset, because a
synchronous reset acts only on an edge that the gate passes. The kernel-valid and
open-load bits of each sequencer run on the ungated clock, so a KERNEL_DONE
acts one edge after the port performs it whatever the gates do.

From SB mode with nothing pending, with edge 0 the edge that samples the MRW,
an entry to AB or to AB-PIM with restart opens the root gate from edge 1 and
the kernel gate from edge 2, and both then pass every edge. The high half of
a kernel word opens only the kernel gate, for exactly two consecutive edges,
and the word is written to the SRAM at the second. The low half opens neither
gate. From 260 cycles after the last activity in SB mode, neither gate passes
an edge, except that a PEAK write passes exactly one root edge to each
pseudo-channel whose bit it sets (see `PEAK clear`_).
``make clock-gates`` checks these edges.

In SB mode only the command input registers, decode and snoop, the mode
register and open-bank map, the credit counters and the register port see a
running clock, and of those the input registers only in a cycle with a
command or a credit pulse.

Every ``clk`` port register sits behind exactly one gate. An ICG costs 43 to
47 ps at SS, and the sign-off clock check wants the registers on port paths
within 62 ps (5% of the period) of their mean arrival. When command inputs
had no gate and the operand outputs two, the spread came to about 125 ps
(finding R11). The ``mc_clk`` port registers are all ungated, which also
gives them one depth. No gate enable is tied to a constant: an ICG whose
enable is held at 1 passes no edge in OpenSTA, which would leave its
registers untimed in the flow. Port skew is checked after CTS.

Clock tree
----------

Release 1.0 used the tree builder's tree as it came, balanced afterwards by
BUFx2 padding ahead of every gate up to the latest branch. It needed 2,202
hold cells. Split by cause on its own databases (``runs/release_1_1.rst``),
1,119 of them served scan hops between registers of different leaves, 652
port paths and 409 SRAM write inputs. In every class most of the clock side
of the need was derate below the common point, 5% early on launch and 5% late
on capture over roughly 300 ps of separate clock path. The tree below is
planned to remove that cause rather than to pay for it in delay cells.

Stage delays
~~~~~~~~~~~~

The tree's buffers and gates are SLVT: BUFx12 through the tree, BUFx16f at
the pin, and the SLVT ICGx2 in every gate, which take about a fifth less
delay at SS than the LVT cells of 1.0. The balance buffers stay LVT BUFx2. The clock wire is estimated on M5 (19 ohm/um). At SS
the latest register of a root gate is reached through these stages
(placement estimate of ``flow/cts.tcl``):

.. list-table::
   :header-rows: 1
   :widths: 50 14 36

   * - stage
     - SS delay
     - load
   * - ``clk`` port, driven by the budget's BUFx2
     - 8 ps
     - one BUFx16f input
   * - BUFx16f beside the pin
     - 21 ps
     - trunk to the two level-1 buffers
   * - level-1 buffer, one per half
     - 49 ps
     - the gates of its half, 33 fF
   * - balance buffer (BUFx2), where needed
     - 20 to 40 ps
     - one gate input
   * - clock gate (ICGx2)
     - 24 ps
     - the gate's first buffer
   * - gate tree, 4 levels of BUFx12 and a sized leaf (mostly BUFx6f)
     - 29 to 38 ps each, 162 ps
     - 24 registers a leaf
   * - total, latest register
     - about 310 ps
     -

Trunk
~~~~~

The ``clk`` pin sits at the middle of the south edge. A BUFx16f placed beside
it drives the trunk, which runs north near the centre line to one level-1
buffer for each half; those drive the gates of their half and the root of the
ungated registers. The builder places the level-1 buffers on its H-tree over
the gates. The builder's own root buffer, which only passed the
clock from the pin to the level-1 buffers, is taken out, so the port drives
one input beside the pin and not the whole wire (56 ps of 1.0's insertion at
SS). ``mc_clk`` keeps its own tree, with its root buffer moved beside its pin
on the west edge.

Clock nets route on M4 to M7 with the builder's default rule. M6 and M7 carry
the grid straps (about 31% of their tracks) and the north-edge TSV buses, so
the trunk is kept short: the clock takes about 400 um of M6 and 80 um of M7
in 1.0, under 0.2% of either layer's track length, and the same is expected
here. The routed figure is in the run record.

Gate placement
~~~~~~~~~~~~~~

Before the tree is built, ``flow/cts.tcl`` finds each gate's registers by
query (the loads of its output net) and moves the gate to their centroid,
where its tree starts; legalization then puts it on the nearest free site.
The centroids are these (um):

.. list-table::
   :header-rows: 1
   :widths: 36 14 50

   * - gate
     - registers
     - place
   * - PIM root gate, PC0 and PC1
     - 3,325 each
     - (86.5, 81.1) and (179.2, 109.4), the middle of each half
   * - kernel gate
     - 312 each
     - (132.7, 49.0) and (142.5, 76.2), beside the kernel SRAMs
   * - input gate
     - 28 each
     - (118.1, 3.1) and (149.4, 9.7), under the command pins
   * - write-data input gate
     - 256 each
     - two copies each, (26.9, 2.9) and (78.8, 3.2) in PC0, (190.0, 3.3) and
       (239.1, 2.7) in PC1, under the write-data pins
   * - capture gate
     - 45
     - (21.5, 16.0), beside the register port
   * - register gate
     - 473
     - two copies, (132.9, 55.5) and (130.4, 85.0)
   * - ring slot gate
     - 256 each
     - split into 188 gates of 16 to 64 registers, each at its registers'
       centroid (below)

A gate of 32 to 1,000 registers whose registers span more than 65 um
(``GATE_SPAN``) along either side is first split into copies with the same
inputs, halving its registers along the longer side until no copy spans more.
Each slot of the ring has its 256 registers beside the bits of the operand
path, across about 80 x 125 um of its half. As one gate, a slot got a tree of
two levels with long wires to its leaves, and its registers spread by 110 ps
on the routed wires of the first build (``runs/release_1_4.rst``). The
write-data input gates and the register gate are split the same way.

Balance
~~~~~~~

The branches are the gates, copies included, and the ungated registers. They are balanced
on the legal placement, after the leaves have been split and moved, because
those moves shift a branch by up to 20 ps. The target is the latest branch as
built, and it is not raised when a branch overshoots it. A branch within
20 ps of the target, half of a first buffer, is left alone. A branch short by
more than that gets at least one BUFx2 ahead of its gate, and as many more
as fit below the target at about 40 ps for the first with its wire and 19 ps
for each further one, so a branch ends at most 20 ps short of the target and
at most about 20 ps past it (finding C1). Each balance buffer sits beside its
gate. The large root-gate branches are the latest ones, so they take at most
one buffer, and the padding goes to the small branches, whose trees are two
or three levels deep.

SRAMs
~~~~~

An SRAM needs 50 ps of hold on every input at every corner, since its only
view is typical, and its writers sit at the leaves of other gates' trees. The
SRAMs are therefore taken off the tree before it is built and hung two stages
below their gate: one BUFx12 at the middle of each root gate's eight staging
SRAMs, fed from the gate's output, and one BUFx12 beside each SRAM clock pin.
They then lead their writers by the root tree's lower levels, about 60 ps at
SS and 35 ps at FF as the clock-tree check reads them, against the 60 ps that
the hold time and uncertainty take, less the writer's clock-to-output and
wire. The kernel SRAM has only the buffer beside its pin, one stage below a
kernel tree of two levels, so its lead is about one buffer (finding C3). The
lead costs an SRAM write path the same amount of setup, which it has, and
gives the read path as much.

Scan order
~~~~~~~~~~

The chains are stitched by location before the tree exists. After the tree,
``flow/scan_restitch.tcl`` takes the ``clk`` registers in the order of a
walk through the built tree, each leaf's registers together in a
nearest-neighbour order and the branches of a buffer nearest first, and cuts
that order into the chains' existing lengths. Chain 0 keeps its ``mc_clk``
registers and lockup latch at its head, and every chain keeps its last
register, whose output reaches ``scan_out`` through buffers that it shares
with functional loads. A hop then crosses leaves once per leaf, mostly between
sibling leaves, which share their path down to the last buffer above them.
Where the walk leaves a buffer's last leaf for the next buffer, a gate, the
other half or a chain's kept last register, the two clock paths part higher
up, and those few hops take hold cells (finding C2). The chains keep 1,077
and 1,078 flops, and the chain list of the tree stage (``4_cts.scan_chains.txt``)
replaces the placement one for the scan flush.

Leaf sizing
~~~~~~~~~~~

Most of the tree's internal power is in its leaves: on the first 1.1 build,
370 leaf BUFx12 took 1.78 mW of the clock network's 2.38 mW internal power
at TT, each driving a cluster of at most 24 registers within 40 um, about
20 fF. Once the leaves are placed and legal, ``flow/cts.tcl`` gives each leaf
the smallest SLVT buffer of BUFx6f, BUFx8, BUFx10 and BUFx12 that keeps its
registers' clock-pin slew at SS within 50 ps on the placement estimate
(``LEAF_SLEW``), 10 ps under the kit's 60 ps at the corner where slews are
largest. The smaller leaf loads the stage above it less, so the registers'
latency moves by a few picoseconds either way, and the branches are balanced
after the sizing. The cells shrink in place and the placement stays legal.

Vt balance after routing
~~~~~~~~~~~~~~~~~~~~~~~~

The branches are balanced on estimated wires, and routing moves them apart
again: on the first 1.1 build the PC1 root branch came out about 20 ps
earlier than PC0's against the tree stage, which with each gate tree's own
40 ps made most of the 54.8 ps spread. The ECO (``flow/clock_vt_balance.tcl``,
before any other change) times every ``clk`` register clock pin on the
extracted wires and swaps SLVT tree buffers to the LVT cell of the same size,
whose layout and pins are the same, so no wire changes: in each round, the
topmost buffer of each path whose registers all arrive at least 8 ps
(``CLOCK_VT_STEP``) before the latest register, undoing any swap that pushes
a register past the latest arrival of the round. Buffers above an SRAM stay
SLVT, so the SRAMs keep their lead on their writers. Each swap makes its
registers later by about 5 to 12 ps and takes less internal power; the hold
repair of the ECO then sees the balanced tree.

Expected insertion
~~~~~~~~~~~~~~~~~~

With the stage delays above, the branches come within 20 ps of each other at
SS, about 280 to 300 ps by mean, and a gate tree spreads its own leaves by
about 40 ps. The plan expects ``clk`` registers at 275 to 316 ps at SS on
the tree stage's estimate (about 290 to 332 ps as the clock-tree check
reads them, late-derated on extracted wires), a spread of about 40 ps, the
SRAMs 60 to 90 ps ahead of the registers, and hold repair near 700 cells
after the tree, almost all of them on port paths and SRAM inputs.

As built
~~~~~~~~

Release 1.3's build follows the plan with the leaf sizing and the Vt balance
above. Its tree stage gave 393 leaves a BUFx6f and one a BUFx8 with 53
balance buffers, and hold repair added 734 cells after the tree, 140 after
global route and 21 in the ECO stage, 895 in all (883 in 1.1). The Vt
balance swapped 408 tree buffers to LVT and brought the registers from 278.5
to 337.2 ps to 297.3 to 337.0 ps at SS on the routed wires. The table gives
the project's clock-tree check on the final database, with each corner's
extracted parasitics and the late derate, one corner a session
(``runs/release_1_3.rst``).

.. list-table::
   :header-rows: 1
   :widths: 12 26 14 24 24

   * - corner
     - ``clk``, 8,520 registers (latest)
     - spread
     - 18 SRAMs' lead on the registers
     - ``mc_clk``, 77 registers (latest, spread)
   * - SS
     - 337.1 ps
     - 39.7 ps
     - 86.7 ps
     - 72.4 ps, 13.9 ps
   * - TT
     - 266.7 ps
     - 44.1 ps
     - 64.1 ps
     - 57.0 ps, 12.9 ps
   * - FF
     - 229.9 ps
     - 48.7 ps
     - 51.0 ps
     - 48.8 ps, 12.6 ps

The SRAMs lead by more than planned (86.7 ps at SS against about 60 to
90 ps planned on the tree stage), since the Vt balance makes registers later
and leaves the SRAMs' buffers SLVT; the write paths have the setup for it.

Release 1.4's layout, with the ring's gates split into 188 copies and 1,065
balance buffers, misses this plan: the clock-tree check reads ``clk`` at SS
from 366.5 to 454.2 ps (87.7 ps of spread, 17,170 registers) with the SRAMs
99.1 ps ahead, and the PIM root gate's branch is the latest. The ring's
gates and their balance buffers run on the free clock, so SB idle power is
17.57% of full load against 15% (``runs/release_1_4.rst``).

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 55 8 37

   * - instance
     - count
     - use
   * - ``u_pcP.u_sequencer.u_kernel_ram.u_ram``
     - 2
     - 256 microkernel words of 64 bits
   * - ``u_pcP.u_staging.u_half[h].u_lane[l].u_sram.u_ram``
     - 16
     - staging half h (0, 1), 64-bit lane l (0 to 3), 256 entries

All 18 are the kit's ``fakeram_256x64`` (16.72 x 42 um, signal pins on M4
along one long edge). The kit has only a typical view of it, so the macros get
a 10% derate early and late, and every timing or power figure that goes
through them is an estimate. The tree builder would give the macro clock pins
a tree of their own, clocked well ahead of the registers, so the flow takes
the 18 clock pins off before the tree is built and hangs each on a buffer of
its own afterwards (`Clock tree`_).

Floorplan
---------

The core area follows from the first synthesis:

  core area = (standard-cell area after scan + macro area) / 0.53

The macro area is 18 x 16.72 x 42 = 12,640 um2. The plan started from an
estimate of 7,300 um2 of cells, which gave a core of 19,940 / 0.53 =
37,620 um2, about 274 x 137 um. The floorplan script computes the outline
from each synthesis instead, with the scan flops' growth counted before they
are swapped in, and snaps the height to 2.16 um (eight rows, and a multiple
of the M4 pitch) and the width to 0.864 um (two macro slots of the 0.432 um
grid, so that the centre line stays on the grid).

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - figure
     - plan
     - as built
   * - standard cells after scan
     - 7,300 um2 (estimate)
     - 5,181.7 + 587.3 = 5,769.0 um2
   * - macros
     - 12,640 um2
     - 12,640.3 um2
   * - core area at 53%
     - 37,620 um2
     - 18,409.3 / 0.53 = 34,734.5 um2
   * - core height, sqrt(area / 2)
     - 137 um
     - 131.79, snapped to 131.76 um (61 x 2.16)
   * - core width
     - 274 um
     - 263.52 um (305 x 0.864)
   * - die, with a 2.16 um margin
     - not planned
     - 267.84 x 136.08 um, 36,447.7 um2

The cell area is the synthesized netlist of RTL f9e1f47 as the floorplan
stage reads it (8,056 flops). The die is the outline that integration plans
16 copies of, and the sign-off goal on ``die_area_um2`` (at most 36,450 um2)
holds it, so a change that grows the design fails sign-off rather than
moving the outline. The core holds 488 rows of 0.27 um.

The outline is now frozen in the flow (``CORE_HEIGHT`` of 131.76 um, width
twice that), and the floorplan stage reports the utilization that the
netlist gives in it. Release 1.3's repairs add the two staging write
buffers and their selects, so its cells after scan are 5,766.8 + 626.4 =
6,393.2 um2 (8,592 flops), and the core holds them at (6,393.2 + 12,640.3) /
34,721.4 = 54.8%. At 53% the die would have grown to 272.16 x 138.24 um
(37,623 um2). The ring of AB-mode write data adds 8,704 scan flops and their
read selects. The cells after scan are then 10,614.2 um2 (17,246 flops), and
the core holds them at (10,614.2 + 12,640.3) / 34,721.4 = 67.0%. This is a
stated miss of the 53% target, accepted so that the outline and the
die-area goal stay. At 53% the core would need about 43,900 um2, a die of about 45,800 um2. The
project's floorplan check bounds the starting utilization at 65 to 67%.

PC0 takes the west half and PC1 the east half, mirrored about the centre
line. Each half is 131.76 x 131.76 um of core and holds, from south to north:

1. The front-end band, with the command input registers under their south
   pins and the write-data registers.
2. The staging array, two rows of four SRAMs, one row for each staging
   half.
3. The output band, with the ECC encoders and the TSV output registers under
   their north pins.

The sequencer, kernel SRAM, queue, issue logic and the 16 scoreboards of each
half sit beside the staging array on the centre side, with the issue logic at
the array's mid-height. The register port and configuration sit in the
south-west corner, near their pins.

Staging macros go in mirrored pairs, MY beside R0, so that the pins of a pair
face one shared channel at least 14 um wide. Narrower rows beside a macro get
no taps and fail the placement check. A row of four is then about
4 x 16.72 + 2 x 14 = 95 um wide plus the gap between pairs, and the two rows
are 2 x 42 = 84 um tall, which leaves about 53 um of height for the two bands.
From the issue logic, the outer pair's channel is about 100 um across the
array and about 20 um up or down to the far row, so about 120 um. At SS that
is about 70 ps of buffered wire, taken out of the edge-3 stage.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - side
     - ports
     - count
   * - north
     - ``tsv_pcP_*``, 73 command and 289 operand pins per PC
     - 2 x 362 = 724
   * - south
     - ``cc_pcP_*``, 27 command and 257 write-data pins per PC, plus
       ``clk`` and ``rst_n`` at the middle
     - 2 x 284 + 2 = 570
   * - west
     - ``pm_credit`` (2), register port (79, with ``mc_clk`` and
       ``mc_rst_n`` 81), scan (33)
     - 116

Each pseudo-channel's pins lie over its own half. The 362 north pins of a half
share 131.76 um of core edge, about 0.36 um each, or about seven tracks of M5
(48 nm pitch).
The requirement's "about 800" TSV pins became 724 because the count follows
the fields, and nothing is added to reach a number (finding R14).

Power grid
----------

M8, M9, V7 and V8 are removed to cut wafer cost. The flow's set-up script
derives a copy of the ASAP7 platform without them into the build folder at
build time, so the kit's own decks still apply. Signals route on M2 to M7,
and the GDS holds no shape above M7.

The grid has these layers:

* M1 and M2 followpins along the rows.
* M5 straps, vertical, which also cross the macros' M4 supply pins.
* M6 straps, horizontal.
* M7 straps, vertical, which carry the feed points.

The chip feeds the block at M7 points on a 40 um grid, alternating VDD and
VSS in a checkerboard, with the grid centred on the die. The outline
(267.84 x 136.08 um) is not a multiple of 40 um, so centring keeps the edge
margins equal on both sides. The grid nodes lie at the die centre plus
20 um and whole multiples of 40 um, which gives 6 columns and 4 rows, 12 VDD
and 12 VSS points. Each column carries a VSS and a VDD strap on M7, 0.544 um
wide and 0.64 um apart. As built, the pair's centre lies 0.272 um west of the
grid line with VSS on the west, although the comment in ``flow/pdn.tcl``
says VDD west and a centred pair. Each point is placed on the centre line of
its own rail's strap, so a VDD point lies 0.048 um east of its node and a VSS
point 0.592 um west, well inside a feed bump. The grid script writes the
point list into ``power.sources`` and the hand-off's feed-point list beside
the abstract LEF. The staging rows sit
under feed points where the floorplan allows.

The static IR limit is 3% per rail at TT, which is 21 mV of the 0.70 V
supply, with 2.5 mW added for each SRAM (45 mW for the 18). This 3% is the
block's share, counted from its feed points. At 19% of the M6 and M7 tracks a
mesh estimate gave 3.5 to 5.2% (finding R10), so we expect the grid to need 25
to 30% of those tracks. The grid takes the smallest share that meets 3%, and
the share is reported beside the drop, because the north-edge buses and the
clock trunk need the same tracks.

Timing budgets
--------------

Port budgets count from the mean clock arrival at the registers. Every input
is driven by ``BUFx2_ASAP7_75t_R`` and every output sees 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 26 22 14 38

   * - interface
     - ports
     - budget
     - left inside the block
   * - channel commands and write data
     - ``cc_pcP_*``
     - input 500 ps
     - 1,250 - 500 - 40 = 710 ps to the input register
   * - power credit
     - ``pm_credit``
     - input 560 ps
     - 1,250 - 560 - 40 = 650 ps
   * - TSV outputs
     - ``tsv_pcP_*``
     - output 625 ps
     - 1,250 - 625 - 40 = 585 ps from the clock to the pin
   * - register port
     - ``mc_req``, ``mc_we``, ``mc_addr``, ``mc_wdata`` in, ``mc_ack``,
       ``mc_rdata`` out
     - 2.25 ns in and out
     - 5,000 - 2,250 - 150 = 2,600 ps

Cells and nets get a 5% derate early and late, and the SRAMs 10%. Cells are
LVT first, with SLVT on at most 25% of them because of the stack's thermal
budget, and RVT where slack allows.

Idle power
----------

Standard-cell power is the total power less the macros' power. The limit is

  cells(sb_peak) <= 0.15 x cells(workload)

where both are computed on the final netlist with extracted parasitics at
1.25 ns and TT, from the switching activity of the testbench runs
``sb_peak`` (both pseudo-channels in SB at peak single-bank read and write
traffic) and ``workload`` (sustained AB-PIM work). The project's idle-ratio
script computes and reports the ratio.

PEAK clear
----------

A write to PEAK restarts the peak of a selected pseudo-channel, so that the
management controller can measure the queue peak of one kernel run without a
reset. The rule is in the interface specification, section Queue and
overflow. No register is added for it:

- The write decode in ``pims_config`` forms ``peak_clear[1:0]`` from the
  request registers (``request``, ``request_write``, ``request_addr``,
  ``request_wdata[0]`` and ``[8]``), in the request cycle, like every other
  configuration write.
- The peak registers load the count when their channel's clear is high, and
  otherwise rise with the count.
- Each channel's root-gate enable includes its clear. The peak registers sit
  behind the root gate, which passes no edge from about 260 cycles after the
  last activity in SB, so without this term a clear would not reach an idle
  channel.

The extra root edge changes no state that is read. At that edge every control
register of the channel holds (valids, counts, pointers, bank state, timers),
every TSV output holds, and no memory write enable is set. The data registers
that load at every root edge (decode fields, the empty head entry, the issue,
operand and encode stage fields, the staging read data) do load again. They
are read only under their valid, and they reload in the same way at every
open edge of an idle channel. ``make peak-clear-proof`` proves the control
registers, outputs and write enables; that the reloaded fields are read only
under their valid rests on the RTL.

Verification
------------

The interface specification and a reference model in SystemVerilog
(``tb/pims_ref_model.sv``) come before the RTL. The testbench
(``tb/pims_tb.sv``) is self-checking and is written from the interface
specification, not from the RTL. It compares the TSV stream and the register
reads with the model, and asserts the DRAM timing rules of the interface
specification on the TSV stream in every run. Its runs are selected by
``+test``:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - run
     - what it drives and checks
   * - ``workload``
     - Sustained AB-PIM work on both PCs under the host contract. Prints
       ``FIGURE uops_per_cycle`` and ``FIGURE uop_latency_cycles``, reports
       peak occupancy, must see no OVERFLOW, and gives the activity for
       power.
   * - ``sb_peak``
     - Both PCs in SB at peak single-bank read and write traffic, with no
       TSV valid and ``own`` low. Gives the activity for the idle ratio.
   * - ``kernel_load``
     - Kernels loaded in SB mode and back to back, stale loop entries, and
       ``rst_n`` alone after a load followed by AB-PIM entry.
   * - ``mode_switch``
     - Switches both ways with commands in flight, EXIT followed by SB and
       re-entry with restart, leaving with the queue part full, and credit
       pulses in SB. Ends with the ``mode_change`` cases.
   * - ``mode_change``
     - Changes between AB and AB-PIM with AB WRs or staged reads still
       queued, followed at once by WRs of the new mode (cases
       ``ab_to_abpim``, ``abpim_to_ab`` and ``ring_alias``), also on the
       depth-8 bench. No head may wait for the write buffer, OVERFLOW must
       stay clear and every AB WR must leave with its own data.
   * - ``staging_swap``
     - Swaps in mid-traffic with varied write-data delay and held
       micro-ops.
   * - ``ab_write``
     - AB-mode writes held behind staggered activates and credits, with the
       data checked per WR.
   * - ``overflow``
     - A host that breaks the contract. OVERFLOW must be set, and a dropped
       command must still step the kernel.
   * - ``core_reset``
     - ``rst_n`` alone in mid-traffic, a command in the first accepted cycle
       after it, and a register-port request during it.
   * - ``mc_reset``
     - ``mc_rst_n`` alone in mid-traffic and a request in the first accepted
       cycle after it, while channel traffic goes on.
   * - ``regport``
     - Every register, the handshake and both kernel halves.
   * - ``errors``
     - Every sticky error bit set, held and cleared, and set against
       clear.
   * - ``random``
     - Random commands and register accesses against the model (seed 1).

Before the issue and scoreboard RTL, two Murphi models are checked by
``make model`` (rumur, C compiled with ``-O2 -mcx16``):

* The protocol model covers the messages between host, block and banks. A
  message that a state does not expect is an error.
* The issue model covers the issue pipeline cycle by cycle, with its tables,
  timers, staging hazard bits and half tags, and only the stalls and bypasses
  stated here, at 2 banks and a 2-entry queue.

Both check ownership, data, order and deadlock. Each counterexample becomes a
case in a testbench run, named in the model notes. A model that runs past five
minutes is cut down. The model notes give the sizes, run times and results,
and what each model leaves out.

Sign-off is the installed command ``signoff`` with ``signoff/pims.toml``,
which includes the locked ``signoff/pims.limits.toml``. CI runs the function
checks, the flow through global placement and ``signoff run --early`` on the
placed database. ``make signoff`` rebuilds from a clean checkout to GDS and
runs the whole command. The project's own scripts cover the rest: idle ratio,
SLVT share, grid track share, utilization, clock skew and insertion delay, the
scan flush through every chain, a four-state reset simulation in Icarus in
which no control output is unknown after reset, the clock-gate edges, the
head-tag proof, the M7 ceiling of the GDS and the receipt check of the
hand-off views. A target that is missed stands in ``signoff/pending`` with
its figure.

Results
-------

The results of record are in the README's targets table, from the sign-off
run named there (``runs/release_1_3.rst``). Figures that go through the SRAMs are
estimates, for the reason given in `Memories`_.
