Integration
===========

Changsha-PIMS is placed 16 times on the base die, once per HBM channel. Each
copy is a hard block of 267.84 x 136.08 um (36,447.7 um2) on the seven-layer
stack, M1 to M7, with the TSV side to the north and the channel controller to
the south. The behaviour at the ports is in the interface specification, and
the plan of the block in the specification.

The figures in these notes come from the sign-off run named in the README
(``runs/release_1_4.rst``). The views have not yet been accepted by the
base-die integration team.

Changes since release 1.1
-------------------------

Release 1.4 is built from RTL and replaces releases 1.2 and 1.3. For
integration the changes against release 1.1 are these:

* PEAK (0x005) is writable: writing 1 to bit 0 or bit 8 restarts the queue
  peak of PC0 or PC1 from its occupancy at the write, and the other bits are
  ignored (interface specification, section Queue and overflow). Software
  that wrote PEAK before, when the register ignored writes, must not set
  those bits unless it means to restart a peak.
* Behaviour at the ports that the host sees (interface specification):
  queued commands are no longer judged with the banks of a later entry
  marked closed, a PRE waits for the timers of banks marked closed, and
  NO_KERNEL and the restart agree. AB-mode write data is kept in a ring of
  flops apart from the staging SRAMs, so an AB WR always leaves with its own
  data, AB mode no longer writes staging entries 240 to 255, and a staged
  read of those entries no longer sets STAGING. Staged reads no longer wait
  a cycle for a write to their staging half, and AB WRs use no staging port.
  Under the host contract no command now waits for anything but its own
  timing, credits and late data, and the queue never overflows.
* The host contract states that the channel controller keeps the timing
  rules between its own commands.
* The func SDC that the hand-off writes now holds ``scan_en`` low, as the
  signed-off constraints and the Liberty views do, and the shift SDC leaves
  ``scan_en`` free and times it at its 3 ns budget (`Views`_).
