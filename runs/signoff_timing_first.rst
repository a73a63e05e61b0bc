========================================
First sign-off timing on the 58% outline
========================================

1. Run
======

The timing, clock and limit checks of the sign-off command were run alone
(run ``signoff_timing_first``: slack, clocks, electrical, sdc, constrained
and exceptions) on the routed ECO layout of the 58% outline, before the
full run. Setup, hold, constraints and exceptions passed in both modes at
every corner:

::

   PASS  slack        42 of 42 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          25 of 25 items passed
   figures: setup_slack_ns=0.13969 hold_slack_ns=0.080617 timed_endpoints=87244

Two checks failed.

2. Slew on nets held by case analysis
=====================================

::

   FAIL  electrical   13 of 19 items passed
     fail slew/func/ss_100C_1v60: 904 pins over; worst u_coef_store.u_coef1_gate0.u_icg/SCE
          3.19 ns (at most 0.5), load_slew2183/A 3.187 ns (at most 0.5)

The pins over the limit were on the scan_en and test_mode trees, and in
shift on the reset nets. The constraints hold those ports by case analysis,
so the layout program's timer saw no transition on their nets, and neither
repair nor the flow's own limit report (0 violations) looked at them after
placement. Sign-off judges their slew all the same. Limit repair and the
flow's limit reports now run with the case values lifted
(``with_case_lifted`` in flow/load.tcl), and the ECO stage upsizes a clock
tree driver whose net is over the limit, which limit repair leaves alone.

3. Clock slew at the receive capture flops
==========================================

::

   FAIL  clocks       14 of 16 items passed
     fail slew/func/tt_025C_1v80: 221.89 ps (at most 150), u_rx_capture.fall_q[24]$_DFF_NP0_/CLK_N;
          56 of 20473 pins over

Each edge's 28 capture flops hung on one clkbuf_16, and the flops spread
along the 800 um receive fence. Each tap now takes at most eight flops that
are neighbours in height, at their centroid, so each edge has four taps.

4. Not run
==========

This run left out the function, layout, power and deck checks, which the
full run covers.
