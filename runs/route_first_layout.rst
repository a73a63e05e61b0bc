=====================================
First routed layouts of the block
=====================================

1. Runs
=======

The one-lane netlist with the slimmed interpolator (121,470 synthesized
cells, 20,437 flops) was taken from synthesis through placement, clock trees,
routing and the ECO stage. Timing is both modes at ss (1.60 V, 100 C, max RC)
and ff (1.95 V, -40 C, min RC) on wires extracted with the kit's RC rules,
with 5% derates (10% on the SRAMs) and propagated clocks. The SRAM figures
rest on their typical-only views and are estimates.

Three layouts decided the flow. The first stopped at fill: the tie cells'
placement padding, set for legalization, failed the placement check once the
filler cells closed the gaps. The padding is now cleared before fill. The
second routed completely and missed setup once extracted. The third took its
wire estimates from the extraction rules and met timing.

The table gives the figures after the route stage and after the ECO stage.

.. list-table::
   :header-rows: 1

   * - Figure
     - Second, route
     - Second, ECO
     - Third, route
     - Third, ECO
   * - Setup WNS (ns)
     - -0.914
     - -0.300
     - +0.048
     - +0.113
   * - Setup TNS (ns)
     - -290.142
     - -54.130
     - 0.000
     - 0.000
   * - Failing setup ends
     - 1,270
     - 779
     - 0
     - 0
   * - Hold WNS (ns)
     - +0.100
     - +0.101
     - +0.108
     - +0.108
   * - Slew, load and fanout misses
     -
     -
     - 58
     - 0
   * - Router violations
     - 0
     - 0
     - 0
     - 0
   * - Cell and macro area (um2)
     - 4,954,630
     - 4,961,797
     - 4,985,446
     - 4,985,703

2. Estimates against extraction
===============================

Repair on global routes ends with no failing end (the first layout reached
+0.035 ns there with the same estimates), yet the second layout read
-0.914 ns once extracted. The worst path ran from the interpolator's anchor
pointer into the pilot store's read row, and lost 0.74 ns to the tree alone:

::

   5.399    5.399   clock network delay (propagated)   launch
   ...
  14.571   u_pilot_store.port1_row[6]$_DFF_P_/D
   4.664   14.279   clock network delay (propagated)   capture
  -0.912   slack (VIOLATED)

The placement, the trees and the repairs had timed the wires with the
platform's layer values, which give less capacitance than the kit's max
rules. The layout program can take its estimates from the extraction rules
instead, and the flow now does so at every stage (a hook of the tool
include). On the third layout placement repair saw +0.198 ns, the tree
builder built core_clk 4.21 to 4.39 ns long, and the extracted route met
setup by 0.048 ns with no failing end.

3. The ECO stage
================

A single repair of the third layout on its extracted wires first made it
worse: repair of the slew misses added a buf_2 whose rerouted net carried
0.305 pF, with a 2.3 ns slew, and setup fell to -0.674 ns at 52 ends. The
stage now works in rounds, each repairing what the last extraction shows,
routing the touched nets again and extracting afresh, for at most three
rounds:

::

   eco: round 0, setup 0.048 ns, hold 0.108 ns, 58 limit violations, 0 router violations
   eco: round 1, 28 cells added, 68 nets rewired
   eco: round 1, setup -0.071 ns, hold 0.108 ns, 5 limit violations, 0 router violations
   eco: round 2, 4 cells added, 8 nets rewired
   eco: round 2, setup 0.113 ns, hold 0.108 ns, 0 limit violations, 0 router violations

Most of the 58 limit misses were antenna repeaters that the antenna repair
had put on long nets ahead of detailed routing.

4. Global route
===============

With 0.45, 0.35, 0.15 and 0.15 of met1 to met4 kept back, the global router
reported 7,106 gcell edges over the adjusted capacity by 9,397 tracks, all
within the layers' free tracks, and 9,765 tracks after the repairs. Detailed
routing closed the third layout in 75 s with no violation. On the same
tree, global routes with 0.1 on met1 and nothing on the other layers showed
no edge over its capacity, so the flow now keeps back only that.

5. Clock trees
==============

The clock and lane reports on the third layout's tree, on wires estimated
from placement with the platform's layer values, gave the figures below.

.. list-table::
   :header-rows: 1

   * - Figure
     - ss
     - ff
   * - core_clk insertion (ns)
     - 5.498
     - 2.164
   * - core_clk skew (ns)
     - 0.841
     - 0.277
   * - rx_fclk skew at the capture flops (ns)
     - 0.045
     - 0.081
   * - Lane offset, data less clock (ns)
     - -0.846 to -0.258
     - -0.373 to -0.081
   * - Port registers, largest distance from the mean (ns)
     - 0.23 (snr)
     - 0.14 (snr)

One clkdlybuf4s50_2 and four clkbuf_8 at the cfg_clk root brought its mean
arrival at ss from 1.265 ns before core_clk's to 0.064 ns after it.

core_clk misses both its limits at ss: the insertion limit by 1.5 ns, and the
skew limit through the SRAM clock pins, which arrived 4.71 to 5.50 ns. Their
clock gates had been placed up to 700 um from the macros and sized down to
sdlclkp_1. The next layout sets each gate beside its macro's clock pin at
sdlclkp_4. The structure of the tree is recorded in the run record of the
clock tree choice.

6. Not run
==========

The routed layouts were not checked by the kit's DRC and LVS decks, and the
sign-off command's slack check and the clock and lane reports were not run
on extracted wires of the second layout.
