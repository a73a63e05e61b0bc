=====================================
Clock tree structure of the block
=====================================

1. Runs
=======

The tree builder was run alone on two placements, with nothing repaired
after it, to choose the structure of the core_clk tree. The first placement
is of the one-lane netlist of 144,440 cells, the second of the slimmed
interpolator at 121,470 cells. Latencies are the builder's own figures at the
slow corner (ss, 1.60 V, 100 C), from the clock pin to the sinks, on wires
estimated from placement. core_clk has about 22,000 sinks on the first
placement and 18,600 on the second, over a core of 3,900 um by 2,430 um with
its clock pin in the middle of the south edge.

2. Tree builder settings
========================

The table gives the core_clk latency range for each setting on the first
placement. All rows build every clock in one call from its pin. From the
second row on, the clock muxes were first set beside their pins, from where
the builder was free to move them.

.. list-table::
   :header-rows: 1

   * - Cells
     - Skew bound, slew aim (ns)
     - Sink clusters (sinks, um)
     - Other
     - core_clk latency (ns)
   * - clkbuf_4, 8, 16
     - 0.4, 0.4
     - 24, 60
     -
     - 4.54 to 4.70
   * - clkbuf_4, 8, 16
     - 0.4, 0.4
     - 40, 120
     -
     - 4.90 to 5.10
   * - clkbuf_4, 8, 16
     - 0.4, 0.4
     - 64, 160
     -
     - 4.59 to 4.77
   * - clkbuf_4, 8, 16
     - 0.4, 0.4
     - 24, 60
     - 600 um between buffers
     - 5.64 to 5.84
   * - clkbuf_4, 8, 16
     - 0.4, 0.4
     - 24, 60
     - clock gates copied
     - 4.53 to 4.71
   * - clkbuf_8, 16
     - 0.4, 0.4
     - 24, 60
     -
     - 5.13 to 5.27
   * - library's own choice
     - 0.4, 0.4
     - 24, 60
     -
     - 4.68 to 4.88
   * - clkinv_4, 8, 16
     - 0.4, 0.4
     - 24, 60
     -
     - 3.81 to 4.01
   * - clkinv_4, 8, 16
     - 0.4, 0.4
     - 24, 60
     - mux fixed at its pin
     - 4.12 to 4.29
   * - clkinv_4, 8, 16
     - 0.4, 0.3
     - 24, 60
     -
     - 3.77 to 3.98
   * - clkinv_4, 8, 16
     - 0.4, 0.4
     - 16, 40
     -
     - 4.29 to 4.55

A tree of buffers spends two stages in each clkbuf, and the builder's tree is
an H-tree of 10 to 12 levels whatever the cluster size, so the tree of
inverters is about 0.7 ns shorter. Larger clusters, longer buffer distances
and cloned clock gates made it longer. Pinning the mux at the clock pin made
it longer too, since the builder otherwise moves the mux to the middle of its
sinks and drives the pin wire with two inverters.

3. Hand-built trunk
===================

A trunk of clock buffers from the mux to taps, with the builder making only
the local trees below the taps, was tried twice and dropped.

* Taps on a grid of 4 by 4 cells gave local trees of 0.28 ns (one SRAM
  clock gate) to 2.11 ns (1,936 flops of the lane), so the sinks spread over
  more than 1.8 ns. The mux drove 0.29 pF of wire to the root with a slew of
  1.3 ns, and the whole tree ran from 4.53 to 7.05 ns.
* Taps on groups of at most 1,200 sinks, split by halves of their spread,
  evened the local trees (0.96 to 1.95 ns), but the trunk took 3.9 ns to the
  taps. Repeaters inserted on it by the long-wire repair of clock nets made it
  8.8 to 12.3 ns and also broke the cfg_clk tree.

Building the local trees from a list of nets hung on the core_clk mux net:
the builder had not finished its 18,600 sinks after 33 minutes and was
stopped.

4. Clock mux and slew
=====================

On the second placement, placement repair had sized the core_clk mux down to
mux2_2, which took 0.7 ns with a 0.69 ns slew. The table compares trees of
inverters there.

.. list-table::
   :header-rows: 1

   * - Mux
     - Skew bound, slew aim (ns)
     - core_clk latency (ns)
   * - as placed (mux2_2)
     - 0.6, 0.45
     - 3.98 to 4.16
   * - mux2_8, kept from repair
     - 0.6, 0.3
     - 4.20 to 4.40
   * - mux2_8, kept from repair
     - 0.6, 0.45
     - 3.62 to 3.80

The flow builds a tree of clkinv_4, 8 and 16 with a skew bound of 0.6 ns, a
slew aim of 0.45 ns and clusters of 24 sinks within 60 um, and sets the three
clock muxes to mux2_8 and keeps them from repair.

5. cfg_clk and rx_fclk
======================

cfg_clk has 1,242 sinks and its own tree ends 1.3 to 1.5 ns before core_clk.
Delay cells at its root (one clkdlybuf4s50_2, then clkbuf_8 cells) close the
gap of mean arrivals at the slow corner to under 0.1 ns. On the first routed
layout the gap went from 1.459 ns to 0.090 ns with six cells.

The capture flops hang on one clkbuf_16 right behind the rx_fclk mux, which
the builder leaves alone. The builder still put a chain ahead of that tap to
even it with the FIFO, which the flow takes out. The lane data then reached
the flops 1.4 ns ahead of the clock at the slow corner, so each lane gets one
clkdlybuf4s50_1 at its pin. On the tree of the first placement the offset
(data less clock) was then -0.825 to -0.188 ns at ss and -0.370 to -0.052 ns
at ff, inside the window of -1.0 to +0.7 ns.

6. On the 58% outline
=====================

The figures below are the clock report's, at ss on extracted wires of the
ECO stage, for the layouts of the 58% outline.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - core_clk insertion (ns)
     - core_clk skew (ns)
   * - ``outline_58pct``
     - mux set at its clock pin
     - 4.306
     - 0.444
   * - ``clock_mux_free``
     - mux left where placement put it
     - 4.206
     - 0.460
   * - ``lane_delays``
     - roots moved towards their drivers, tree nets repaired for slew at the
       tree stage and in the ECO
     - 4.939
     - 0.625

The last layout's tree came out one to three
stages deeper than the earlier ones, with short stages of 0.08 to 0.19 ns
that the builder adds to even its branches, and its latest sinks stand behind
the coefficient store's clock gates. Its skew then passed the 0.6 ns limit.

A tree with clusters of 40 sinks within 100 um was then built on the
placement of ``lane_delays`` and taken through routing and the ECO (run
``clusters_40``, not committed as a layout). The builder's own figure fell
from 4.34 to 4.54 ns to 3.61 to 3.92 ns, with the largest slew at a register
rising from 229 to 429 ps. On extracted wires most port registers arrived
0.9 to 1.3 ns earlier than on ``lane_delays``, but the coefficient store's
host data registers arrived at 5.834 ns, so the skew was 3.121 ns at ss and
1.055 ns at ff. The setting was not taken.

7. Open
=======

No structure tried here reaches the core_clk insertion limit of 4.0 ns with
margin for the late derate and extraction: the best tree starts at 3.6 ns on
estimated wires. The latencies above are the builder's and were not checked
with extraction, except where the run records of the routed layouts give
them.
