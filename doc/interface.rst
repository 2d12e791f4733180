Interface
=========

Changsha-PIMS sits between the channel controller of one HBM channel and the
TSV drivers of that channel on the base die. It serves two pseudo-channels,
PC0 and PC1, each with 16 banks. This note gives everything that is visible at
the ports and registers, and is the reference for the testbench and its
reference model. Encodings are collected in ``rtl/pims_pkg.sv`` under the same
names.

All times are in cycles of ``clk`` (1.25 ns) unless stated. An edge is a
rising edge of ``clk``. "Sampled at edge E" means that the value present just
before E is taken.

Ports
-----

Names with ``pcP`` exist once for each pseudo-channel, P = 0 or 1.

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 54

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 800 MHz
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous assertion
   * - ``cc_pcP_cmd_valid``
     - in
     - 1
     - a decoded channel command is present
   * - ``cc_pcP_cmd_op``
     - in
     - 3
     - command, see `Channel commands`_
   * - ``cc_pcP_cmd_bank``
     - in
     - 4
     - bank, or mode-register number for MRW
   * - ``cc_pcP_cmd_row``
     - in
     - 14
     - row for ACT, MRW data in bits 7:0
   * - ``cc_pcP_cmd_col``
     - in
     - 5
     - column for RD and WR
   * - ``cc_pcP_wdata_valid``
     - in
     - 1
     - one beat of write data is present
   * - ``cc_pcP_wdata``
     - in
     - 256
     - write data
   * - ``tsv_pcP_valid``
     - out
     - 1
     - a TSV command is present
   * - ``tsv_pcP_own``
     - out
     - 1
     - the block owns the TSV command bus of PCP
   * - ``tsv_pcP_cmd``
     - out
     - 4
     - TSV command, see `TSV commands`_
   * - ``tsv_pcP_uop``
     - out
     - 32
     - micro-op instruction, zero unless the command is a micro-op
   * - ``tsv_pcP_bank_mask``
     - out
     - 16
     - banks addressed, bit B for bank B
   * - ``tsv_pcP_row``
     - out
     - 14
     - row for ACT, zero otherwise
   * - ``tsv_pcP_col``
     - out
     - 5
     - column for column commands, zero otherwise
   * - ``tsv_pcP_opnd_valid``
     - out
     - 1
     - an operand goes with the command
   * - ``tsv_pcP_opnd``
     - out
     - 288
     - operand, 256 data bits and 32 check bits
   * - ``pm_credit``
     - in
     - 2
     - bit P high for one cycle adds one activate credit to PCP
   * - ``mc_clk``
     - in
     - 1
     - register-port clock, 200 MHz, asynchronous to ``clk``
   * - ``mc_rst_n``
     - in
     - 1
     - register-port reset, active low, asynchronous assertion
   * - ``mc_req``
     - in
     - 1
     - register request
   * - ``mc_we``
     - in
     - 1
     - request is a write
   * - ``mc_addr``
     - in
     - 12
     - register word address
   * - ``mc_wdata``
     - in
     - 32
     - write data
   * - ``mc_ack``
     - out
     - 1
     - request done
   * - ``mc_rdata``
     - out
     - 32
     - read data
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, low in functional operation
   * - ``scan_in``
     - in
     - 16
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan chain outputs

Every TSV output is driven by a register. The TSV outputs other than
``tsv_pcP_valid``, ``tsv_pcP_opnd_valid`` and ``tsv_pcP_own`` hold their last
value in every cycle in which their valid is low. ``tsv_pcP_opnd`` changes only
in a cycle in which ``tsv_pcP_opnd_valid`` is high. Every TSV output is zero
after reset.

In functional operation ``scan_en`` is low and ``scan_out`` is not used.

Timing rules
------------

The block keeps a set of timing parameters in cycles, written over the
register port and shared by both pseudo-channels. A parameter value of 0 or 1
means that the two commands may leave in consecutive cycles. On the TSV
stream of each pseudo-channel the block guarantees, in every mode:

.. list-table::
   :header-rows: 1

   * - parameter
     - reset value
     - rule on the TSV stream
   * - tRCD
     - 14
     - ACT of a bank to the next column command that addresses it
   * - tRAS
     - 34
     - ACT of a bank to the next PRE that addresses it
   * - tRP
     - 14
     - PRE of a bank to the next ACT or REF that addresses it
   * - tWR
     - 16
     - WR or PIM_WR to the next PRE of an addressed bank
   * - tRTP
     - 6
     - RD or PIM_RD to the next PRE of an addressed bank
   * - tFAW
     - 16
     - at most four bank activates in any tFAW consecutive cycles
   * - tCCD
     - 1
     - column command to the next column command
   * - tRTW
     - 4
     - RD or PIM_RD to the next WR or PIM_WR
   * - tWTR
     - 6
     - WR or PIM_WR to the next RD or PIM_RD
   * - tRFC
     - 208
     - REF to the next command of any kind

