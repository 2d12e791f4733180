Protocol models
===============

Two Murphi models check the ordering rules of the block against the RTL as
repaired. ``model/command.m`` covers the messages between the host, the block,
the standard path and the banks of one pseudo-channel. ``model/issue.m``
covers the issue pipeline of one pseudo-channel cycle by cycle. Both are
checked with rumur by ``make model``, which installs the Debian package if it
is missing, generates the C verifier for 4 threads, compiles it with
``-O2 -mcx16`` and runs it under a 900 s limit. A model that reports an error,
or does not finish, fails the target.

Each model has a few boolean constants, one for each rule that we had to
choose. The committed value is the rule under which the model passes.
``make model-faults`` sets each one to false in a copy and requires the copy
to report an error, so every counterexample below can be reproduced.

Both models are scaled down: 2 banks, a 2-entry queue, at most 2 WRs waiting
for data, 3 ring slots (one more than the queue holds, as in the RTL), timing parameters of 1 or 2 cycles and a 1-bit data
value. Fields that carry nothing (empty queue slots, unused staging entries,
the input registers of an idle cycle) are undefined, so they add no states.

Command model
-------------

The model is asynchronous: each rule is one message step, and any enabled
step can come next.

- The host sends ACT, PRE, PREA, RD, WR, REF and configuration writes that
  change the mode. It keeps the DRAM protocol on its own view of the banks and
  enters AB or AB-PIM only with every bank closed. After a leaving write it
  uses the standard path only once it has seen ``own`` low, but another
  configuration write may follow at once, so the block can be entered again
  with commands still queued. It owes one data beat for each WR and sends the
  beats in WR order. It sends a block command only while the queue has room,
  which stands for the timing part of the host contract (the issue model
  checks that part).
- Outside the contract, the host may also send an AB WR to a full queue. The
  block drops it with OVERFLOW, and its beat is paired and discarded. This
  covers the drop path of the ring slots.
- The block decodes each command as it is taken, keeps the mode, the open-bank
  map, the queue, the pairing list, the AB ring slots and the bank
  scoreboard, and issues the head to the TSV bus. An AB ACT becomes one
  activate per bank. An accepted entry from SB sets a closed-marking bit on
  the next command that enters the queue, and that bit closes every bank of
  the scoreboard as the command becomes the head. An AB WR takes its ring slot
  as it enters the queue and waits at the head until its own beat is paired.
- The standard path is a 2-entry FIFO that carries every command taken in SB
  mode, and drives the bus in order at any later step.
- Each bank accepts a command from either driver, and treats an ACT to an open
  bank, a column command to a closed bank and a REF to an open bank as an
  error.

Properties:

- The standard path never drives the bus while ``own`` is high, and the block
  never drives it while ``own`` is low.
- ``own`` is high while any command is queued.
- Commands reach the banks in the order the host sent them (tags modulo 4,
  restarted whenever nothing is in flight).
- Every beat of an AB or AB-PIM WR is paired with that WR, no SB beat is
  paired with a block WR, no block beat is ignored, and each AB WR carries
  its own data to the banks.
- No ring slot is given to a WR while a queued WR still holds it.
- No command is discarded (PROTOCOL), no entry is refused (MODE_ENTRY) and the
  pairing list never overflows under the host contract.
- From every reachable state, everything in flight can still be delivered and
  ``own`` can still fall (rumur liveness), so there is no deadlock.

Left out: timing and credits (so the PRE's wait for the timers of banks marked
closed is not covered), the microkernel and the restart bit, swaps and the
AB-PIM staging entries (nothing in this model reads them), REF timing, drops
of commands other than AB WRs, both resets and the second pseudo-channel.

Issue model
-----------

Each rule is one clock edge with one choice of host inputs: a command or
none, a data beat when one is due, and a credit pulse. The block side is
deterministic and follows the specification's pipeline:

- input register (edge 0), decode (edge 1) with the mode, the swap, the half
  tag and the pairing list, then the queue (edge 2) with bypass. An AB WR
  takes its ring slot as it enters the queue, and the WR in decode gets the
  slot after it.
- the issue decision (edge 3) on registered state only: per-bank open bit and
  tRCD, PRE-ready (tRAS, tWR, tRTP, of every bank) and tRP counters, the tCCD,
  tRTW, tWTR, tRFC and tFAW timers, the credit count, the count of pairing
  places that the head still waits for, and the write buffer.
- the beat input register, and the pairing step one edge later, which writes
  an AB WR's beat into its ring slot, apart from staging, and any other beat
  into staging at that edge. A staging beat whose half is read at that edge
  goes into the one-beat write buffer and is written at the next edge at which
  its half is not read. A read of the buffered entry gets the buffered beat.
  The head waits only when the buffer holds a beat of its half and another
  beat of that half pairs at that edge.

