==================================
Hand-off reports of the ECO layout
==================================

1. Run
======

``make handoff`` built the hand-off set in build/handoff from the ECO
layout of commit 727d0e3 (``make eco``), the layout of release 1.0. Its
core_clk tree is built by design (CTS_TRUNK=1, the specification, section
17), with copies of the lane's clock gate for at most 8 flip-flops each.
The layout that passed sign-off in run ``signoff_fourth_full`` was that of
commit 4f60e44, with the tree builder's core_clk tree. The clock, lane and
Gray-pointer reports were run again for the hand-off on 7_eco.def, with the
parasitics extracted at each corner (7_eco_slow.spef at ss, 7_eco_fast.spef
at ff). They match byte for byte the reports that ``make clock-report``,
``make lane-report`` and ``make gray-report`` wrote on the same layout. The
manifest (build/handoff/MANIFEST.txt) gives PASS for all six reports and
all five checks. The lines below are excerpts of build/handoff/reports.

The main figures are compared below with those of the hand-off on the
layout of commit 4f60e44.

========================================  ===========  ===========
Figure (ns)                               4f60e44      727d0e3
========================================  ===========  ===========
core_clk insertion, ss                    4.665        3.718
core_clk skew, ss                         0.476        0.498
core_clk insertion, ff                    1.757        1.433
Worst lane setup slack, ss                1.168        1.183
Worst lane hold slack, ss                 1.287        1.335
Read pointer delay, ss                    2.124        2.872
func setup slack, ss (hand-off SDC)       0.082        0.044
func hold slack, ff (hand-off SDC)        0.088        0.104
shift hold slack, ff (hand-off SDC)       0.113        0.099
========================================  ===========  ===========

The read pointer's delay grew by 0.748 ns and stays under a sixth of its
19.7 ns bound.

2. Clock report
===============

Every figure of the report passes at both corners. The core_clk insertion
at ss, which read 4.665 ns against the 4.0 ns limit on the layout of commit
4f60e44, is 3.718 ns with the designed tree, at a skew of 0.498 ns against
0.60 ns.

::

   Clock report, corner ss, 7_eco.def, parasitics extracted, 7_eco_slow.spef
   core_clk
     flop clock pins                     18683
       of which behind clock gates        4409
     SRAM clock pins                        26
     insertion, latest sink              3.718 ns  u_core_config.sh_energy[259]$_DFFE_PP0P_/CLK
     earliest sink                       3.220 ns  u_wiener_interp.u_window.estimate[520]$_DFFE_PP_/CLK
     SRAM clock pins, earliest           3.275 ns
     SRAM clock pins, latest             3.576 ns
     skew                                0.498 ns  (limit 0.60)
   rx_fclk
     capture flops                          56
     insertion at the capture flops      2.135 to 2.179 ns
     skew                                0.044 ns  (limit 0.50)
   registers on port paths
     interface  registers      mean  earliest    latest
     east              45     3.390     3.293     3.427
     snr               55     3.415     3.297     3.531
     axi              106     3.329     3.295     3.363
   PASS

   Clock report, corner ff, 7_eco.def, parasitics extracted, 7_eco_fast.spef
   core_clk
     flop clock pins                     18683
       of which behind clock gates        4409
     SRAM clock pins                        26
     insertion, latest sink              1.433 ns  u_core_config.sh_energy[259]$_DFFE_PP0P_/CLK
     earliest sink                       1.213 ns  gen_lane[0].u_eq_lane.gen_metric[10].u_metric.gain_low[6]$_DFF_P_/CLK
     SRAM clock pins, earliest           1.224 ns
     SRAM clock pins, latest             1.332 ns
     skew                                0.219 ns  (limit 0.60)
   rx_fclk
     capture flops                          56
     insertion at the capture flops      0.760 to 0.783 ns
     skew                                0.024 ns  (limit 0.50)
   registers on port paths
     interface  registers      mean  earliest    latest
     east              45     1.295     1.244     1.313
     snr               55     1.290     1.245     1.341
     axi              106     1.257     1.243     1.269
   PASS

3. Receive lanes
================

The rows are the lanes with the least setup slack (rx_valid, falling edge)
and the least hold slack (rx_i[2], falling edge) at ss, shown at both
corners, and the same two are the worst at ff. The offsets stay inside the
window of -1.0 to +0.7 ns.