"A to B at least N" means that B appears on the TSV outputs at least N cycles
after A. Column commands are RD, WR, PIM_RD and PIM_WR. A core reset clears
every bank state and timer, so the rules hold between TSV commands that no
core reset separates; across a reset the channel controller keeps them, as it
does for the standard path. A command that waits
at the head of the queue leaves in the first cycle in which every rule,
credit and staging condition below allows it.

Channel commands
----------------

A command is taken when ``cc_pcP_cmd_valid`` is high at an edge. The channel
is valid-only: the block never stalls it.

.. list-table::
   :header-rows: 1

   * - ``cmd_op``
     - name
     - fields used
   * - 0
     - ACT
     - bank, row
   * - 1
     - PRE
     - bank
   * - 2
     - PREA
     - none
   * - 3
     - RD
     - bank, col
   * - 4
     - WR
     - bank, col
   * - 5
     - REF
     - none
   * - 6
     - MRW
     - bank (mode register number), row[7:0] (data)
   * - 7
     - reserved
     - ignored

An MRW with bank = 15 is the PIM configuration write. MRWs to other mode
registers belong to the standard path and are ignored by the block in every
mode.

Configuration write data:

.. list-table::
   :header-rows: 1

   * - bits
     - name
     - meaning
   * - 1:0
     - mode
     - 0 SB, 1 AB, 2 AB-PIM, 3 leave the mode unchanged
   * - 2
     - restart
     - restart the microkernel of this pseudo-channel at word 0
   * - 3
     - swap
     - exchange the fill and drain halves of operand staging
   * - 7:4
     - reserved
     - ignored

The actions of one configuration write are applied in command order: every
command taken before it is handled under the old settings, and every command
taken after it under the new ones.

TSV commands
------------

``tsv_pcP_cmd`` carries one of these codes in a cycle in which
``tsv_pcP_valid`` is high. No other code is driven, and the output is zero
after reset.

.. list-table::
   :header-rows: 1

   * - code
     - command
   * - 1
     - ACT
   * - 2
     - PRE
   * - 3
     - RD
   * - 4
     - WR
   * - 5
     - REF
   * - 8
     - PIM_RD
   * - 9
     - PIM_WR

Modes
-----

**SB (single bank).** This is the mode after reset. The pseudo-channel's
commands take the base die's standard path. The block drives no TSV command
(``tsv_pcP_valid`` and ``tsv_pcP_opnd_valid`` low), ignores write data, and
only watches the command stream for configuration writes and for the bank
state (below).

**AB (all bank).** The block owns the TSV command bus and broadcasts every
command to all 16 banks:

- ACT becomes four TSV activates of four banks each, with bank masks
  ``16'h000F``, ``16'h00F0``, ``16'h0F00`` and ``16'hF000`` in that order, and
  the command's row. Each TSV activate needs a credit count of at least 4 and
  uses 4 credits. Successive TSV activates are at least tFAW apart, which
  keeps the tFAW rule.
- PRE and PREA become one TSV PRE to all banks.
- RD and WR become a TSV RD or WR to all banks, with the command's column. A
  WR carries its write data as the operand. RD has no operand.
- REF becomes one TSV REF to all banks.

**AB-PIM (all bank PIM).** As AB, except that every RD and WR becomes one
micro-op: a TSV PIM_RD or PIM_WR to all banks, with the command's column and
the instruction that the microkernel supplies (see `Microkernel`_). The WR's
write data goes into operand staging instead of the TSV outputs.

The bank mask of every TSV command other than the activates is
``16'hFFFF``. ``tsv_pcP_row`` is the command's row for ACT and zero for all
other commands. ``tsv_pcP_col`` is the command's column for column commands
and zero for all other commands. ``tsv_pcP_uop`` is zero for all commands but
micro-ops.

