Clock tree with balanced gate branches
======================================

The tree is built by flow/cts.tcl from the detailed placement: TritonCTS with
BUFx12 buffers, clustering at 24 sinks and 40 um, the clock wire estimated on
M5 (set_wire_rc -clock -layer M5) instead of the platform's 51 ohm/um. The
first runs used the depth-8 placement of 7d2e7f4; the last one the depth-16
netlist (8d05cfd), placed at +84.0 ps.

First tree (stock balancing, SRAMs on the nearest leaf)
-------------------------------------------------------

The SRAM clock pins were taken off before the tree and hung on the nearest
leaf afterwards, as the platform notes advise. Repair then ran out of room::

    worst slack max -79.6
    worst slack min -190.5
    [INFO RSZ-0046] Found 8516 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 7498 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Three causes were found in the paths and the register latencies:

- The builder balances the gate branches with delay chains from its own
  estimate. Measured at SS, the branch means lay between 297 ps (PC1 kernel
  gate) and 361 ps (PC1 input gate), so input ports, which are timed from a
  register at the mean, missed hold by up to 101 ps at the input registers.
- An SRAM on a leaf is clocked with the registers that write it, and its
  50 ps hold requirement then failed on every write-data bit (up to -97 ps).
  Its clock pin is also 25 fF, and three SRAMs on one net slowed that branch.
- The func constraints, which the flow reads with scan_en free, time the
  chain's step from the mc_clk flops through the lockup latch into the clk
  flops at a 1,250 ps against 5,000 ps relation (-190 ps), and scan_en into
  the mc_clk flops at one clk period (-140 ps). Both only exist at the 10 ns
  shift clock. The lockup-latch step is timed in sign-off's shift mode. The
  scan_en path was not: shift mode then held scan_en high by case analysis,
  so no signed-off mode timed it until release 1.3 left scan_en free in
  shift.

Fixes
-----

- The builder's delay chains are removed, and each branch (a clock gate, or
  the ungated registers of a clock) whose mean latency at SS is short of the
  latest branch gets BUFx2 cells ahead of its gate, about 17 ps each.
- Each SRAM gets a BUFx12 of its own beside its clock pin, fed from the
  gate's tree two levels above the leaves, so it is clocked about one buffer
  ahead of its writers.
- The flow adds two exceptions after the SDC (proc set_flow_exceptions): no
  setup from scan_en to mc_clk, and no hold from mc_clk to clk.
- The HB delay cells are allowed for hold repair, and the hold margin is
  10 ps.
- Leaves whose registers span more than 50 um are split in two, and every
  leaf buffer moves to the middle of its registers (see the slew below).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - first tree (depth 8)
     - balanced, repaired (depth 8)
     - balanced, depth 16
     - leaves split, depth 16
   * - branch means at SS
     - 297 to 361 ps
     - 372 to 391 ps
     - 380 to 393 ps
     - 380 to 393 ps
   * - slack before repair, setup / hold
     - -79.6 / -190.5 ps
     - -33.0 / -68.3 ps
     - +19.9 / -67.2 ps
     - +20.5 / -67.7 ps
   * - slack after repair, setup / hold
     - stopped (RSZ-0060)
     - +29.6 / +3.0 ps
     - +35.2 / +8.9 ps
     - +21.8 / +8.9 ps
   * - hold buffers
     - 7,498 and stopped
     - 4,093 (BUFx2)
     - 1,961 (HB4xp67)
     - 2,051 (HB4xp67)
   * - clock pin slew at TT, worst
     -
     - 97.8 ps
     - 67.5 ps
     - 58.5 ps
   * - cells (with 4,833 taps), area, utilization
     -
     - 43,020, 18,345 um2, 55%
     - 18,969 um2, 55%
     - 45,867, 18,983 um2, 55%

Register latencies of the depth-16 tree without leaf splitting, one corner a
session (make cts writes build/flow/4_cts.clock.txt)::

    corner SS
    clk registers 7894 insertion_mean_ps 387.9 min_ps 352.0 max_ps 424.3 spread_ps 72.3
    clk port_registers 1292 from_mean_ps -17.0 +29.0 worst_off_mean_ps 29.0
    clock_pin_slew_max_ps 71.7 at u_pc1.u_frontend.open_map[5]_reg/CLK
    corner TT
    clock_pin_slew_max_ps 67.5 at u_pc1.u_frontend.open_map[5]_reg/CLK

With the leaves split (20 leaves) and moved (65 buffers)::

    corner SS
    clk registers 7894 insertion_mean_ps 388.5 min_ps 352.0 max_ps 426.0 spread_ps 73.9
    clk port_registers 1292 from_mean_ps -17.5 +21.1 worst_off_mean_ps 21.1
    clock_pin_slew_max_ps 67.3 at u_pc1.issue_scalar[1]_reg/CLK
    corner TT
    clk registers 7894 insertion_mean_ps 280.6 min_ps 258.7 max_ps 308.1 spread_ps 49.5
    clk port_registers 1292 from_mean_ps -11.0 +14.1 worst_off_mean_ps 14.1
    clock_pin_slew_max_ps 58.5 at u_pc1.issue_scalar[1]_reg/CLK
    corner FF
    clk registers 7894 insertion_mean_ps 220.2 min_ps 203.1 max_ps 242.0 spread_ps 39.0
    clk port_registers 1292 from_mean_ps -8.6 +12.1 worst_off_mean_ps 12.1
    clock_pin_slew_max_ps 54.8 at u_pc1.issue_scalar[1]_reg/CLK

Port registers stay within 29 ps of the mean at every corner, against the
62.5 ps (5% of the period) of review finding R11. The slew at TT broke the
60 ps limit on 16 clock pins: the leaf of the ungated registers in the centre
column had its buffer 45 um away (a dummy load of the builder kept it from
being moved), and a leaf of the PC1 input gate spanned the south band under
the command pins. That is what the leaf split and move address.

report_clock_skew is not used for the skew figure: it counts the clock gates'
own CLK pins as sinks and reads 130 to 234 ps. The figure is the spread of
register latencies, computed with the procedures of the sign-off SDC library.
