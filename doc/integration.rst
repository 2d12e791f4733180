Integration
===========

Changsha-PIMS is placed 16 times on the base die, once per HBM channel. Each
copy is a hard block of about 274 x 137 um on the seven-layer stack (M1 to
M7), with the TSV side to the north and the channel controller to the south.
These notes are for the base-die team. The behaviour at the ports is in the
interface specification, and the plan of the block in the specification.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - view
     - contents
     - notes
   * - GDS
     - the routed block, no shape above M7
     - the 18 ``fakeram_256x64`` cells are empty, as the kit has no layout
       for them
   * - LEF
     - abstract with outline, signal pins on their sides, the M7 VDD and VSS
       straps as supply pins, obstructions on M1 to M7
     - the 40 um feed points are listed beside it in
       ``pims_feed_points.toml``, in the form of a sign-off ``[power]`` table
   * - Liberty
     - timing model of the routed block at the slow, typical and fast
       corners
     - paths through the SRAMs rest on their typical view with a 10%
       derate, and are estimates
   * - netlist
     - final Verilog netlist, SRAMs as ``fakeram_256x64`` instances
     - scan chains stitched
   * - SPEF
     - parasitics extracted from the routed layout
     -
   * - SDC
     - ``constraints/pims_func.sdc`` and ``constraints/pims_shift.sdc``
     - clock names equal the port names in both modes

``make handoff`` builds every view from the routed database of a clean
checkout. The views are not committed.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - side
     - ports
     - count
   * - north
     - ``tsv_pc0_*`` over the west half, ``tsv_pc1_*`` over the east half
     - 724
   * - south
     - ``cc_pc0_*`` west, ``cc_pc1_*`` east, ``clk`` and ``rst_n`` at the
       middle
     - 570
   * - west
     - ``pm_credit``, the register port with ``mc_clk`` and ``mc_rst_n``,
       ``scan_en``, ``scan_in``, ``scan_out``
     - 116

The two halves are mirrored about the centre line, so the pin order of PC1
is the mirror image of PC0's. The channel interface is valid-only and the
block never stalls it.

Clocks and resets
-----------------

* ``clk`` is 800 MHz (1.25 ns) and must arrive at the middle of the south
  edge. The port budgets (500 ps on ``cc_*`` inputs, 560 ps on ``pm_credit``,
  625 ps on ``tsv_*`` outputs) count from the mean arrival of ``clk`` at the
  block's port registers. The Liberty model carries the block's insertion
  delay.
* ``mc_clk`` is 200 MHz (5 ns), asynchronous to ``clk``, with 2.25 ns both
  ways on the register port.
* In scan shift both clocks run at 10 ns, with ``scan_en`` high. In
  functional operation ``scan_en`` must be low.
* ``rst_n`` and ``mc_rst_n`` are active low. Assertion may be asynchronous,
  release is synchronized inside the block, and each must be held low for at
  least four cycles of its own clock. Either may be asserted alone. What each
  does and the first cycle in which the ports accept a transfer are given in
  the interface specification, section Resets.
* Every input is timed with a ``BUFx2_ASAP7_75t_R`` driver and every output
  with a 5 fF load. A stronger driver or a larger load needs a new timing
  run.

Power feed
----------

The block takes its supply only at M7 feed points on a 40 um grid, with VDD
and VSS alternating in a checkerboard and the grid centred on the block. The
points are listed in the LEF as VDD and VSS pin shapes on M7, and the die
must bring each rail to every point of it. The block has no route or shape
above M7.

The block's static IR drop is held to 3% per rail at TT (21 mV of 0.70 V),
counted from these points, with 2.5 mW for each SRAM. The drop of the die's
own grid down to the feed points adds to it and must come out of the die's
share of the supply budget. The block's power at full load and its grid share
of the M6 and M7 tracks are reported with the sign-off results.

Host contract
-------------

The block keeps DRAM timing on the TSV stream in every case. It loses or
discards commands only when the host breaks the contract in the interface
specification, section Host contract. In short, the host must:

* send the first column command at least tRCD + 3 x tFAW after an AB
  activate (62 cycles at the reset values),
* keep the activate credit count at least 16 when an AB activate arrives,
* send write data at least one cycle after its WR, with at most 16 WRs
  waiting for data,
* send a PRE at least tRAS + 3 x tFAW after an AB activate, and the next AB
  activate at least 4 x tFAW after the previous one,
* after a swap, send the first AB-PIM WR only once every older micro-op that
  reads a staged operand has left the queue,
* write entries 240 to 255 again in AB-PIM mode after AB-mode writes before
  a micro-op reads them,
* load a kernel from word 0 and end with KERNEL_DONE, again after every core
  reset,
* wait after a configuration write that leaves AB or AB-PIM until
  ``tsv_pcP_own`` has fallen before it uses the standard path.

The base die's TSV driver mux must select the block's command bus of a
pseudo-channel exactly while ``tsv_pcP_own`` is high. A host that breaks the
contract sees the sticky OVERFLOW, PROTOCOL, STAGING or NO_KERNEL bit in the
ERROR register.

Status
------

``make handoff`` writes every view above into ``build/handoff/`` from the
final database, ``build/flow/7_eco.odb``, after the ECO stage. Each corner's
Liberty view and SPEF come from a session of their own, from an SDC without
``set_driving_cell`` and with ``scan_en`` held low, as in functional
operation. The views of the current design and the run that made them are
named in the README. No view has been delivered, and the hand-off is complete
when the base-die team accepts the views of a signed-off block.