**Mode changes.** A configuration write changes the mode as its mode field
says. Entry to AB or AB-PIM from SB requires every bank to be precharged: the
block keeps a 16-bit open-bank map from the commands that it sees in every
mode (in SB: ACT sets the bank's bit, PRE clears it, PREA clears all; in AB
and AB-PIM: ACT sets all, PRE and PREA clear all). A configuration write that
would enter AB or AB-PIM from SB while any bit is set leaves the mode
unchanged and sets the error bit MODE_ENTRY; its restart and swap bits still
act. Changes between AB and AB-PIM, and from either to SB, are always taken.
Entry to AB-PIM (from SB or from AB) while the kernel is not valid sets the
error bit NO_KERNEL and is taken; a refused entry does not set it. The kernel
is judged by its kernel-valid bit as it stands after the edge that decodes the
configuration write (edge 1 below), so a KERNEL_DONE or a write to word 0
that acts at that edge counts.

An accepted entry from SB marks every bank closed, since the open-bank map is
then all zero. The marking is applied in command order: it goes with the
first command taken after the configuration write that enters the queue (a
command dropped with OVERFLOW passes it on), and it acts at the edge at which
that command reaches the head of the queue. By then every command taken
before the write has left, and the marking also closes a group that a TSV
activate opens at that same edge. If no command follows, the marking waits
for one. The bank timers keep running.

**Bus ownership.** ``tsv_pcP_own`` is a register that is loaded at every edge
with (mode is not SB) or (a command of this pseudo-channel is in the queue or
in the pipeline ahead of the TSV output registers). Counting the edge that
samples an entering configuration write as edge 0, the mode changes at edge 1
and ``own`` rises at edge 2, before any command taken after the write can
appear. After a leaving configuration write, ``own`` falls at the edge after
the last command taken before the write has appeared on the TSV outputs, or at
edge 2 if none is in flight. It is high in every cycle in which
``tsv_pcP_valid`` is high.

**Drain time.** After a configuration write that leaves AB or AB-PIM, the host
must wait until ``tsv_pcP_own`` has fallen before it relies on the standard
path. The wait guards only the standard path: a configuration write may
follow a leaving one at once. When no command ahead of the write is held,
``own`` falls at most 8 cycles after the write is sampled. Each command held
in the queue ahead of the write adds its wait, such as an AB WR that waits
for late data under the host contract.

Pipeline and latency
--------------------

A command sampled at edge 0 is decoded at edge 1, enters the micro-op queue
(or passes it when the queue is empty) at edge 2, is issued at edge 3, has its
operand read at edge 4 and encoded at edge 5, and is in the TSV output
registers after edge 6. The TSV receiver samples it at edge 7. The latency of
a command that does not wait is therefore 7 cycles, within the required 8.
Every TSV command keeps its operand: both appear in the same cycle.

Bank rules
----------

The block keeps the state of every bank (closed or open, and its timers) from
the TSV commands that it issues, except that an accepted entry from SB marks
every bank closed (see `Modes`_). A rule "A to B at least N" is kept by a counter that is loaded
with N - 1 at the edge at which A issues and counts down at every later edge;
B may issue at an edge at which it reads zero. Issued commands pass edges 4
to 6 without stalling, so every command reaches the TSV outputs three cycles
after it issues. Configuration writes never reach the TSV outputs. At the head of the queue:

- A column command waits until all 16 banks are open and the tRCD, tCCD, tRTW,
  tWTR and tRFC rules hold. If any bank is closed when it reaches the head, it
  is discarded: nothing appears on the TSV outputs and the error bit PROTOCOL
  is set.
- An ACT waits until its next group of four banks is closed and tRP, tRFC,
  tFAW and the credit rule hold. If any of the 16 banks is open when the ACT
  reaches the head, the whole ACT is discarded with PROTOCOL set.
- A PRE or PREA waits for tRAS, tWR and tRTP of every bank, open or marked
  closed, and for tRFC. A PRE to closed banks is then allowed.
- A REF waits for tRP and tRFC. If any bank is open when it reaches the head,
  it is discarded with PROTOCOL set.

A discarded command still counts as taken for the kernel step and for write
data pairing. It reads no staging entry, so it does not take a half's port.

Credits
-------

Each pseudo-channel has an 8-bit activate credit counter on the running clock,
so that credits arrive in every mode. In each cycle its next value is
min(count - used + pulse, CREDIT_LIMIT), where pulse is ``pm_credit[P]`` and
used is 4 in a cycle in which a TSV activate issues and 0 otherwise. A pulse
and a use in the same cycle both count. ``pm_credit`` passes through an input
register, so a pulse sampled at edge E is counted at edge E + 1. The counter is zero after reset.
CREDIT_LIMIT is 64 after reset.

Microkernel
-----------

