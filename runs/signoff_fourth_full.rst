========================================
Fourth full sign-off of the routed block
========================================

1. Run
======

The sign-off command ran in full (run ``signoff_fourth_full``, ``-j 8``,
``--record``) on the ECO layout of commit 4f60e44 (run ``npc_swap``): the
routed stage of ``lane_delays`` with every and2_0 swapped for and2_1 and the
clock balance round (runs/clock_balance.rst). It ran from 19:21 to
21:46, 2 hours 25 minutes, with only short runs of the project's own
scripts beside it; the kit's DRC deck took 1 hour 56 minutes of it
with two threads. It ended with:

::

   SIGNOFF PASS touba_demod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Each check:

::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 5 s
   PASS  bench        17 of 17 items passed, 48 s
   PASS  size         2 of 2 items passed, 50 s
   PASS  coverage     3 of 3 items passed, 58 s
   PASS  structure    7 of 7 items passed, 219 s
   PASS  crossings    10 of 10 items passed, 633 s
   PASS  equiv        6 of 6 items passed, 637 s
   PASS  mutants      2 of 2 items passed, 696 s
   PASS  antenna      1 of 1 items passed, 1101 s
   PASS  placement    4 of 4 items passed, 1113 s
   PASS  grid         7 of 7 items passed, 1219 s
   PASS  gatesim      22 of 22 items passed, 1219 s
   PASS  parasitics   3 of 3 items passed, 1616 s
   PASS  electrical   19 of 19 items passed, 1618 s
   PASS  slack        42 of 42 items passed, 1642 s
   PASS  power        5 of 5 items passed, 1820 s
   PASS  corners      12 of 12 items passed, 1821 s
   PASS  macros       11 of 11 items passed, 1907 s
   PASS  ir           2 of 2 items passed, 2259 s
   PASS  rtl          7 of 7 items passed, 2270 s
   PASS  exceptions   3 of 3 items passed, 2508 s
   PASS  clocks       16 of 16 items passed, 2510 s
   PASS  constrained  19 of 19 items passed, 2512 s
   PASS  sdc          25 of 25 items passed, 2512 s
   PASS  routing      6 of 6 items passed, 4093 s
   PASS  lvs          11 of 11 items passed, 4112 s
   PASS  drc          3 of 3 items passed, 8202 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared

2. Figures
==========

From report.json and runs/signoff.csv (written by ``--record``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Where
   * - Setup slack, func
     - +0.180 ns
     - ss, u_wiener_interp.u_drain.form_carrier[1] to
       u_wiener_interp.u_queue.class_count[17]
   * - Setup slack, shift
     - +3.387 ns
     - ss
   * - Hold slack, func
     - +0.086 ns
     - ff
   * - Hold slack, shift
     - +0.099 ns
     - ff
   * - Static drop
     - VDD 0.20% (3.6 mV), VSS 0.22% (4.0 mV)
     - at 304.9 mW on the workload, 10 mW for each SRAM
   * - DRC
     - no marker (npc.2 had 82 in run ``signoff_third_full``)
     - the kit's deck, front end, back end and grid
   * - Cell area, wire length
     - 1.686 mm2, 8.00 m
     -

The notes of the report are those of runs/signoff_third_full.rst section 3:
the three surviving mutants of runs/bench_survivors.rst, the rtl check's
3,014 compare points that rest on random cycles (the project's equivalence
proof covers the netlist in full), and the exception at line 99 of the
functional constraints, whose proof is the equivalence check with scan_en
held at 0.
