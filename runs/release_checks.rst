=====================================
Sign-off checks of the release layout
=====================================

The sign-off command ran its clocks, slack and electrical checks on the ECO
layout of commit 727d0e3 (``signoff run ... --only clocks,slack,electrical
-j 8``), the layout that release 1.0 builds, while the release run built its
own copy from a fresh clone. The three checks passed in 21 minutes.

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 1272 s
   PASS  electrical   19 of 19 items passed, 729 s
   PASS  slack        42 of 42 items passed, 730 s
   figures: period_ns=9.615 setup_slack_ns=0.09675 hold_slack_ns=0.068095
   slew/func/tt_025C_1v80: 124.96 ps (at most 150), ...gen_metric[15].u_metric.metric[22]$_DFF_P_/CLK
   port_skew/func/ss_100C_1v60/core_clk: 0.13873 ns (at most 0.5)
   port_skew/shift/ss_100C_1v60/scan_clk: 1.1634 ns (at most 1.2)

The worst slack by mode and corner, from the command's timing reports:

======  ==========  ==========  ==========
Mode    Corner      Setup (ns)  Hold (ns)
======  ==========  ==========  ==========
func    ss          +0.097      +0.479
func    ff          +1.617      +0.100
shift   ss          +3.060      +0.423
shift   ff          +6.416      +0.068
======  ==========  ==========  ==========

The same checks on run 7 of runs/clock_trunk.rst had failed the clock slew
at the typical corner (196 ps at 1,825 pins behind copies of the lane's
clock gate), which the smaller copies of run 8 cured. Its setup slack was
+0.030 ns, against +0.097 ns here.

The scan_clk port skew in shift at ss, 1.163 ns against 1.2 ns, is the
narrowest margin of the clocks check.
