==================================
Hand-off reports of the ECO layout
==================================

1. Run
======

``make handoff`` built the hand-off set in build/handoff from the ECO
layout of commit 38c2383 (``make eco``), whose core_clk tree is built by
design (CTS_TRUNK=1, the specification, section 17). The layout that
passed sign-off in run ``signoff_fourth_full`` was that of commit 4f60e44,
with the tree builder's core_clk tree. The clock, lane and Gray-pointer
reports were run again for the hand-off on 7_eco.def, with the parasitics
extracted at each corner (7_eco_slow.spef at ss, 7_eco_fast.spef at ff).
They match byte for byte the reports that ``make clock-report``,
``make lane-report`` and ``make gray-report`` wrote on the same layout. The
manifest (build/handoff/MANIFEST.txt) gives PASS for all six reports and
all five checks. The lines below are excerpts of build/handoff/reports.

The main figures are compared below with those of the hand-off on the
layout of commit 4f60e44.

========================================  ===========  ===========
Figure (ns)                               4f60e44      38c2383
========================================  ===========  ===========
core_clk insertion, ss                    4.665        3.772
core_clk skew, ss                         0.476        0.545
core_clk insertion, ff                    1.757        1.427
Worst lane setup slack, ss                1.168        1.196
Worst lane hold slack, ss                 1.287        1.303
Read pointer delay, ss                    2.124        3.041
func setup slack, ss (hand-off SDC)       0.082        0.008
func hold slack, ff (hand-off SDC)        0.088        0.108
shift hold slack, ff (hand-off SDC)       0.113        0.093
========================================  ===========  ===========

The read pointer's delay grew by 0.917 ns and stays under a sixth of its
19.7 ns bound.

2. Clock report
===============

Every figure of the report passes at both corners. The core_clk insertion
at ss, which read 4.665 ns against the 4.0 ns limit on the layout of commit
4f60e44, is 3.772 ns with the designed tree, at a skew of 0.545 ns against
0.60 ns.

::

   Clock report, corner ss, 7_eco.def, parasitics extracted, 7_eco_slow.spef
   core_clk
     flop clock pins                     18683
       of which behind clock gates        4409
     SRAM clock pins                        26
     insertion, latest sink              3.772 ns  u_symbol_buffer.write_enable[6]$_DFF_PP0_/CLK
     earliest sink                       3.227 ns  u_wiener_interp.u_window.estimate[18]$_DFFE_PP_/CLK
     SRAM clock pins, earliest           3.335 ns
     SRAM clock pins, latest             3.639 ns
     skew                                0.545 ns  (limit 0.60)
   rx_fclk
     capture flops                          56
     insertion at the capture flops      2.122 to 2.168 ns
     skew                                0.045 ns  (limit 0.50)
   registers on port paths
     interface  registers      mean  earliest    latest
     east              45     3.389     3.308     3.516
     snr               55     3.476     3.372     3.612
     axi              106     3.391     3.346     3.406
   PASS

   Clock report, corner ff, 7_eco.def, parasitics extracted, 7_eco_fast.spef
   core_clk
     flop clock pins                     18683
       of which behind clock gates        4409
     SRAM clock pins                        26
     insertion, latest sink              1.427 ns  u_symbol_buffer.write_enable[6]$_DFF_PP0_/CLK
     earliest sink                       1.222 ns  gen_lane[0].u_eq_lane.gen_metric[13].u_metric.cross_q[16]$_DFF_P_/CLK
     SRAM clock pins, earliest           1.259 ns
     SRAM clock pins, latest             1.357 ns
     skew                                0.205 ns  (limit 0.60)
   rx_fclk
     capture flops                          56
     insertion at the capture flops      0.757 to 0.785 ns
     skew                                0.028 ns  (limit 0.50)
   registers on port paths
     interface  registers      mean  earliest    latest
     east              45     1.292     1.247     1.321
     snr               55     1.325     1.287     1.383
     axi              106     1.287     1.271     1.291
   PASS

3. Receive lanes
================

The rows are the lanes with the least setup slack (rx_i[0], falling edge)
and the least hold slack (rx_i[2], falling edge) at ss, shown at both
corners. The offsets stay inside the window of -1.0 to +0.7 ns.

