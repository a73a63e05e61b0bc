=====================================
First placement of the block's RTL
=====================================

1. Run
======

The first complete RTL was synthesized at both lane counts and taken through
floorplan, power grid, scan swap, global placement, scan stitching and repair
at placement. Timing is the functional mode at ss, 1.60 V, 100 C, with scan
flops, the instantiated clock gates, 5% derates (10% on the SRAMs), the clock
uncertainties and ideal clocks. The SRAM figures rest on their typical-only
views and are estimates.

The RTL was the 30 files under ``rtl/`` whose contents hash to 5d9dd61bd66e
(``sha256sum rtl/*.sv | sha256sum``). The file list then named 20 of them, so
the run read a list with the ten sub-unit files of the lanes, the estimator
and the interpolator added.

2. Cells by unit
================

Synthesis gave the counts below. Both lane counts lie well above the plan's
88,000 cells, and two lanes reach the sign-off ceiling of 180,000.

.. list-table::
   :header-rows: 1

   * - Unit
     - Plan
     - NUM_LANES = 2
     - Flops
     - NUM_LANES = 1
   * - rx_capture
     - 1,000
     - 56
     - 56
     - 56
   * - rx_fifo
     - 1,000
     - 1,589
     - 590
     - 1,603
   * - slot_framer
     - 1,000
     - 1,353
     - 302
     - 1,499
   * - pilot_estimator
     - 6,000
     - 9,173
     - 2,153
     - 9,539
   * - wiener_interp
     - 12,000
     - 53,237
     - 10,800
     - 54,263
   * - symbol_buffer
     - 2,500
     - 2,102
     - 559
     - 2,209
   * - eq_lane, each
     - 27,000
     - 46,140 and 46,065
     - 4,433 each
     - 49,014
   * - llr_output
     - 1,500
     - 3,348
     - 1,073
     - 3,283
   * - snr_reporter
     - 3,000
     - 2,713
     - 525
     - 2,837
   * - axi_regs
     - 5,000
     - 4,875
     - 1,235
     - 4,842
   * - core_config
     - (in axi_regs)
     - 7,283
     - 2,497
     - 7,351
   * - pilot_store, coef_store
     - 
     - 283 and 470
     - 456
     - 283 and 463
   * - top logic and wrappers
     - 500
     - 1,700
     - 10
     - 1,896
   * - Total
     - 88,000
     - 180,387
     - 29,122
     - 139,138

The interpolator holds 10,800 flops, four times the plan's cells for it, and
each lane is 70% over its share. The counts include the registers that
synthesis keeps by name for the sign-off comparison with the RTL.

3. Placement
============

The placed figures of the two builds follow. Utilization counts cells, taps
and macros over the 9.47 mm2 core, which the plan fills to 58%.

.. list-table::
   :header-rows: 1

   * - Figure
     - NUM_LANES = 2
     - NUM_LANES = 1
   * - Scan flops, chains
     - 29,122 in 16 of 1,820 to 1,821
     - 24,690 in 16 of 1,543 to 1,544
   * - Lockup latches
     - 3
     - 3
   * - Utilization
     - 60.7%
     - 54.9%
   * - Design area (um2)
     - 5,754,428
     - 5,199,105
   * - core_clk WNS (ns)
     - +0.081
     - -0.114
   * - core_clk TNS (ns), failing ends
     - 0.000, 0
     - -0.270, 6
   * - cfg_clk WNS (ns)
     - +3.845
     - +3.060
   * - rx_fclk WNS (ns)
     - +0.740
     - +0.736
   * - Hold WNS, ideal clocks (ns)
     - 0.538
     - 0.333

Two changes to the flow decided these figures. The first placements barred
the scan flops from repair, since synthesis and layout shared one list of
barred cells, so no flop could be sized after the swap. Then the routing
layers (met1 to met4 for signals) were not yet given to placement and repair.
The two-lane build moved as below, on the same netlist and floorplan.

.. list-table::
   :header-rows: 1

   * - NUM_LANES = 2
     - First
     - Scan flops free
     - Routing layers set
   * - core_clk WNS (ns)
     - -0.218
     - -0.089
     - +0.081
   * - core_clk TNS (ns)
     - -3.603
     - -0.223
     - 0.000
   * - Design area (um2)
     - 5,785,757
     - 5,751,593
     - 5,754,428

The one-lane build went from -0.113 to -0.317 and then to -0.114 ns. A run
repeated on the same inputs gives the same layout, but a small change of input
moves the worst slack by about 0.2 ns at this stage, so neither build is
closed with margin. Timing-driven global placement was tried once on the
two-lane build (-0.072 ns, TNS -0.361 ns, before the routing layers were set)
and gave no gain beyond that spread, so the flow keeps plain placement.

The worst path of the first two-lane placement was a row of five full adders
in a lane's metric unit, each taking 1.2 ns at the slow corner:

::

   1.202    4.183 v gen_lane[0].u_eq_lane.gen_metric[13].u_metric._2424_/SUM (sky130_fd_sc_hd__fa_1)
   1.178    5.361 v gen_lane[0].u_eq_lane.gen_metric[13].u_metric._2427_/SUM (sky130_fd_sc_hd__fa_1)
   ...
  -0.218   slack (VIOLATED)

The same rows still end the worst paths (+0.081 ns at
``gen_lane[1].u_eq_lane.gen_metric[4].u_metric.partial[14]``), next to the
interpolator's anchor products and drain. Repair cannot shorten such a row,
and the clock tree and extraction will take more than this margin, so the fix
lies in the RTL: a carry-save sum or one more register in the metric, scale
and anchor stages.

4. Checks
=========

The early sign-off run on the last two-lane placement passed its constraint
checks in both modes and the tap rule:

::

   PASS  exceptions   3 of 3 items passed
   PASS  sdc          25 of 25 items passed
   PASS  constrained  19 of 19 items passed
   PASS  placement    2 of 2 items passed
   SIGNOFF PARTIAL touba_demod (not signed off): 5 passed

It notes that the hold exception on scan paths, a false path inside one clock,
needs the project's own proof, which is still open.

The floorplan check passed on the same placement (utilization, channels of at
least 60 um on every macro face, keep-outs, pin sides, macro orientation,
routing layers, 16 chains within 5%). It was also run on a copy of the first
two-lane DEF in which bank 5 was turned from MX to R0, and it failed as it
should:

::

   FAIL u_symbol_buffer.u_bank5.u_macro is R0, MX expected
   check_floorplan: 1 failures

5. Open
=======

* Hold, shift-mode timing, clock trees, routing and extraction were not run.
* The cell count at two lanes reaches the ceiling, and NUM_LANES is still to be
  chosen from these counts.
* The file list must name the sub-unit files before the Makefile's default
  list builds the design.