Each pseudo-channel has a 256-word microkernel memory of 64-bit words, loaded
over the register port. A word holds:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 31:0
     - instruction
     - sent as ``tsv_pcP_uop``; bits 31:28 are the opcode
   * - 33:32
     - source
     - operand source: 0 none, 1 staged, 2 scalar, 3 none
   * - 36:34
     - scalar
     - scalar register index for source 2
   * - 47:40
     - target
     - JUMP target word
   * - 55:48
     - count
     - JUMP count: how many times the jump is taken before it falls through
   * - others
     - reserved
     - written as zero

Opcodes: 0 NOP, 1 JUMP, 2 EXIT, 3 MOV, 4 FILL, 5 ADD, 6 MUL, 7 MAC, 8 MAD.
Bits 27:0 of the instruction are passed to the banks unchanged. The NOP
micro-op is the instruction ``32'h0``.

**Loop table.** When the register port writes a word whose opcode is JUMP, the
loader records its address, target and count in an 8-entry loop table, or
updates the entry that already has that address. A word with another opcode
written over a recorded address removes the entry. A write to word 0 starts a
load: it clears the table (before the word itself is recorded) and clears the
kernel-valid bit. A JUMP that finds the table full is not recorded and sets
the error bit LOOP_FULL. Each entry has a loop counter, loaded with its count
when the kernel restarts and again each time the jump falls through.

**Kernel state.** The sequencer is either running or stopped. After reset, and
after a write to word 0, it is stopped. A configuration write with restart set
sets the program counter to 0, reloads every loop counter, and makes the
sequencer run if the kernel is valid (stopped otherwise). Counting the edge
that samples the configuration write as edge 0, the restart acts at edge 2,
where the STATUS running bit changes. It judges the kernel-valid bit as it
stands after edge 1, the same value that NO_KERNEL is judged by.

**Steps.** In AB-PIM mode every RD and WR takes one step. Every issued word
takes its operand by its source field, whatever its opcode, EXIT included:

- While running, the micro-op is the word at the program counter. Then the
  next address is the program counter plus 1, unless a loop-table entry has
  that address: if its counter is not zero, the next address is its target
  and the counter decrements; if it is zero, the next address is the entry's
  address plus 1 and the counter reloads. A JUMP word is thus never issued
  while its entry is live. Each step follows at most one table entry, so a
  JUMP that directly follows another JUMP's fall-through (and a JUMP that is
  not in the table) is issued as the NOP micro-op.
- A step whose word is EXIT issues EXIT and stops the sequencer.
- While stopped, every step issues the NOP micro-op.

The program counter wraps from 255 to 0. Commands in AB mode and SB mode take
no step. A JUMP that is recorded while the kernel runs loads its counter at
once. A restart and a word-0 write at the same edge leave the sequencer
stopped.

**Operands of micro-ops.** The source field of the word chooses the operand:
staged takes the entry ``{bank[2:0], col[4:0]}`` of the command from the
drain half of operand staging; scalar broadcasts the 16-bit scalar register
to all sixteen FP16 lanes (data bits 16k+15:16k for k = 0 to 15); none sends
no operand (``opnd_valid`` low). The NOP micro-op issued for a JUMP word or
while stopped has no operand. The scalar value is the one in the register at
the edge after the micro-op issues; a SCALAR write that lands near a micro-op
that uses that register gives either value (order free).

**Kernel writes.** The microkernel memory is written only while its
pseudo-channel is not in AB-PIM mode. Only the write of a word's high half is
a kernel write. The low half loads the holding register of the port in every
mode and never sets KERNEL_WRITE. A kernel word is written two edges after
the register port performs the high-half access, and a KERNEL_DONE acts one
edge after the port performs it. A kernel write that arrives while the mode
is AB-PIM is dropped and sets KERNEL_WRITE: a kernel write is judged by the
mode in the cycle before the edge at which its word would be written, and a
word-0 write clears kernel-valid at that edge. A word written at or before the
edge that decodes a configuration write entering AB-PIM (edge 1) is seen by
the restart's first fetch, and a later one is dropped. With the sequencer
running in AB or SB mode, whether the running kernel sees a newly written
word before the next restart is free. A running kernel sees a new word from
the next restart.