::

   Receive lane report, corner ss, 7_eco.def, parasitics extracted, 7_eco_slow.spef
   lane         edge    setup    hold  data max  data min clk early  clk late  off max  off min
   rx_i[0]      fall    1.196   1.498     1.689     1.485     1.944     2.148   -0.255   -0.663
   rx_i[2]      fall    1.287   1.303     1.568     1.367     1.961     2.167   -0.392   -0.800
   offset window -1.0 to +0.7 ns, measured -0.800 (rx_i[2] fall) to -0.233 (rx_i[0] rise)
   PASS

   Receive lane report, corner ff, 7_eco.def, parasitics extracted, 7_eco_fast.spef
   lane         edge    setup    hold  data max  data min clk early  clk late  off max  off min
   rx_i[0]      fall    1.610   1.800     0.639     0.519     0.686     0.758   -0.046   -0.239
   rx_i[2]      fall    1.649   1.726     0.570     0.493     0.692     0.765   -0.122   -0.272
   offset window -1.0 to +0.7 ns, measured -0.291 (rx_q[3] rise) to -0.046 (rx_i[0] fall)
   PASS

4. Gray pointers
================

Each pointer's worst delay and skew are far inside their bounds at both
corners, and no clock group or setup false path removes a bound.

::

   Gray pointer bound report, corner ss, 7_eco.def, parasitics extracted, 7_eco_slow.spef
   pointer            delay     bound      skew     bound
   write pointer      1.241       9.3     0.859      19.2
   read pointer       3.041      19.7     1.352      18.4
   drop counter       0.805      19.2     0.731      19.2
   clock groups as read: 0
   false paths on the setup side as read: 0
   PASS

   Gray pointer bound report, corner ff, 7_eco.def, parasitics extracted, 7_eco_fast.spef
   pointer            delay     bound      skew     bound
   write pointer      0.385       9.3     0.301      19.2
   read pointer       1.004      19.7     0.425      18.4
   drop counter       0.250      19.2     0.258      19.2
   clock groups as read: 0
   false paths on the setup side as read: 0
   PASS

5. Constraints of the hand-off
==============================

Each hand-off SDC was read on its own with the hand-off netlist, the kit's
Liberty of the corner, the SRAM Liberty copies and the hand-off SPEF
(scripts/check_handoff_sdc.tcl). Both files are plain SDC, and neither
read gave a message. The worst slacks are below, with the endpoint of each.

=====  ======  ==========  ==========================================================
Mode   Corner  Slack (ns)  Worst endpoint
=====  ======  ==========  ==========================================================
func   ss      0.008       setup, u_pilot_estimator.rec_est[125]$_DFFE_PP_/D
func   ss      0.539       hold, gen_lane[0].u_eq_lane.u_min.min_zero[157]$_DFF_P_/D
func   ff      1.610       setup, u_rx_capture.fall_q[0]$_DFF_NP0_/D
func   ff      0.108       hold, gen_lane[0].u_eq_lane.u_min.min_zero[157]$_DFF_P_/D
shift  ss      2.983       setup, u_snr_reporter.snr_lost[15]$_DFFE_PP0P_/D
shift  ss      0.515       hold, u_wiener_interp.u_window.estimate[1204]$_DFFE_PP_/SCD
shift  ff      6.421       setup, u_snr_reporter.snr_lost[15]$_DFFE_PP0P_/D
shift  ff      0.093       hold, u_snr_reporter.r2_noise_msb[2]$_DFF_P_/SCD
=====  ======  ==========  ==========================================================

The func setup figure at ss and the shift hold figure at ff equal the ECO
stage's own timing summary (setup 0.008 ns, hold 0.093 ns). The func setup
figure at ff is the capture of rx_i[0] at the falling edge, the same
1.610 ns as the lane report.

The slacks of run ``signoff_fourth_full`` belong to the layout of commit
4f60e44. They are given below for scale only, next to the hand-off SDC's
figures on that layout, and check none of the figures above.

=====  ======  ============  ============  ============  ============
Mode   Corner  Hand-off      Hand-off      Sign-off      Sign-off
               setup (ns)    hold (ns)     setup (ns)    hold (ns)
=====  ======  ============  ============  ============  ============
func   ss      0.082         0.511         0.180         0.500
func   ff      1.602         0.088         1.618         0.086
shift  ss      3.350         0.476         3.387         0.486
shift  ff      6.469         0.113         6.456         0.099
=====  ======  ============  ============  ============  ============

Port budgets count from the register nearest the mean clock arrival. The
hand-off SDC names the one found on the extracted wires at ss, which on
this layout is gen_lane[0].u_eq_lane.gen_metric[1].u_metric.point[9] for
core_clk, u_axi_regs.reg_points[863] for cfg_clk and
u_pilot_estimator.u_power.sum_square[0][5] for scan_clk. Sign-off chooses
one for each corner on its own extraction. On the layout of commit 4f60e44
the two choices differed in clock latency by at most 0.020 ns at ss and
0.010 ns at ff.

6. Checks seen to fail
======================

The SDC check was seen to fail on an SDC with a ``source`` line added, on
one with a ``set_input_delay`` to a port the block lacks, and on the
project's own constraints file. The GDS check failed on a GDS that held the
SRAM as an empty structure. The checks were not changed for this layout.
