=====================================
Clock balance round in the ECO stage
=====================================

1. Cause
========

On the layout of run ``lane_delays`` the clock report read a core_clk
insertion of 4.939 ns, a skew of 0.625 ns and the snr port registers up to
0.263 ns from their mean, all at ss on extracted wires. The latest sinks
(the coefficient store's host data registers and the snr reporter's lost
counters) sit behind ``clock_twin_8``, a twin that the slew repair set
beside its original, from where it drives wires of 0.5 to 0.9 mm. Their
path also runs through clkinv_4 stages high in the tree (levels 5, 8 and 9),
each taking 0.23 to 0.44 ns. The earliest sinks are SRAM clock pins and the
host data registers behind two other twins.

2. Step
=======

``flow/clock_balance.tcl``, called by the ECO stage when ``CLOCK_BALANCE=1``,
runs after the ECO's repairs have converged, on the stage's extracted
wires. It walks up from the latest sink and tries the next larger inverter
at each stage of its path; then up from the earliest sink, the next smaller
inverter or clock gate. A change stays only where the timer shows the
tree's latest arrival or its skew falling and neither rising, and where the
slew at the cell's loads and at its input stays under 0.30 ns (or does not
rise). Up to three ECO rounds follow to route, extract and repair.

A first version judged the changes on wires estimated from placement, and
also tried twins at the centre of their loads: on the routed stage those
estimates put the tree at 4.384 to 4.940 ns against 4.419 to 5.044 ns
extracted, and the step changed nothing when run before the repairs, whose
twins cause the lateness. A second version allowed a slew of 0.356 ns: a
net routed again after it read 0.44 ns where the search had seen 0.35 ns,
the slew repair split it, and the layout ended with a skew of 0.687 ns.

3. Result
=========

Run ``clock_balance``: the ECO stage of the committed flow with
``CLOCK_BALANCE=1``, at eight threads, from the routed stage of run
``lane_delays`` (layout of commit b4ff007), into a scratch folder. The
search made six changes (clkbuf_8_13_0, clkbuf_8_11_0 and clkbuf_3_0_0 from
clkinv_4 to clkinv_8, clkbuf_2_0_0 from clkinv_8 to clkinv_16,
clkbuf_10_22_0 and clock_twin_7 from clkinv_16 to clkinv_8), and one
further round added 149 hold buffers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - ``lane_delays``
     - ``clock_balance``
   * - core_clk insertion, ss
     - 4.0 ns
     - 4.939 ns
     - 4.665 ns
   * - core_clk skew, ss
     - 0.6 ns
     - 0.625 ns
     - 0.490 ns
   * - core_clk skew, ff
     - 0.6 ns
     - 0.271 ns
     - 0.213 ns
   * - snr port registers from their mean, ss
     - 0.25 ns
     - 0.263 ns
     - 0.100 ns
   * - east, axi port registers from their mean, ss
     - 0.25 ns
     - 0.061, 0.037 ns
     - 0.061, 0.038 ns
   * - rx_fclk skew, lane report, Gray report
     - see the README
     - pass
     - pass
   * - ECO setup and hold slack (flow's timer)
     - 0
     - +0.094, +0.019 ns
     - +0.185, +0.089 ns
   * - Cell area
     -
     - 4,988,460 um2
     - 4,989,143 um2

The layout of run ``clock_balance`` has not been through the sign-off
command, so the flow keeps ``CLOCK_BALANCE=0`` by default and the block's
sign-off stands on the layout of ``lane_delays``. The insertion stays over
its limit: the tree from the mux at the south edge still runs 12 to 13
inverter stages to the far sinks.

4. In the default flow
======================

From commit 4f60e44 the round runs by default, in the same ECO that swaps
the and2_0 cells for and2_1 against the DRC rule npc.2
(runs/signoff_third_full.rst). Run ``npc_swap`` (``make eco`` at eight
threads from the same routed stage) swapped 433 cells in its first round,
converged after three repair rounds, a balance round of nine changes and
three more rounds, and ended at +0.082 ns setup and +0.085 ns hold in the
flow's timer with no limit or router violation. The clock report then read
at ss a core_clk insertion of 4.665 ns, a skew of 0.476 ns (0.217 ns at ff)
and the port registers within 0.062 ns (east), 0.101 ns (snr) and 0.036 ns
(axi) of their means.

Before the swap was added, the ECO of commit 7c259c4 with
``CLOCK_BALANCE=0`` rebuilt the layout of ``lane_delays`` byte for byte
(netlist, DEF and slow-corner parasitics) at eight threads, so the round
changes nothing when it is left out.