**Kernel-valid bit.** A write to word 0 clears the kernel-valid bit and opens
a load. A KERNEL_DONE write sets kernel-valid and closes the load only while
a load is open, and is ignored otherwise. ``rst_n`` clears kernel-valid and
closes the load. A kernel write that is dropped with KERNEL_WRITE closes the
load and leaves kernel-valid as it is. A half-written kernel therefore never runs: entry to AB-PIM
before its KERNEL_DONE sets NO_KERNEL and its column commands issue NOP
micro-ops. Writes to other words of a valid kernel keep it valid. Reset
leaves the memory contents as they were but clears the loop table, so a
kernel must be loaded again after ``rst_n``, starting at word 0.

Operand staging
---------------

Each pseudo-channel has two staging halves of 256 entries of 256 bits. One is
the fill half and the other the drain half. After reset half 0 fills and half
1 drains. A configuration write with swap exchanges them. The half tag of a
command is taken when it is decoded, so a swap applies in command order to
write data still to come and to micro-ops still queued.

**Write data.** Write data is taken while the pseudo-channel is in AB or
AB-PIM mode, and also in SB mode while WRs taken in those modes still wait for
their data. It is paired in order with the WRs taken in AB and AB-PIM mode. Beats
that arrive with no WR waiting are ignored. A beat sampled at edge E is paired
at edge E + 1 and written at that edge, into its WR's ring slot or into
staging. A staging write can also come later, through the write buffer below.
A beat and a WR sampled at the same edge never pair with each other: the beat
pairs with an earlier WR. A WR's data must arrive at
least one cycle after the WR, and at most 16 WRs may wait for data; a WR
taken while 16 already wait sets PAIRING and its data is not written. The
refused WR has no pairing place, so it waits for no data and holds no later
command. It is still issued, and in AB mode it takes a slot like any other
WR and leaves with whatever that slot holds, which is the data of an earlier
WR, or any value with its check bits if the slot was never written since
power-up. A WR both refused and dropped with OVERFLOW takes neither a place
nor a slot, and no beat is paired for it. When a beat and a WR are sampled at the same edge with 16 WRs
waiting, the beat pairs first, so the WR is taken and PAIRING is not set.

- In AB-PIM mode a WR's data is written to entry ``{bank[2:0], col[4:0]}`` of
  the fill half.
- In AB mode a WR's data is kept in a ring of 256-bit slots, apart from the
  staging halves. The ring has ``UOP_QUEUE_DEPTH`` + 1 slots (17). Each WR
  that enters the queue takes the next slot at that edge, slot 0 first after
  reset, and slot 0 follows the last. A WR dropped with OVERFLOW takes no
  slot, and its data is paired in order and discarded. The beat is written
  into the slot at its pairing edge. The WR waits at the head of the queue
  until its own data has been paired, and leaves with it, so a WR whose data
  is sampled at edge E issues at edge E + 2 at the earliest. Its slot is read
  into the operand at the edge after it issues. The ring has one slot more
  than the queue has entries, so no beat is written into a slot before the
  WR that took it has read it.

AB-mode write data never reaches the staging halves, so every entry keeps its
AB-PIM data across AB mode.

**Reads and writes of a half.** Each half has a single port, and a read never
waits for a write. A staged read takes the port at the edge at which its
micro-op issues. An AB WR takes no port of a half. A beat whose half is read at
the edge at which it is paired is held in a write buffer of one beat, and is
written at the next edge at which its half is not read. A later beat of the
same half takes the buffer's place as the buffer drains, so order is kept. A
read returns every beat paired before the edge of the read, from the buffer
while the beat is still held there, and never a beat paired at that same
edge. The head waits for one edge in one case only: the buffer holds a beat
of the half that the head would read, and another beat of that half is
paired at that edge. The host contract rules this case out.

**Staged reads.** A micro-op that reads a staged operand waits at the head of
the queue while any WR taken before it in AB or AB-PIM mode still expects its
write data. WRs taken after it never hold it. It thus sees every write to its
entry from the commands taken before it. A later AB-PIM WR can pair a beat for
the same entry before the micro-op issues, and the read then sees that data.
The host contract rules this out after a swap, and the block reports a break
of it (below).

**Overwritten operands.** The block sets the error bit STAGING when a staged
operand can have been overwritten before its read. This is the case when a WR
sampled at edge E in AB-PIM mode writes a half from which a micro-op taken
before it still reads a staged operand, that is, one that leaves the queue
after edge E. It can only happen after a swap. The write is performed as
usual. The check is made per half, not per entry, and also for a WR refused
with PAIRING, whose data is not written.

Operand code
------------

