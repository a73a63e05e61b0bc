=====================================
Hand-off reports of the signed layout
=====================================

1. Run
======

``make handoff THREADS=4`` built the hand-off set in build/handoff from the
ECO layout of commit 4f60e44 (run ``npc_swap``), which passed sign-off in run
``signoff_fourth_full``. It took 2 minutes 37 seconds from an empty folder
and 1 minute 40 seconds with the views current. It started no layout stage
and wrote nothing into the layout's folder. The clock, lane and
Gray-pointer reports were run again for the hand-off on 7_eco.def, with the
parasitics extracted at each corner (7_eco_slow.spef at ss, 7_eco_fast.spef
at ff). They match byte for byte the reports that ``make clock-report``,
``make lane-report`` and ``make gray-report`` wrote on the same layout. The
lines below are excerpts of build/handoff/reports.

2. Clock report
===============

The core_clk insertion at ss is the one open item of the layout, held in
signoff/pending as ``clock-report-core-insertion``. Every other figure of
the report passes at both corners.

::

   Clock report, corner ss, 7_eco.def, parasitics extracted, 7_eco_slow.spef
     insertion, latest sink              4.665 ns  u_coef_store.host_data[86]$_DFF_P_/CLK
     earliest sink                       4.189 ns  u_pilot_estimator.r7_msb[0]$_DFF_P_/CLK
     skew                                0.476 ns  (limit 0.60)
     insertion at the capture flops      2.128 to 2.169 ns
     skew                                0.041 ns  (limit 0.50)
   FAIL core_clk insertion 4.665 ns is over 4.0 ns

   Clock report, corner ff, 7_eco.def, parasitics extracted, 7_eco_fast.spef
     insertion, latest sink              1.757 ns  u_symbol_buffer.used[16]$_DFF_PP0_/CLK
     earliest sink                       1.539 ns  u_core_config.wr_carrier_q$_DFF_PP0_/CLK
     skew                                0.217 ns  (limit 0.60)
     insertion at the capture flops      0.758 to 0.781 ns
     skew                                0.023 ns  (limit 0.50)
   PASS

3. Receive lanes
================

The rows are the lanes with the least setup and hold slack at ss, shown at
both corners. The offsets stay inside the window of -1.0 to +0.7 ns.

::

   Receive lane report, corner ss, 7_eco.def, parasitics extracted, 7_eco_slow.spef
   lane         edge    setup    hold  data max  data min clk early  clk late  off max  off min
   rx_i[2]      fall    1.233   1.287     1.634     1.367     1.960     2.166   -0.326   -0.799
   rx_i[5]      fall    1.168   1.512     1.728     1.520     1.942     2.146   -0.214   -0.626
   offset window -1.0 to +0.7 ns, measured -0.806 (rx_q[5] fall) to -0.198 (rx_i[5] rise)
   PASS

   Receive lane report, corner ff, 7_eco.def, parasitics extracted, 7_eco_fast.spef
   lane         edge    setup    hold  data max  data min clk early  clk late  off max  off min
   rx_i[2]      fall    1.632   1.719     0.566     0.510     0.692     0.765   -0.126   -0.255
   rx_i[5]      fall    1.602   1.800     0.644     0.528     0.685     0.758   -0.042   -0.229
   offset window -1.0 to +0.7 ns, measured -0.286 (rx_i[4] rise) to -0.042 (rx_i[5] fall)
   PASS

4. Gray pointers
================

Each pointer's worst delay and skew are far inside their bounds at both
corners, and no clock group or setup false path removes a bound.

::

   Gray pointer bound report, corner ss, 7_eco.def, parasitics extracted, 7_eco_slow.spef
   pointer            delay     bound      skew     bound
   write pointer      1.576       9.3     1.140      19.2
   read pointer       2.124      19.7     1.083      18.4
   drop counter       2.066      19.2     1.569      19.2
   PASS

   Gray pointer bound report, corner ff, 7_eco.def, parasitics extracted, 7_eco_fast.spef
   pointer            delay     bound      skew     bound
   write pointer      0.477       9.3     0.365      19.2
   read pointer       0.678      19.7     0.382      18.4
   drop counter       0.651      19.2     0.529      19.2
   PASS

5. Constraints of the hand-off
==============================

Each hand-off SDC was read on its own with the hand-off netlist, the kit's
Liberty of the corner, the SRAM Liberty copies and the hand-off SPEF
(scripts/check_handoff_sdc.tcl). Both files are plain SDC, and neither
read gave a message. The worst slacks are below, next to those of the
sign-off run, which extracts its own parasitics.

=====  ======  ============  ============  ============  ============
Mode   Corner  Setup (ns)    Hold (ns)     Sign-off      Sign-off
                                           setup (ns)    hold (ns)
=====  ======  ============  ============  ============  ============
func   ss      0.082         0.511         0.180         0.500
func   ff      1.602         0.088         1.618         0.086
shift  ss      3.350         0.476         3.387         0.486
shift  ff      6.469         0.113         6.456         0.099
=====  ======  ============  ============  ============  ============

Seven of the eight worst paths end at the same pin as sign-off's, all but
the shift hold path at ff. The func setup figure at ss equals that of the
ECO stage's own timing report.

Port budgets count from the register nearest the mean clock arrival. The
hand-off SDC names the one found on the extracted wires at ss. Sign-off
chooses one for each corner on its own extraction. The registers differ,
but their clock latencies differ by at most 0.020 ns at ss and 0.010 ns at
ff. Before this run the views chose that register on wires estimated from
placement, which put the scan_clk budgets 0.112 ns early at ss.

The check was seen to fail on an SDC with a ``source`` line added, on one
with a ``set_input_delay`` to a port the block lacks, and on the project's
own constraints file. The GDS check failed on a GDS that held the SRAM as an
empty structure.
