Staging across a change between AB and AB-PIM
==============================================

Two faults of release 1.3 show only when a change between AB and AB-PIM mode
is taken with commands still queued:

- The head waits at the staging write buffer again and again, and the queue
  overflows. From AB to AB-PIM, AB-PIM beats fill one half at every edge while
  queued AB WRs read their ring slots in both halves. From AB-PIM to AB,
  queued staged reads take the drain half at every edge while AB beats go to
  the two halves in turn.
- An AB-PIM beat into entries 240 to 255 of the fill half can overwrite the
  ring slot of an AB WR that is still queued, and that WR then leaves with
  the AB-PIM data. No error bit is set.

Release 1.3 kept these streams out with two host-contract rules (the first
AB-PIM WR after leaving AB waits until every earlier AB WR has left, and the
first AB WR after leaving AB-PIM waits until every earlier staged read has
left). The design is meant to keep its promise without them, so the rules are
to go once the design is mended. This record gives the tests, the reason why
the mend does not fit the frozen outline, and the choices left.

Tests
-----

The bench run ``mode_change`` sends both streams and the ring-slot case on
both pseudo-channels, and the ``mode_switch`` run ends with the same cases, so
sign-off's bench check sees them. They fail on the present RTL:

.. list-table::
   :header-rows: 1

   * - case
     - depth 16 (``make sim``)
     - depth 8 (``make sim-open``)
   * - ``ab_to_abpim``
     - head held at 57 issue edges from n+31 to n+87, OVERFLOW from the
       command sampled at n+36
     - head held at 57 issue edges from n+21 to n+77, OVERFLOW from n+22
   * - ``abpim_to_ab``
     - reads issue at n+16, 17, 18, 20, 22, 24, 26, 28 and 29 (5 holds),
       OVERFLOW from n+24
     - one hold at n+12, no OVERFLOW
   * - ``ring_alias``
     - W2 issues at n+10 with the beat of X
     - the same

The depth-16 column comes from ``make sim`` at 2ad0bf0 and from sign-off's
bench run, the depth-8 column from ``make sim-open`` at 1268295 (each case
also run alone on that build). Both pseudo-channels give the same edges.
The first lines of the depth-16 runs:

::

    BENCH FAIL PC0 AB to AB-PIM: head held by the write buffer at 57 issue edges from n+31 to n+87 (heads sampled at n+19), OVERFLOW from the command sampled at n+36
    BENCH FAIL PC0 AB-PIM to AB: head held by the write buffer at 5 issue edges from n+19 to n+27 (heads sampled at n+4 n+5 n+6 n+7 n+8), OVERFLOW from the command sampled at n+24
    BENCH FAIL PC0 AB WR W2 (slot 2, entry 241 of half 0) issued at n+10 with the beat of AB-PIM WR X (sampled at n+7), not with its own beat (sampled at n+6)

At depth 4 the cases need write data later than the contract's bound of two
cycles, so each prints a note and is not run.

The cases are listed as open in ``tb/pending`` (bench, and the gate-level,
mutant and fault checks that need every bench run to pass).

Sign-off with the cases
-----------------------

A clean clone with an empty ``build/`` ran ``make signoff`` at 8 threads. It
started at 2ad0bf0 and read ``tb/pending`` as at 10e51b8, which only renames
the bench row's item and adds the coverage row. It rebuilt every stage from
release 1.3's RTL, constraints and flow, and the rebuilt views equal the
committed ones. Timing, power, IR drop and area equal release 1.3's (setup
+59.5 ps at SS, hold +9.8 ps at FF, 60.68 mW, 2.82%, die 36,447.7 um2).
Sign-off gave:

::

    OPEN  coverage     1 of 2 items passed, 1555 s
    OPEN  bench        15 of 16 items passed, 2107 s
    OPEN  mutants      0 of 1 items passed, 2334 s
    OPEN  gatesim      22 of 24 items passed, 2425 s
    OPEN  faults       9 of 10 items passed, 3335 s
            fail closed_marking_at_decode: no item of bench went from pass to fail
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN pims (not signed off): 26 passed; open: bench, coverage, mutants, gatesim, faults; not applicable: frozen, antenna, levels

``make checks`` then passed in the same invocation with release 1.3's
figures, and the whole ``make signoff`` ended with exit 0 after 253 min,
beside a CI run.