* The outline, pins, pin order and feed points are unchanged (the feed-point
  file is byte-identical to 1.1's). The netlist has 17,246 registers against
  1.1's 8,056, 8,704 of them in the ring of AB-mode write data, so the scan
  chains are longer (1,077 and 1,078 flops). Their ports and
  the lockup latch of chain 0 are unchanged, and a test program needs the
  new chain list (``build/flow/4_cts.scan_chains.txt``).
* The Liberty views carry the new netlist's timing. The ``clk`` insertion is
  later than in 1.1: SS ``max_clock_tree_path`` 418.3 / 443.9 ps (rise /
  fall) against 306.7 / 335.9 ps, and ``min_clock_tree_path`` 270.3 /
  281.3 ps against 192.6 / 200.4 ps. A top that balances its tree to the
  block must use the new views.
* Power at full load is 63.02 mW against 60.41 mW, and the IR drop 2.93%
  (`Power`_).
* The layout of this release is not signed off (README, Status): two
  enable nets of the ring's clock gates miss the slew limit and setup by
  6.1 ps at SS. The views are those of that layout.

Changes in release 1.1
----------------------

Release 1.1 changes only the clock tree, its hold repair and the scan order
inside the block. The RTL, outline, pins, feed points and LEF are unchanged
(the LEF and feed-point files are byte-identical to 1.0's). For integration
the changes are these:

* The ``clk`` insertion delay that the Liberty views carry fell by about
  45 to 65 ps at SS: ``max_clock_tree_path`` is 306.7 / 335.9 ps (rise /
  fall) against 350.4 / 387.5 ps, and ``min_clock_tree_path`` 192.6 /
  200.4 ps against 243.9 / 266.3 ps. A top that balances its own tree to the
  block must use the new views.
* Every setup, hold and clock-to-output value of the ``clk`` ports moved with
  it. Hold at the ports is the same contract (0 ps minimum delay from the
  mean arrival).
* The scan chains keep their ports, lengths (503 and 504 flops) and the
  lockup latch of chain 0, but the order of the flops inside each chain is
  new. A test program that names flops by chain position needs the new chain
  list (``build/flow/4_cts.scan_chains.txt``).
* Each input's setup and hold in the Liberty views is a table over the
  input's transition (0, 20, 40, 80 and 160 ps), where 1.0 gave one value
  found with a sharp edge at the pin. The top's timing reads it at the slew
  that its driver puts on the pin. The worst port, ``pm_credit[1]``, was
  12.0 ps optimistic on setup at SS in 1.0; with the tables its model is
  1.9 ps pessimistic on setup and 3.0 ps optimistic on hold (receipt check
  below). Its first buffer also moved closer to the pin.
* The clock tree mixes SLVT and LVT buffers of the same sizes (the ECO's Vt
  balance); the GDS and netlist name the cells as built.
* Power: the block's standard cells draw 11.644 mW at full load (TT), down
  from 12.214 mW, and 0.667 mW at single-bank peak, down from 0.699 mW; the
  clock network takes 3.557 mW against 4.112 mW. The whole block reads
  60.41 mW at sign-off's workload, against 60.58 mW. The IR drop is 2.78% and 2.81%,
  as in 1.0.

Views
-----

``make handoff`` writes every view into ``build/handoff/`` from the final
database, ``build/flow/7_eco.odb``, and then runs the receipt check below.
The abstract LEF, the feed-point list and the three Liberty views are also
committed in ``views/`` as generated files, and every whole sign-off run
compares them with the views that it rebuilt.

.. list-table::
   :header-rows: 1
   :widths: 22 46 32

   * - view
     - contents
     - notes
   * - GDS (``build/flow/7_eco.gds``)
     - the routed block, no shape above M7
     - the 18 ``fakeram_256x64`` cells are empty, as the kit has no layout
       for them
   * - LEF (``views/pims.lef``)
     - outline, 1,410 signal pins on their sides, the 131 M7 straps as the
       supply pins ``VDD`` (65) and ``VSS`` (66), obstructions on M1 to M7
     - the obstructions cover the die less a 2.16 um strip at the east edge,
       which holds no shape
   * - feed points (``views/pims_feed_points.toml``)
     - 12 VDD and 12 VSS points on M7, x and y in um
     - in the form of sign-off's ``power.sources`` keys
   * - Liberty (``views/pims_SS.lib``, ``_TT``, ``_FF``)
     - timing model of the routed block at each corner, functional mode,
       ``scan_en`` low, ``VDD`` and ``VSS`` as pg_pins
     - one corner a session, from an SDC without ``set_driving_cell``;
       each input's setup and hold is a table over its transition
   * - netlist (``build/handoff/pims.v``)
     - final Verilog netlist, SRAMs as ``fakeram_256x64`` instances
     - scan chains stitched
   * - SPEF (``build/handoff/pims_SS.spef``, ``_TT``, ``_FF``)
     - parasitics extracted from the routed layout for each corner
     -
   * - SDC (``build/handoff/pims_func.sdc``, ``pims_shift.sdc``)
     - the constraints of each mode as sign-off reads them, written on the
       final layout: func holds ``scan_en`` low, shift leaves it free and
       times it at its 3 ns budget
     - clock names equal the port names in both modes

Receipt check
~~~~~~~~~~~~~

``make views-check`` (``scripts/check_views.py``) is what we expect a
receiving team to run on the views before placing them. It checks the views,
not the design:

* the LEF, each Liberty view and the netlist agree on every port: name,
  direction and bus width (46 ports, 1,410 bits);
* the LEF size equals the die of the final database, and every signal pin
  lies on its side;
* every feed point lies on the 40 um grid and on an M7 pin shape of its own
  net in the LEF;
* at each corner, the Liberty model's setup and hold at 16 input ports of
  every interface, and its clock-to-output delay at 9 TSV and register-port
  outputs, agree with flat timing of the netlist with that corner's SPEF.

The timing comparison times a wrapper around the Liberty cell and the flat
netlist in ``sta`` under the same clocks, a ``BUFx2_ASAP7_75t_R`` driver and
a 5 fF load. The tolerance is 15 ps on setup and hold and 3 ps on
clock-to-output.

``write_timing_model`` finds each setup and hold value with a sharp edge at
the port, and a driver's slew then reaches the first cell through the port
wire: at SS this made the model 10.5 ps optimistic on setup at
``pm_credit[1]``, whose first buffer stands 18 um from the pin, the nearest
free row past the SRAM edge (12.0 ps in 1.0, at 33 um). ``make handoff``
therefore turns every setup and hold value into a table over the constrained
pin's transition (0, 20, 40, 80 and 160 ps): the model's own value at 0 ps,
plus the change of that input's worst slack, edge by edge, in flat timing
with that transition on every data input (``flow/handoff.tcl``). What is left
comes from the pin's lumped capacitance: the wrapper's driver puts a slower
edge on it than on the flat wire's effective load, so at the long-wire input
the model reads a later slew, about 2 ps pessimistic on setup and up to 3 ps
optimistic on hold. The 15 ps tolerance, set for the sharp-edge values, is
kept. Clock-to-output differs only by the interpolation of the load tables,
1.2 to 1.5 ps. The table gives release 1.3's views.

.. list-table::
   :header-rows: 1
   :widths: 14 28 28 30

   * - corner
     - setup, worst difference
     - hold, worst difference
     - clock-to-output, worst difference
   * - SS
     - 1.9 ps (10.5 ps in 1.1 before the tables)
     - 3.0 ps (8.3 ps)
     - 1.4 ps
   * - TT
     - 2.1 ps (6.0 ps)
     - 2.6 ps (4.8 ps)
     - 1.2 ps
   * - FF
     - 1.9 ps (3.2 ps)
     - 2.2 ps (2.5 ps)
     - 1.2 ps

In each corner the worst setup and hold differences are at ``pm_credit[1]``;
before the tables the model was optimistic on setup and pessimistic on hold
there, and with them the signs turn over.

The check also loads each mode's hand-off SDC and the committed constraints
that sign-off reads for that mode on the final database, writes both back,
and compares them section by section (clocks, case analysis, port delays,
exceptions, electrical settings, derates) and the case value of every port.
An unknown command, a warning that only the hand-off SDC raises, or a
missing section fails it.

``make views-check-selftest`` damages one view at a time (a pin moved to the
wrong side, the LEF size, a VDD strap under a feed point, a netlist port, a
feed point moved 3 um, in each Liberty view a port direction and one setup
arc, and three SDCs: func without the ``scan_en`` case analysis, shift
without one false path, shift with a stray command) and passes only when the
check rejects every copy.

Outline and pins
----------------

.. list-table::
   :header-rows: 1
   :widths: 10 56 10 24

   * - side
     - ports
     - layer
     - pins
   * - north
     - ``tsv_pc0_*`` over the west half, ``tsv_pc1_*`` over the east half
     - M5
     - 724 (2 x 362)
   * - south
     - ``cc_pc0_*`` west, ``cc_pc1_*`` east, ``rst_n`` and ``clk`` at the
       middle (x = 133.4 and 134.4 um)
     - M5
     - 570 (2 x 284 + 2)
   * - west
     - from the south: the register port (``mc_clk``, ``mc_rst_n``,
       ``mc_req``, ``mc_we``, ``mc_addr``, ``mc_wdata``, ``mc_ack``,
       ``mc_rdata``), ``pm_credit[1:0]``, then ``scan_en`` and the 16
       ``scan_in`` and ``scan_out`` pairs
     - M4
     - 116
   * - east
     - none
     -
     - 0

Each half's pins are grouped by the data flow. On the north edge of PC0,
from the west: operand lanes 0 and 1 with their check bits over the outer
staging pair, lanes 2 and 3 over the inner pair, and the command fields
(valid, own, command, micro-op, bank mask, row, column, operand valid) over
the centre column. The south edge has write-data bits 0 to 127 under the
outer pair, 128 to 255 under the inner pair, and the command inputs under the
centre column. PC1 mirrors the groups about the centre line, so its command
fields lie next to the centre and its lanes 0 and 1 at the east edge. Inside
each group the bits run from west to east in both halves and are not
mirrored. For example, ``tsv_pc0_opnd[0]`` lies at x = 2.36 um and
``tsv_pc1_opnd[0]`` at x = 212.32 um, each at the west end of its group.

Clocks and port budgets
-----------------------

* ``clk`` is 800 MHz (1.25 ns) and enters at the middle of the south edge.
* ``mc_clk`` is 200 MHz (5 ns) and asynchronous to ``clk``.
* In scan shift both clocks run at 10 ns, and ``scan_en`` is timed as an
  input with 3 ns of the shift period outside the block, into every SE pin
  and clock-gate test enable. In functional operation ``scan_en`` must be
  low, as the Liberty views and the func SDC assume.

The port budgets count from the mean clock arrival at the block's port
registers, so the block's insertion delay is its own. Every input is timed
with a ``BUFx2_ASAP7_75t_R`` driver and every output with a 5 fF load. A
stronger driver or a larger load needs a new timing run.

.. list-table::
   :header-rows: 1
   :widths: 36 34 30

   * - ports
     - budget
     - port registers
   * - ``cc_pcP_*`` inputs
     - 500 ps input delay on ``clk``
     - 1,292 ``clk`` port registers within 22.0 ps of their mean at SS
   * - ``pm_credit`` inputs
     - 560 ps input delay on ``clk``
     -
   * - ``tsv_pcP_*`` outputs
     - 625 ps output delay on ``clk``
     -
   * - ``mc_req``, ``mc_we``, ``mc_addr``, ``mc_wdata`` inputs, ``mc_ack``
       and ``mc_rdata`` outputs
     - 2.25 ns each way on ``mc_clk``
     - 72 ``mc_clk`` port registers within 6.5 ps of their mean at SS

The Liberty views carry the insertion delay inside every setup, hold and
clock-to-output value, and also as ``min_clock_tree_path`` and
``max_clock_tree_path`` on the clock pins. These equal the flat clock latency
of the final database:

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - corner
     - ``clk`` min, max (rise / fall)
     - ``mc_clk`` min, max (rise / fall)
   * - SS
     - 195.4 / 200.3 ps, 306.7 / 329.9 ps
     - 44.7 / 48.5 ps, 60.3 / 64.9 ps
   * - TT
     - 149.3 / 154.9 ps, 244.5 / 261.2 ps
     - 34.5 / 36.2 ps, 48.4 / 51.4 ps
   * - FF
     - 124.5 / 129.4 ps, 212.1 / 226.9 ps
     - 29.3 / 30.0 ps, 42.5 / 44.7 ps

Resets
------

``rst_n`` and ``mc_rst_n`` are active low. Assertion may be asynchronous,
release is synchronized inside the block, and each must be held low for at
least four cycles of its own clock. Either may be asserted alone. What each
does, and the first cycle in which the ports accept a transfer, are in the
interface specification, section Resets.

Power
-----

The block takes its supply only at M7 feed points on a 40 um grid centred on
the die, VDD and VSS alternating in a checkerboard, 6 columns by 4 rows. The
nodes lie at the die centre (133.92, 68.04) um plus 20 um and whole multiples
of 40 um. Each column carries a VSS and a VDD strap 0.64 um apart, and each
point lies on its own rail's strap, 0.048 um east (VDD) or 0.592 um west
(VSS) of its node. The die must bring each rail to every point of it. The
block has no route or shape above M7.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - value
     - from
   * - power at full load (``workload``, TT), SRAMs at 2.5 mW each
     - 63.02 mW
     - sign-off power
   * - standard-cell power at full load (``workload``, TT)
     - 15.612 mW
     - idle-ratio check
   * - standard-cell power at single-bank peak traffic (``sb_peak``, TT)
     - 2.743 mW (17.57% of full load, over the 15% limit)
     - idle-ratio check
   * - static IR drop, worst of VDD and VSS (TT)
     - 2.93% against 3%
     - sign-off IR
   * - grid share of the tracks
     - M6 32.1%, M7 30.2%
     - track-share check

The 3% limit is the block's share of the supply budget, counted from its
feed points. The drop of the die's own grid down to the points adds to it.
In single-bank mode the SRAMs see no clock, and the standard-cell figure is
the whole draw apart from their leakage.

Host contract
-------------

The block keeps DRAM timing on the TSV stream in every case. It loses or
discards commands only when the host breaks the contract in the interface
specification, section Host contract. In short, the host must:

* keep the timing rules between its own commands, as on the standard path,
* send the first column command at least tRCD + 3 x tFAW after an AB
  activate (62 cycles at the reset values),
* keep the activate credit count at least 16 beyond the credits that earlier
  AB activates still have to take when an AB activate arrives,
* send write data at least one cycle after its WR, with at most 16 WRs
  waiting for data,
* send a PRE at least tRAS + 3 x tFAW after an AB activate, and the next AB
  activate at least 4 x tFAW after the previous one,
* after a swap, send the first AB-PIM WR only once every older micro-op that
  reads a staged operand has left the queue,
* load a kernel from word 0 and end with KERNEL_DONE, again after every core
  reset,
* wait after a configuration write that leaves AB or AB-PIM until
  ``tsv_pcP_own`` has fallen before it uses the standard path.

The base die's TSV driver mux must select the block's command bus of a
pseudo-channel exactly while ``tsv_pcP_own`` is high. A host that breaks the
contract sees the sticky OVERFLOW, PROTOCOL, STAGING or NO_KERNEL bit in the
ERROR register.

Estimates
---------

The kit gives ``fakeram_256x64`` only a typical timing view and no layout.
Every path through an SRAM is therefore timed on that view with a 10% derate
at SS and FF, the SRAMs' power is the 2.5 mW each that the requirements
assume, and their cells are empty in the GDS. The timing of SRAM paths in the
Liberty views, the full-load power and the IR drop are estimates for that
reason.

Status
------

The views have not yet been accepted by the base-die integration team. The
hand-off is complete when that team accepts them.