A staged read waits until the last WR taken before it (either half) has been
paired, and an AB WR until its own beat has been paired. Both count the
pairing places ahead of them down as beats pair, like the queue's tag compare.
An AB WR reads its ring slot one edge after it issues, as the operand
register does, and takes no port of a staging half.

The stages after edge 3 never stall, so the checker watches the issue stream
instead of the TSV outputs. It sees the same commands with the same spacing,
three edges earlier. The host keeps the host contract:

- its own DRAM timing, counted between the edges at which its commands are
  sampled;
- the first column command at least tRCD + tFAW after an AB ACT (one tFAW per
  extra activate group), a PRE at least tRAS + tFAW after it, and the next AB
  ACT at least 2 x tFAW after it;
- a credit count of 2 beyond the credits that earlier AB ACTs still have to
  take when an AB ACT arrives;
- write data 1 or 2 cycles after its WR, with at most 2 WRs waiting for data;
- after a swap, no AB-PIM WR while a staged read of the new fill half is
  queued or in decode.

At a change between AB and AB-PIM the host waits for nothing that is still
queued.

The operand source of an AB-PIM column command is chosen by the host, which
stands for the microkernel.

Properties:

- Every rule of the specification's timing table holds on the issue stream
  (tFAW scaled to one activate group per tFAW).
- No staging half is read and written at the same edge, and the buffer never
  has to take two beats.
- A staged read sees the data of every earlier WR to its entry, unless a
  later WR has been paired to that entry first, and it never issues before
  the last earlier WR has been paired.
- Each AB WR reads its own data from its ring slot, and no ring slot is given
  out again while it is in use.
- Commands leave in arrival order (tags modulo 2).
- No command is discarded, the queue never overflows, and the pairing list
  never overflows.
- The credit count never goes negative. A pulse in the cycle of a use is
  counted even at the limit.
- The head never waits more than WL_MAX cycles (2 here), which is the
  lateness of the data and nothing more. This bound stands in for deadlock
  freedom, because a liveness proof over this state space did not finish in
  the limit.

Left out: SB mode and ``own`` (the command model has them), and with them the
closed marking and the PRE's wait for banks marked closed; drops with
OVERFLOW; restart and the kernel; the ECC and output registers; PAIRING and
OVERFLOW recovery; resets. The ring is kept apart from staging, as in the
RTL, and has 3 slots against 2 queue entries, where the RTL has 17 against
16. Staging is one entry per half, which stands for every AB-PIM entry.

Runs
----

From ``make model`` on the development machine at 3 threads, beside a
placement and route run, so the times are long (``build/model30`` for the
command model, ``build/model30b`` for the issue model):

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - command
     - 3,942,384
     - 15,697,476
     - 73 s
     - no error
   * - issue
     - 4,375,944
     - 76,285,548
     - 401 s
     - no error

Both are generated with ``--pack-state off``, since packed states ran at
about a third of the speed. The issue model's third ring slot took it past
the earlier 300 s limit (its first run stopped there), so the limit is 900 s.

Rules the specification must state
----------------------------------

Each rule below had to be chosen to write the models. The specification now
states all of them except 6, and it differs on 9, where a head that leaves at
that edge makes no room. The models fail without rules 1, 3, 4, 5, 13 and 14
and without the PRE line of rule 15. Rule 2 and the other lines of rule 15
are not shown by the models (see Weaknesses).

1. An accepted entry from SB marks every bank closed, since the open-bank map
   is empty then, and the scoreboard does not keep its state only from the
   TSV commands the block issues. The marking goes with the first command
   taken after the configuration write that enters the queue and acts as
   that command becomes the head, so commands taken before the write are
   judged under the old bank state. Marking at decode discards them. See C2
   and C5.
2. A staged read waits only until the last WR taken before it, of either
   half, has been paired. "Or decoded while it waits" lets later WRs hold it
   forever. The wait is a count of pairing places ahead of it, taken at
   decode and counted down as beats pair (beats pair in order). See I1.
3. The host contract must give the gap between the last command for the
   standard path and an entering configuration write. ``own`` rises at edge 2
   after the write is sampled, so a command that takes more than two cycles
   on the standard path reaches the bus after ``own`` has risen. The
   specification should give the standard path's latency L, and require a gap
   of at least L - 2 cycles (or delay the rise of ``own``, which can wait
   until edge 6). See C3.
4. The host contract must say that MRWs to other mode registers are sent only
   while ``own`` is low. The block ignores them in every mode, and the
   standard path carries them, so in AB or AB-PIM mode they collide with the
   block on the bus. See C4.
5. Write data must be taken in every mode while a WR taken in AB or AB-PIM
   mode waits for it. See C1.
