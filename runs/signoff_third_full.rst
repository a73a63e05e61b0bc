=======================================
Third full sign-off of the routed block
=======================================

1. Run
======

The sign-off command ran in full (run ``signoff_third_full``, ``-j 8``,
``--record``) on the ECO layout of run ``lane_delays``, which the committed
flow of commit 43cff49 rebuilds unchanged (its stage inputs equal those of
commit b4ff007). It ran alone for its first 70 minutes; the kit's DRC deck
then ran on with two threads, 116 minutes in all, beside scratch runs of the
clock balance step (runs/clock_balance.rst). The whole run took 2 hours 28
minutes and ended with SIGNOFF FAIL: 28 checks passed and drc failed on one
rule.

::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 45 s
   PASS  bench        17 of 17 items passed, 45 s
   PASS  coverage     3 of 3 items passed, 59 s
   PASS  structure    7 of 7 items passed, 231 s
   PASS  equiv        6 of 6 items passed, 681 s
   PASS  mutants      2 of 2 items passed, 684 s
   PASS  antenna      1 of 1 items passed, 704 s
   PASS  crossings    10 of 10 items passed, 1104 s
   PASS  gatesim      22 of 22 items passed, 1132 s
   PASS  grid         7 of 7 items passed, 1408 s
   PASS  placement    4 of 4 items passed, 1476 s
   PASS  macros       11 of 11 items passed, 1690 s
   PASS  parasitics   3 of 3 items passed, 1777 s
   PASS  electrical   19 of 19 items passed, 1778 s
   PASS  slack        42 of 42 items passed, 1800 s
   PASS  power        5 of 5 items passed, 1810 s
   PASS  corners      12 of 12 items passed, 1979 s
   PASS  ir           2 of 2 items passed, 2339 s
   PASS  rtl          7 of 7 items passed, 2424 s
   PASS  exceptions   3 of 3 items passed, 2594 s
   PASS  clocks       16 of 16 items passed, 2594 s
   PASS  constrained  19 of 19 items passed, 2594 s
   PASS  sdc          25 of 25 items passed, 2595 s
   PASS  routing      6 of 6 items passed, 4089 s
   PASS  lvs          11 of 11 items passed, 4263 s
   FAIL  drc          3 of 4 items passed, 8885 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared

2. The failing rule
===================

::

   fail rule/npc.2: 82 of 'npc.2 : min. npc spacing, should be manually merged if less than : 0.27um' at (231.00, 1530.24) in touba_demod, (243.42, 1385.60) in touba_demod, (447.66, 1238.72) in touba_demod and 79 more

All 82 markers stand where a sky130_fd_sc_hd__and2_0 abuts another cell (a
decap, o21ai, buf or another logic cell): the script that matched the
markers of drc/main.lyrdb to the database's cells found an and2_0 at every
one. The kit draws that cell's nitride poly cut from 0.745 to 1.9 um in
height where its neighbours and and2_1 draw theirs at about 0.98 to
1.35 um, and the step between the merged shapes breaks the 0.27 um spacing.
The 433 and2_0 cells come from synthesis and repair. The router's own
checker cannot see the rule, since it reads no front-end layer.

Next fix: and2_1 has the same outline, pins and function, so the ECO stage
swaps every and2_0 for it in its first round and keeps and2_0 out of the
repairs (flow/eco.tcl). The full run on that layout found no DRC marker
(run ``signoff_fourth_full``, runs/signoff_fourth_full.rst).

3. Figures
==========

The command's figures, written to runs/signoff.csv by ``--record``: setup
slack +0.164 ns (func, ss), hold slack +0.011 ns (shift, ff), power
304.9 mW on the workload, 120,857 synthesized cells, cell area 1.685 mm2,
wire length 7.99 m. The static drop was 0.20% on VDD and 0.22% on VSS, as in
the second full run.

Notes of the report that bear on the figures:

::

   note: survivor 11 (all), 26 (all), 100 (control): as in runs/bench_survivors.rst
   note: not a full proof: 3014 of 62282 compare points rest on 20000 random
         cycles (the lane's metric cross products, u_metric.cross_i)      [rtl]
   note: not proved here, and so in need of the project's proof or
         assertion: ... at constraints/touba_demod_func.sdc:99             [exceptions]
   note: density was not checked                                          [drc]

The rtl check proves the other 59,268 compare points and passes; the
project's own equivalence proof (make equiv) proves the ECO netlist equal to
the RTL in full, with scan_en held at 0. The exception at line 99 is the
hold false path into the scan data pins, whose proof is that same
equivalence check.