The operand is ``{check[31:0], data[255:0]}``. Data lane L is
``data[64L+63:64L]`` and its check byte is ``check[8L+7:8L]``, L = 0 to 3.
Each lane uses the same (72,64) SEC-DED code with odd-weight columns. The
column of data bit i is the 8-bit value c(i): c(0) to c(55) are the 56 values
of weight 3 in increasing order (7, 11, 13, 14, 19, ...), and c(56) to c(63)
are the first eight values of weight 5 in increasing order (31, 47, 55, 59,
61, 62, 79, 87). Check bit j is the XOR of the data bits i whose column has bit
j set. The check bits' own columns are the unit vectors.

Queue and overflow
------------------

Each pseudo-channel has a micro-op queue of ``UOP_QUEUE_DEPTH`` entries (16)
that holds commands in AB and AB-PIM mode in arrival order, including across
mode changes. Commands leave the queue in that order. A command that is
decoded while the queue holds ``UOP_QUEUE_DEPTH`` entries is dropped and sets
the sticky error bit OVERFLOW. The entry at the head counts until the edge at
which it issues, so a head that leaves at the same edge makes no room, and a
command that does not wait occupies one entry for one cycle. PEAK records the
highest such count. It follows the count one edge behind: at each edge the
peak takes the count as it stood before that edge, if that is higher.
Configuration writes do not occupy the queue.

A write to PEAK restarts the peak of each pseudo-channel
whose bit is set in the write data, bit 0 for PC0 and bit 8 for PC1. The other
bits are ignored, and a write with neither bit set changes nothing. At the
edge that performs the write, the peak of a selected pseudo-channel takes the
count as it stood before that edge, whether that is higher or lower, and from
the next edge it rises with the count as before. A push, a pop or a new
maximum at that same edge therefore shows in the peak one edge later, as it
always does. The write reaches a pseudo-channel that idles in SB with its
clocks stopped. A core reset clears both peaks and wins over a write at the
same edge. A write that the register port performs again after a core reset
(see `Resets`_) restarts a peak that is already zero, from the count of the
reset queue. A register-port reset leaves the peaks as they are, and a write
that it cuts short is performed either whole or not at all. Reads of PEAK
never change it.

Host contract
-------------

Under these rules no command waits in the queue for longer than its own DRAM
timing, and the queue never overflows:

- The channel controller keeps the rules of `Timing rules`_ between its own
  commands, counted between the edges at which the block samples them, as
  it would on the standard path.
- The first column command after an AB activate comes at least
  tRCD + 3 x tFAW cycles after the ACT (62 cycles at the reset values), because
  the block spreads the 16 bank activates over four tFAW windows.
- When an AB activate arrives, the credit count holds at least 16 beyond the
  credits that earlier AB activates still have to take.
- Write data comes at least one cycle after its WR, with at most 16 WRs
  waiting for data, and no AB or AB-PIM WR is sent while write data for an
  earlier SB WR is still to come.
- In AB and AB-PIM mode, write data comes at most UOP_QUEUE_DEPTH - 2 cycles
  (14) after its WR. Each AB WR waits at the head of the queue for about as
  many cycles as its data is late, and the commands behind it collect in the
  queue.
- After a swap, the first WR in AB-PIM mode comes only once every micro-op
  taken before the swap that reads a staged operand has left the queue. Such
  a micro-op leaves 3 cycles after it is sampled when nothing holds it, so a
  gap of 8 cycles is enough for a stream without holds, and each cycle that
  it waits for earlier write data or a bus timer adds one. A WR that comes
  earlier would overwrite the operand that the held micro-op still reads,
  and sets STAGING.
- A PRE comes at least tRAS + 3 x tFAW cycles after an AB activate, and an AB
  activate at least 4 x tFAW cycles after the previous one, since the last
  of the four TSV activates leaves 3 x tFAW after the first.
- After a configuration write that leaves AB or AB-PIM mode, the host waits
  for the drain time above before it uses the standard path. Another
  configuration write may follow at once. ``own`` can fall while write data
  of an AB-PIM WR is still to come; that data is still taken and staged.
- Before a configuration write that enters AB or AB-PIM mode, the standard
  path must have put its last command on the TSV bus by the edge at which
  ``own`` rises (edge 2 after the write). The block path (7 cycles) is never
  faster than the standard path, so the first command through the block keeps
  the tRP and tRFC of the last standard-path PRE, PREA or REF.
- MRWs to mode registers other than 15 are sent only while ``own`` is low,
  since the standard path carries them.
- Reset is held low for at least four cycles of its clock.

