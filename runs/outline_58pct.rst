=====================================
Outline at 58% starting utilization
=====================================

1. Outline
==========

The earlier layouts stood on the planned outline of 3,920 um by 2,450 um,
which the plan had sized from an estimate of 2.3 mm2 of cells. The one-lane
netlist with scan flops and taps (run ``outline_58pct``, synthesis of
120,870 cells) measured as below on the old core, so its starting
utilization was 48.8% rather than 58%.

.. list-table::
   :header-rows: 1

   * - Part
     - Area (mm2)
   * - 120,857 cells after the scan swap
     - 1.296
   * - 13 SRAM macros
     - 3.230
   * - Taps on the old core
     - 0.099

The new core is 1.6:1 and sized so that cells, taps and macros fill 58% of
it. Taps take 1.05% of the core at a 14 um spacing, so the core area is
4.526 / (0.58 - 0.0105) = 7.95 mm2. The flow sets a die of 3,588 um by
2,250 um, whose core (3,568 um by 2,228 um, 7.948 mm2) then holds 0.074 mm2
of taps, for a starting utilization of 57.9%. Pin groups keep their sides
and were moved in proportion to the edges.

2. First try, global route failed
=================================

With the macro arrangement unchanged (a 250 um band of logic south of the
banks), placement repair met setup (+0.048 ns at ss), but global routing
stopped with congestion around the middle banks:

::

   [WARNING GRT-9012] 18% of the die asks for more than detailed routing can fill, up to 396%
   near (1642.2, 469.2) um. With 32908 tracks over 115% and 18188 gcell edges short of free tracks
   [WARNING GRT-1285] 2094 nets must cross the edge of the area from (1662.9, 262.2) to
   (2504.7, 1207.5) um, but at these settings the router counts 1736 tracks across it
   [ERROR GRT-0116] Global routing finished with congestion.

Of the 12,108 congested gcells, 10,000 were vertical, and almost all stood
from x = 1,400 to 2,600 um and y = 200 to 1,000 um, over the bottom bank row
and the read channel. The placement picture showed why. The old core had room
for the logic north and east of the banks, but the new one is 200 um lower and
330 um narrower, so the placer filled the band south of the banks. That logic
reaches the rest over the banks, where met4 is shared with the straps.

3. Second try, banks moved south
================================

The band south of the banks became a channel of 70 um, which leaves the bank
faces their 60 um and gives the middle band between the bank rows and the
small macros 180 um more height. The logic then stood north and east of the
banks, and the router met no real overflow:

::

   [INFO GRT-9010] 5 gcell edges exceed the adjusted capacity by 6 tracks; all have free tracks.
   route: 0 router violations

The table compares the two tries with the last layout on the old outline
(run ``route_rule_estimates_eco``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Old outline
     - 58%, south band 250 um
     - 58%, south band 70 um
   * - Core (mm2)
     - 9.473
     - 7.948
     - 7.948
   * - Placed WNS, core_clk at ss (ns)
     - -0.114
     - +0.048
     - +0.020
   * - Placed cells and utilization
     -
     -
     - 171,409, 62.4%
   * - Global route
     - 0 edges over capacity
     - failed, 32,908 tracks over
     - 9 edges over adjusted capacity, all with free tracks
   * - Routed setup WNS, extracted (ns)
     - +0.048
     -
     - +0.021
   * - Routed hold WNS, extracted (ns)
     - +0.108
     -
     - +0.091
   * - Router violations, antennas
     - 0, 0
     -
     - 0, 0
   * - Cells and macros after ECO (mm2)
     - 4.986
     -
     - 4.967

The ECO stage found nothing to repair on the second try. Stages took 1 to 4
minutes each on eight threads, from floorplan to the ECO in 12 minutes.