6. The configuration write itself is consumed by the block and does not reach
   the banks through the standard path. If the standard path forwards MR15,
   rule 3 applies to the write itself.
7. The block has no timers for commands of the standard path. The first AB
   ACT after entry keeps tRP and tRFC from the last SB PRE, PREA or REF only
   because the host keeps them on the channel and the block path (7 cycles)
   is no faster than the standard path.
8. ``own`` can fall while data of an AB-PIM WR is still to come, because a
   PIM_WR does not wait for its data. That data is still staged after
   ``own`` has fallen, so the drain time covers commands and not write data.
9. In the issue model, a command that reaches the queue at the edge at which
   the head leaves a full queue takes the freed slot. OVERFLOW is set only
   when the queue holds UOP_QUEUE_DEPTH entries after the head that leaves at
   that edge.
10. "A to B at least N" is kept by a counter loaded with N - 1 at the edge at
    which A issues and decremented at every later edge. B may issue at an edge
    at which the counter reads 0. Each bank has one PRE-ready counter, loaded
    with the larger of its remaining count and tRAS - 1, tWR - 1 or
    tRTP - 1, and a PRE waits for the counters of every bank, open or not.
11. The issue decision reads the registered credit count. A pulse in the cycle
    of a use is counted before the limit is applied, so a full counter that
    issues an activate and receives a pulse in the same cycle loses nothing.
12. The stages from edge 4 to 6 never stall, and the latency from issue to the
    TSV outputs is the same for every command.
13. An AB WR takes its ring slot as it enters the queue, so a WR dropped with
    OVERFLOW takes none and its beat is paired and discarded. A slot given at
    decode lets dropped WRs hand out the slot of a queued WR again. See C6.
14. A read at issue always takes its half's port, and a beat that meets it
    waits in a one-beat write buffer. An AB WR then waits only for the
    lateness of its own data, and with data 1 or 2 cycles late the 2-entry
    queue holds. If the read gives way to the beat instead, the holds add up
    behind a RD's tRTW and the queue overflows. See I2.
15. The host contract lines on AB activates (PRE at least tRAS + 3 x tFAW and
    the next AB ACT at least 4 x tFAW after one), on the first WR after a
    swap, and on the first WR after a change between AB and AB-PIM. See I3
    and Weaknesses.

Counterexamples
---------------

Each counterexample is listed with the rumur trace, shortened to the steps
that matter, and the testbench run that should cover it.

**C1, write data lost after a leaving write** (``DATA_WHILE_PENDING`` false,
write data taken only while the mode is AB or AB-PIM). Trace: configuration
write to AB; ACT; WR; configuration write to SB; the WR's data beat arrives and
is ignored. Assertion: "write data of a block WR ignored, the write is lost".
The AB WR then waits at the head for ever, and ``own`` never falls. In cycles:
a WR at cycle t, the leaving write at t + 1 and data at t + 3 or later. Test:
``mode_switch``, leave AB and AB-PIM with a WR whose data comes after the
leaving write, and check the WR's operand and the fall of ``own``.

**C2, ACT discarded after re-entry** (``CLOSE_ON_ENTRY`` false). Trace:
SB traffic; configuration write to AB; ACT; configuration write to SB while
the ACT is still queued; the ACT opens both banks and ``own`` falls; the host
sends PREA in SB, which closes the banks on the standard path; configuration
write to AB (the open-bank map is clear, so entry is taken); ACT. The
scoreboard still shows both banks open from the earlier activates, so the ACT
is discarded with PROTOCOL. Assertion: "PROTOCOL: ACT discarded, scoreboard
shows an open bank". Test: ``mode_switch``, leave AB with banks open,
precharge in SB, enter again and activate; PROTOCOL must stay clear.

**C3, entering write against the standard path** (``ENTRY_AFTER_STANDARD``
false). Trace: PRE to bank 1 in SB; configuration write to AB; the standard
path drives the PRE after ``own`` has risen. Assertion: "standard path drives
the bus while own is high". The block alone cannot show this. Test:
``mode_switch`` checks that ``own`` rises exactly at edge 2 after an entering
write, which is the number the gap in rule 3 is derived from.

**C4, other MRW in AB mode** (``OTHER_MRW_IN_SB_ONLY`` false). Trace:
configuration write to AB; MRW to another mode register; the standard path
drives it while ``own`` is high. Test: ``mode_switch`` sends an MRW to another
mode register in AB and AB-PIM mode and checks that nothing appears on the TSV
outputs and nothing is queued.