A host that breaks the contract can lose commands (OVERFLOW), see commands
discarded (PROTOCOL), or find a staged operand written by a later beat
before its read (STAGING where the block can tell, see `Operand staging`_).
The block never breaks the timing rules on the TSV stream.

Register port
-------------

The management controller reaches the registers through a four-phase
handshake on ``mc_clk``:

1. The controller drives ``mc_we``, ``mc_addr`` and ``mc_wdata`` and raises
   ``mc_req``. It holds all four until it sees ``mc_ack`` high.
2. The block performs the access in the ``clk`` domain and raises ``mc_ack``.
   ``mc_rdata`` is loaded in the same edge, with the read data for a read and
   zero for a write, and holds until the next ``mc_ack`` rises.
3. The controller lowers ``mc_req``, and the block then lowers ``mc_ack``.
   The controller raises ``mc_req`` again only after it has seen ``mc_ack``
   low.

A request crosses into ``clk`` through a two-flop synchronizer and the
completion crosses back the same way, so one access takes about 4 cycles of
``mc_clk`` plus 3 of ``clk``. Where this document names the edge at which
the block performs a request, it is edge S + 2, with S the first ``clk`` edge
at which the synchronizer's output shows the request. S follows the
``mc_clk`` edge that takes the request by two or three ``clk`` edges,
depending on the phase of the two clocks, so a controller that must place a
request against a channel command to the edge finds S from an effect of an
earlier request (a CREDIT_LIMIT write against credit pulses, for example).

Registers
~~~~~~~~~

Addresses are 32-bit word addresses on ``mc_addr``. Unlisted addresses read
as zero and ignore writes. Bits not listed read as zero.

.. list-table::
   :header-rows: 1
   :widths: 12 18 8 62

   * - address
     - name
     - access
     - contents
   * - 0x000
     - ID
     - RO
     - ``32'h5049_4D53``
   * - 0x001
     - STATUS
     - RO
     - [1:0] PC0 mode, [3:2] PC1 mode, [4] PC0 kernel valid, [5] PC1 kernel
       valid, [6] PC0 sequencer running, [7] PC1 sequencer running, [15:8]
       PC0 credit count, [23:16] PC1 credit count
   * - 0x002
     - ERROR
     - RW1C
     - sticky error bits, PC0 in [7:0] and PC1 in [15:8] (below); writing 1
       clears a bit
   * - 0x003
     - KERNEL_DONE
     - WO
     - writing 1 to bit P sets PCP's kernel-valid bit while a load is open
       (see `Microkernel`_); reads as zero
   * - 0x004
     - CREDIT_LIMIT
     - RW
     - [7:0], 64 after reset
   * - 0x005
     - PEAK
     - RW
     - [4:0] PC0 and [12:8] PC1 highest queue occupancy since reset or
       since the last restart; writing 1 to bit 0 or bit 8 restarts PC0's or
       PC1's peak (see `Queue and overflow`_)
   * - 0x010 + i
     - TIMING
     - RW
     - [7:0], timing parameter i: 0 tRCD, 1 tRAS, 2 tRP, 3 tWR, 4 tRTP,
       5 tFAW, 6 tCCD, 7 tRTW, 8 tWTR, 9 tRFC
   * - 0x020 + 8P + i
     - SCALAR
     - RW
     - [15:0], FP16 scalar register i of PCP, zero after reset
   * - 0x800 + 0x200P + 2W + H
     - KERNEL
     - WO
     - half H of word W of PCP's microkernel (H = 0 for bits 31:0, 1 for bits
       63:32); reads as zero

Error bits, at bit 8P + index. Each is set one edge after the edge of its
event, given in the table with a command's edges counted from the edge that
samples it (edge 0). A clear performed at the edge that sets a bit loses:
setting wins.

.. list-table::
   :header-rows: 1
   :widths: 8 16 44 32

   * - index
     - name
     - set when
     - event edge
   * - 0
     - OVERFLOW
     - a command is dropped because the queue is full
     - edge 2, at which it would enter the queue
   * - 1
     - KERNEL_WRITE
     - a kernel write arrives in AB-PIM mode
     - the edge at which its word would be written
   * - 2
     - LOOP_FULL
     - a ninth live JUMP is written
     - the edge at which the word is written
   * - 3
     - NO_KERNEL
     - AB-PIM is entered while the kernel is not valid
     - edge 1 of the configuration write
   * - 4
     - MODE_ENTRY
     - entry to AB or AB-PIM is refused because a bank is open
     - edge 1 of the configuration write
   * - 5
     - PROTOCOL
     - a command is discarded at the head of the queue
     - the edge at which it is discarded
   * - 6
     - PAIRING
     - a WR is taken while 16 WRs already wait for data
     - edge 1 of the WR
   * - 7
     - STAGING
     - a staged operand can have been overwritten before its read (see
       `Operand staging`_)
     - edge 1 of the WR