::

   Receive lane report, corner ss, 7_eco.def, parasitics extracted, 7_eco_slow.spef
   lane         edge    setup    hold  data max  data min clk early  clk late  off max  off min
   rx_i[2]      fall    1.340   1.335     1.588     1.403     1.970     2.178   -0.383   -0.775
   rx_valid     fall    1.183   1.504     1.729     1.519     1.961     2.168   -0.232   -0.649
   offset window -1.0 to +0.7 ns, measured -0.775 (rx_i[2] fall) to -0.217 (rx_valid rise)
   PASS

   Receive lane report, corner ff, 7_eco.def, parasitics extracted, 7_eco_fast.spef
   lane         edge    setup    hold  data max  data min clk early  clk late  off max  off min
   rx_i[2]      fall    1.662   1.740     0.597     0.490     0.696     0.769   -0.099   -0.278
   rx_valid     fall    1.606   1.801     0.651     0.530     0.692     0.764   -0.041   -0.234
   offset window -1.0 to +0.7 ns, measured -0.296 (rx_q[9] rise) to -0.041 (rx_valid fall)
   PASS

4. Gray pointers
================

Each pointer's worst delay and skew are far inside their bounds at both
corners, and no clock group or setup false path removes a bound.

::

   Gray pointer bound report, corner ss, 7_eco.def, parasitics extracted, 7_eco_slow.spef
   pointer            delay     bound      skew     bound
   write pointer      1.217       9.3     0.858      19.2
   read pointer       2.872      19.7     1.216      18.4
   drop counter       0.807      19.2     0.715      19.2
   clock groups as read: 0
   false paths on the setup side as read: 0
   PASS

   Gray pointer bound report, corner ff, 7_eco.def, parasitics extracted, 7_eco_fast.spef
   pointer            delay     bound      skew     bound
   write pointer      0.376       9.3     0.309      19.2
   read pointer       0.953      19.7     0.363      18.4
   drop counter       0.251      19.2     0.255      19.2
   clock groups as read: 0
   false paths on the setup side as read: 0
   PASS

5. Constraints of the hand-off
==============================

Each hand-off SDC was read on its own with the hand-off netlist, the kit's
Liberty of the corner, the SRAM Liberty copies and the hand-off SPEF
(scripts/check_handoff_sdc.tcl). Both files are plain SDC, and neither
read gave a message. The worst slacks are below, with the endpoint of each.

=====  ======  ==========  ========================================================================
Mode   Corner  Slack (ns)  Worst endpoint
=====  ======  ==========  ========================================================================
func   ss      0.044       setup, gen_lane[0].u_eq_lane.gen_metric[4].u_metric.cross_q[22]$_DFF_P_/D
func   ss      0.528       hold (removal), u_rx_capture.rise_q[5]$_DFF_PP0_/RESET_B
func   ff      1.606       setup, u_rx_capture.fall_q[24]$_DFF_NP0_/D
func   ff      0.104       hold, u_wiener_interp.u_loader.tag_stage2[3]$_DFF_PP0_/D
shift  ss      3.052       setup, u_snr_reporter.snr_lost[15]$_DFFE_PP0P_/D
shift  ss      0.477       hold, u_pilot_estimator.r1_pilot[63]$_DFF_P_/SCD
shift  ff      6.435       setup, u_snr_reporter.snr_lost[7]$_DFFE_PP0P_/D
shift  ff      0.099       hold, u_pilot_estimator.r1_pilot[63]$_DFF_P_/SCD
=====  ======  ==========  ========================================================================

The func setup figure at ss and the shift hold figure at ff equal the ECO
stage's own timing summary (setup 0.044 ns, hold 0.099 ns). The func setup
figure at ff is the capture of rx_valid at the falling edge (bit 24 of the
capture register), the same 1.606 ns as the lane report.

The slacks of run ``signoff_fourth_full`` belong to the layout of commit
4f60e44. They are given below for scale only, next to the hand-off SDC's
figures on that layout, and check none of the figures above. The release
run ``signoff_release`` (README, section 3) will give the sign-off slacks
of the layout of commit 727d0e3.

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
this layout is u_pilot_estimator.u_power.low_square[5][11] for core_clk,
u_axi_regs.reg_points[889] for cfg_clk and
gen_lane[0].u_eq_lane.u_min.odd_2[19] for scan_clk. Sign-off chooses one
for each corner on its own extraction. On the layout of commit 4f60e44 the
two choices differed in clock latency by at most 0.020 ns at ss and 0.010
ns at ff.

6. Checks seen to fail
======================

The SDC check was seen to fail on an SDC with a ``source`` line added, on
one with a ``set_input_delay`` to a port the block lacks, and on the
project's own constraints file. The GDS check failed on a GDS that held the
SRAM as an empty structure. The checks were not changed for this layout.
