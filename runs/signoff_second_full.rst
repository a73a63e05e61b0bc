========================================
Second full sign-off of the routed block
========================================

1. Run
======

The sign-off command ran in full (run ``signoff_second_full``, eight cores)
on the ECO layout of run ``lane_delays``, commit b4ff007, the layout that
carries the fixes of the first full run (runs/signoff_first_full.rst). It
ran beside CI, the two holding up to 33 GB. Each finished check is below:

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 4 s
   PASS  bench        17 of 17 items passed, 48 s
   PASS  size         2 of 2 items passed, 50 s
   PASS  coverage     3 of 3 items passed, 58 s
   PASS  structure    7 of 7 items passed, 211 s
   PASS  equiv        6 of 6 items passed, 582 s
   PASS  mutants      2 of 2 items passed, 717 s
   PASS  gatesim      22 of 22 items passed, 1157 s
   PASS  antenna      1 of 1 items passed, 1167 s
   PASS  grid         7 of 7 items passed, 1195 s
   PASS  crossings    10 of 10 items passed, 1210 s
   PASS  parasitics   3 of 3 items passed, 1638 s
   PASS  electrical   19 of 19 items passed, 1652 s
   PASS  macros       11 of 11 items passed, 1674 s
   PASS  slack        42 of 42 items passed, 1679 s
   PASS  power        5 of 5 items passed, 1768 s
   PASS  corners      12 of 12 items passed, 1773 s
   PASS  placement    4 of 4 items passed, 1913 s
   PASS  rtl          7 of 7 items passed, 2267 s
   PASS  ir           2 of 2 items passed, 2335 s
   PASS  exceptions   3 of 3 items passed, 2496 s
   PASS  clocks       16 of 16 items passed, 2497 s
   PASS  constrained  19 of 19 items passed, 2497 s
   PASS  sdc          25 of 25 items passed, 2498 s
   PASS  lvs          11 of 11 items passed, 4209 s
   PASS  routing      6 of 6 items passed, 4254 s

2. Notes of the report
======================

Lines of the notes that bear on the figures:

::

   note: survivor 11 (all): rtl/core_config.sv:97: u_core_config.wr_class_q stuck at 0
   note: survivor 26 (all): rtl/rx_capture.sv:23: u_rx_capture.rise_q is never reset
   note: survivor 100 (control): rtl/coef_store.sv:109: u_coef_store.host_valid is never reset
   note: paths that touch sky130_sram_1kbyte_1rw1r_32x256_8, sky130_sram_2kbyte_1rw1r_32x512_8
         are estimates: the timing views are typical only
   note: static, with ideal supplies: VDD at the 120 points of power.sources; VSS at the 108
         points of power.sources
   note: not proved here, and so in need of the project's proof or assertion: the multicycle
         paths, or false paths inside one clock, at constraints/touba_demod_func.sdc:99

The exception at line 99 of the functional constraints is the hold false
path into the scan data pins, whose proof is the equivalence check with
scan_en held at 0 (make equiv, equivalent on this layout).

The worst slacks in the command's reports are +0.164 ns for setup (func, ss)
and +0.012 ns for hold (shift, ff), with +0.088 ns for hold in func at ff.
The static drop at the workload's 305 mW was 3.6 mV on VDD (0.20%) and
4.0 mV on VSS (0.22%).

3. Not finished
===============

The kit's DRC deck was still running on this layout when the records were
written. The command runs the deck with two threads, and it had reached the
li rules (line 529 of 912) after about 90 minutes. A second run of the DRC
check alone, started later with twelve cores, ran the deck with the same two
threads and was stopped. The router's own checker found no violation on this
layout (route-check).