A kernel word is written in two accesses: the low half is held in a register
of the port, and the write of the high half writes the 64-bit word of the
named pseudo-channel with the held low half. A high-half write without a
preceding low-half write uses whatever the holding register contains (zero
after reset).

Resets
------

``rst_n`` and ``mc_rst_n`` each pass through a reset synchronizer: assertion
acts at once, release takes two edges of the domain's clock. The logic of a
domain leaves reset at the second edge at which its reset input is high, and
the third such edge is the first at which its ports accept a transfer.

**Core reset alone** (``rst_n`` low). Every TSV valid and ``own`` are low from
the first edge at which the reset acts, channel commands, write data and
credit pulses are ignored, and all state of the ``clk`` domain returns to its
reset value: modes SB, queues, pipelines, bank states, pairing and ring
pointers, credits, timing parameters, credit limit, scalar registers, error
bits, peak occupancy, kernel-valid bits, loop tables, and staging halves (half
0 fills). The microkernel and staging memories and the ring slots keep their
contents. A beat of write data sampled before the first edge at which the
reset acts is still written into staging or its ring slot. A
register-port request that is pending or arrives during the reset waits with
``mc_ack`` low until ``clk`` leaves reset and is then performed. A request
that was performed just before the reset can therefore be performed again.
The first channel command taken is the one sampled at the third edge at which
``rst_n`` is high.

A request that is performed again after a core reset acts on the reset state.
A repeated KERNEL_DONE is ignored, since the reset closed the load, and a
repeated high-half kernel write uses the low-half holding register, which
``rst_n`` clears. A host that resets the core while a register access is in
flight must therefore load its kernel again.

**Register-port reset alone** (``mc_rst_n`` low). ``mc_ack`` and ``mc_rdata``
are zero from the first ``mc_clk`` edge at which the reset acts, and the
``clk`` domain sees no request. Until ``mc_clk`` has run, they keep their
power-up values. A request that was in
progress when the reset came may or may not be performed. The first request
taken is one whose ``mc_req`` is high at the third rising edge of ``mc_clk``
at which ``mc_rst_n`` is high. Traffic on the channel side goes on unaffected.

Collisions
----------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - requests that meet
     - outcome
   * - Kernel write against kernel fetch
     - Fetch runs only in AB-PIM mode, where kernel writes are dropped with
       KERNEL_WRITE. A word written at or before the edge that decodes a
       configuration write entering AB-PIM is seen by the restart's first
       fetch (see `Microkernel`_).
   * - Swap against write data still to come
     - The data goes to the half tagged at its WR's decode, which is the fill
       half before the swap.
   * - Staged read against a write to the same half
     - The read goes first and the beat waits in the write buffer. The read
       waits for earlier WRs' data, and for one edge when the buffer is full
       (see `Operand staging`_). Data of a later WR that is paired
       before the read's edge is read, and STAGING is set at that WR (see
       `Operand staging`_).
   * - AB-mode write data against AB-PIM write data
     - AB-mode data goes only to the ring and AB-PIM data only to staging, so
       neither replaces the other, also across a mode change with commands
       queued.
   * - KERNEL_DONE against a core reset
     - A KERNEL_DONE performed after the reset is ignored, and the kernel
       stays invalid until it is loaded again from word 0.
   * - Mode change against queued commands
     - Queued commands leave as they were decoded, in order, and ``own`` stays
       high until the last has left. The closed marking of an entry from SB
       acts only after every command taken before it has left.
   * - Credit pulse against credit use
     - Both count in the same cycle.
   * - Command against a full queue
     - The command is dropped and OVERFLOW is set. A dropped column command in
       AB-PIM mode still takes its kernel step, and a dropped AB-PIM WR's data
       is still paired and staged. A dropped AB WR takes no ring slot, and its
       data is paired and discarded.
   * - Error set against error clear
     - Set wins.
   * - PEAK write against a push, a pop or a new maximum
     - The peak takes the count from before the edge, and the push, pop or
       new maximum shows one edge later (see `Queue and overflow`_).
   * - PEAK write against a core reset
     - The reset wins, and both peaks are zero.
   * - Reset in mid-traffic
     - See `Resets`_. Commands in flight are lost, and ``own`` falls with the
       valids.