Coverage, mutants and the planted faults don't judge the design here. They
need every bench run to pass first, and the fault ``closed_marking_at_decode``
is caught only by ``mode_switch``, which already fails without it.

Why one beat of buffer is not enough
------------------------------------

Each staging half has one port, and in every cycle at most one beat is paired
and at most one read is issued. An AB-PIM beat can only go to the fill half,
because the drain half holds the operands that queued and later micro-ops
read, and an AB WR can only read its beat from the half that holds it. A
single-port half can't take more than one access per cycle, so a beat that
meets a read of its half must wait outside the SRAMs.

In steady AB traffic (one WR per cycle, data one cycle after each, and a
queue held at about 12 commands by an earlier late beat and a RD's tWTR and
tRTW) every cycle has one slot read and one beat. The beat must go to the half
that is not read, so the halves used by one queue's worth of slots decide
those of the next. Whatever the placement rule, if one queue's worth holds
f slots in a half and the buffer holds B beats, the next holds at least
12 - f - B in that half, so a host can always find a point with about
(12 - B) / 2 queued slots in the half that the next AB-PIM period fills.

A configuration write to AB-PIM at that point, followed by one AB-PIM WR per
cycle with data one cycle later, pairs a fill-half beat at every edge from the
third edge on, while the queued AB WRs read their slots one per cycle. Every
slot read of the fill half from then on meets a beat, and the beat that has
to wait can never catch up, because the fill half is written at every edge
and the drain half read at every edge once the AB WRs have left. The design
therefore needs about (12 - B) / 2 - 2 places for waiting beats, which is
satisfied only from B = 3 on. AB-PIM beats aimed at a queued AB WR's slot
(the second fault) need more. Each such beat must wait until its WR has read
the slot, or the slot's data must be moved out first, and a host can aim one
beat at every fill-half slot that is still queued. That is one place for each
of them, up to eight at depth 16 when all sixteen queued commands are AB WRs.
The reverse change, from AB-PIM to AB, looks cheaper: the
queued staged reads take only their own half, so AB beats whose ring half is
chosen at pairing, rather than at decode, can go to the other one. That
stops holding once a stream returns to AB-PIM with AB WRs still queued, which
is the case above again.

This is reasoning, not a model check: no Murphi or formal model of a
multi-beat buffer was run, and the exact number needed for every contract
stream at depth 16 is not known. It is at least three beats of 256 bits in
each pseudo-channel for the first fault, and up to eight with the second,
against one today.

Cost against the outline
------------------------

The outline is frozen at release 1.0's, at the die-area goal of 36,450 um2
(36,447.7 um2 built), and the netlist starts at 54.82% utilization against the
53 +- 2% band. That leaves about 60 um2 of cells. The one-beat buffers of
release 1.3 added 626 um2 (both pseudo-channels), so two more beats in each
pseudo-channel, with forwarding to the reads, come to roughly 1,200 um2
(estimate from that figure). In the frozen outline that is about 58%
utilization. At 53% it needs about 2,300 um2 more core, a die of about
38,800 um2. Eight beats in each pseudo-channel, which the second fault can
need, come to roughly 4,400 um2 more, about 67% in the frozen outline.

Choices for the block owner
---------------------------

.. list-table::
   :header-rows: 1

   * - choice
     - what it takes
     - what it costs
   * - keep the two host-contract rules
     - nothing in the design
     - the host must drain before it uses the other mode's staging
   * - a write buffer of three to eight beats per pseudo-channel, ring
       halves chosen at pairing, AB-PIM beats held off queued ring slots
     - RTL, bench, model and a new layout
     - a larger die than the goal, or a starting utilization over 55%
   * - separate storage for AB ring data
     - new SRAM macros beside the 18 that the outline holds
     - macro area and a new floorplan

None of these is taken here. The RTL, the layout and the hand-off are release
1.3's, and the interface specification keeps the two rules, since they are
what the design needs today.

Outcome
-------

The host rules were withdrawn and both faults were mended in the design by
keeping AB-mode write data in a ring of flops, apart from the staging SRAMs,
rather than by a deeper write buffer. The cases above pass on that RTL at
depths 16 and 8. The cost, the layouts and their sign-off are in
``runs/release_1_4.rst``.