**C5, closed marking at decode** (``CLOSE_IN_COMMAND_ORDER`` false, the
marking acts when the entering write is taken). Trace: configuration write to
AB; ACT; RD; the ACT issues; PRE; configuration write to SB and at once to AB
(the PRE has emptied the open-bank map, so entry is taken) while RD and PRE
are still queued; the RD reaches the head with every bank marked closed.
Assertion: "PROTOCOL: column command discarded, scoreboard shows a closed
bank". Test: ``mode_switch``, leave AB and enter again at once with a column
command and a PRE still queued; both must leave, and the PRE must keep tWR.

**C6, ring slot given twice** (``SLOT_AT_QUEUE_ENTRY`` false, every AB WR
takes a slot at decode, also one that is then dropped). Trace: configuration
write to AB; ACT, held at its first activate; WR; a WR to the full queue,
dropped; its beat; another WR to the full queue takes the slot of the queued
WR. Assertion: "ring slot given while still in use". Test: ``overflow``, AB
WRs into a full queue while an earlier AB WR waits for its data; the queued
WR must leave with its own data.

**I1, staged read held by later writes** (``READ_WAITS_FOR_EARLIER`` false,
the read waits while any WR to its half expects data). This was found before
the host contract gained the rules on the first WR after a swap and after a
change between AB and AB-PIM. Trace, shortened: AB ACT; configuration write
to AB-PIM; a WR whose micro-op reads a staged operand from the drain half H;
configuration writes with swap alternate with WRs, so that each later WR
fills H. The staged micro-op waits at the head, the WRs behind it fill the
queue, and the next command overflows it. Under the present contract no
later WR into H can be taken while the read is queued, so the model no longer
reaches it (see Weaknesses). Test: ``staging_swap``, a staged micro-op queued
behind activates, then swaps and a stream of WRs into its half; the micro-op
must leave within its DRAM timing and OVERFLOW must stay clear.

**I2, reads that give way to beats** (``WRITE_BUFFER`` false, no buffer, and
the head waits while a beat of its half pairs at that edge). Trace,
shortened: AB ACT; two AB WRs with data 2 cycles late; a RD, held by tWTR
behind the second WR, which waited for its data; AB WRs every cycle with data
1 cycle late. The WR after the RD waits for tRTW and then for the beat of the
WR two behind it, which pairs into its half at the same edge, and the queue
overflows. Assertion: "OVERFLOW under the host contract". Test: ``ab_write``,
AB WRs back to back with mixed data latency and RDs between them, PEAK at most
UOP_QUEUE_DEPTH and OVERFLOW clear. This trace needs AB WRs that read a
staging half. With AB-mode data in the ring, ``make model-faults`` no longer
reproduces it (below).

**I3, PRE right after the activate groups' tRAS** (``HOST_PRE_AFTER_GROUPS``
false, a PRE only tRAS after an AB ACT). Trace: AB ACT; PREs every cycle from
tRAS after it. The first PRE waits for tRAS of the second activate, and the
PREs behind it fill the queue. Assertion: "OVERFLOW under the host contract".
Test: ``overflow``, a PRE at the contract's earliest point after an AB ACT,
with commands behind it.

Weaknesses
----------

Four rule choices of the issue model are missed by ``make model-faults``
(``build/model30f``, 3 threads, 900 s limit), and the target fails on them:

- ``HOST_ACT_AFTER_GROUPS`` changes nothing, because with a credit limit of 2
  the credit line of the contract already holds the next AB ACT until the
  last activate of the previous one has left.
- ``READ_WAITS_FOR_EARLIER`` changes nothing under the present contract, as
  told under I1. The rule rests on the specification and the
  ``staging_swap`` run.
- ``HOST_WR_AFTER_SWAP`` finds no error. At this size no read of a half meets
  two beats of that half on consecutive edges. The rule rests on the
  specification, on STAGING and on the ``staging_swap`` run.
- ``WRITE_BUFFER`` finds no error. With AB-mode data in the ring, a staging
  beat meets a read of its half only when the swap rule is broken, so under
  the contract the buffer is never used. The buffer's outcome rests on the
  ``staging_overwrite`` and ``buffer_readback`` cases.

The other seven rule choices each give their counterexample.

Other limits:

- The PRE's wait for the timers of banks marked closed is in neither model,
  since the command model has no time and the issue model no SB mode. It
  rests on the specification and on directed cases of a PRE after entry.
- The command model has no time, so the gap of rule 3 and the drain time are
  shown only as orderings.
- One AB-PIM staging entry per half and a 1-bit value find order faults but
  not addressing faults in the entry index.
- The queue of the issue model lets a command take the slot of a head that
  leaves at the same edge (rule 9). The specification, and the RTL, drop the
  command in that case, so the model is less strict than the design on
  overflow.
- The wait bound of the issue model replaces a liveness proof. It also flags
  waits that are legal but long, so it must be raised with the write latency.
