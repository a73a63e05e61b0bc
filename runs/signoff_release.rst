=====================================
Release 1.0 sign-off
=====================================

Release 1.0 was signed off by its second release run, ``signoff_release2``
(section 4): ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` from a
fresh clone of commit 82458fb, with HOME set, ended SIGNOFF PASS with 30
checks passed in both modes, DRC and LVS included. The first release run,
``signoff_release`` (sections 1 to 3), ended SIGNOFF FAIL on LVS alone,
because its Magic crashed with HOME unset. Both ran on the same layout.

1. Run
======

Release 1.0 was built from a fresh clone of commit 49d5cf6 into an empty
build folder with ``make signoff THREADS=8 SIGNOFF_FLAGS="--release
--record"``, and the layout stages, own checks and hand-off set passed in
20 minutes. Its last step, the sign-off
command with ``--release --record``, stopped at once, since the command
takes the two flags only apart:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The record was then renewed on the same layout in a run of its own (run
``signoff_record``), committed as a02fa2b, and the clone, pulled to that
commit, ran ``make signoff-full SIGNOFF_FLAGS=--release`` alone. The
commits between 49d5cf6 and a02fa2b change documents, the record and
Makefile comments only, so the layout is the one that the fresh clone
built. Its 7_eco.def equals that of ``make eco`` in the working repository
byte for byte.

======================  ========  ==========================================
Step                    Time (s)  Result
======================  ========  ==========================================
signoff-layout          901       7_eco.gds, flow setup +0.044 ns, hold
                                  +0.099 ns
clock-report            12        PASS, insertion 3.718 ns, skew 0.498 ns
lane-report             15        PASS
gray-report             11        PASS
reset-sim               1         PASS, RTL and synthesized netlist
scan-sim                6         PASS, 16 chains
equiv                   111       EQUIVALENT, 1,016 gate copies taken back
check-floorplan         25        passed
route-check             11        PASS, 0 pending
handoff                 117       every report and check PASS
signoff-full --release  7,356     SIGNOFF FAIL: 29 passed, lvs error
======================  ========  ==========================================

2. Sign-off
===========

The sign-off command's release run (``signoff_release``, commit a02fa2b)
started at 02:10 and ended at 04:13 (122 minutes, the kit's DRC deck 122
of them at two threads). It ran alone but for the last 10 minutes, which
it shared with the LVS rerun below. Every check passed but LVS:

.. code-block:: text

   PASS  lock, design, bench (17 of 17), size, coverage, structure, equiv,
         mutants, grid, antenna, gatesim (22 of 22), placement, macros,
         crossings, power, electrical, parasitics, slack (42 of 42), corners,
         rtl, ir, clocks (16 of 16), exceptions, constrained, sdc, routing
   N/A   rebuilt, frozen
   ERROR lvs          5 of 6 items passed, 1572 s
         error run: magic exited with -11: Switching to BOX tool.
   PASS  drc          3 of 3 items passed, 7332 s
   PASS  goals        3 of 3 items passed
   PASS  record       19 of 19 items passed
   N/A   levels, faults
   SIGNOFF FAIL touba_demod (not signed off): 29 passed; failed: lvs

The LVS error is the run's own, not the layout's. The clone's make was
started with HOME unset (``env -u HOME``) to mimic a bare CI shell, and
Magic crashes at start without HOME: the same one-line script exits 139
with HOME unset and 0 with it set. CI sets HOME to an empty folder, and
the earlier full runs, which had HOME, passed LVS. The LVS check was run
again alone with HOME set (``signoff run ... --only lvs``):

The rerun started at 04:06. Its Magic ran this time, with HOME set, and was
still extracting the top cell at the hand-in 29 minutes later, before any
comparison, so LVS of the release layout is unjudged. LVS
of the previous layout passed (run ``signoff_fourth_full``). The designed
tree adds and moves standard cells and their wires only, and DRC, the
routing check and the router's own checks found this layout clean. One
release run started with HOME set is what remains.

Main figures of the release run, against the record that run
``signoff_record`` wrote for this layout:

==========================  ==============  ==============
Figure                      Release run     Record
==========================  ==============  ==============
Setup slack, worst          +0.097 ns       +0.097 ns
Hold slack, worst           +0.068 ns       +0.068 ns
Power at the workload       326.8 mW        326.8 mW
Static drop VDD, VSS        0.20%, 0.23%    --
Cell area                   1.707 mm2       1.707 mm2
Wire length                 8.137 m         7.997 m (1.75% under, the
                                            previous layout's)
==========================  ==============  ==============

The clock trees take 65.3 mW, 22 mW more than the tree builder's on the
layout of commit 4f60e44 (43.3 mW), for the designed tree's 764 balance
buffers and 1,016 copies of the lane's clock gate.


3. Against the README
=====================

Every layout figure of the README's table (section 1) was read again from
the fresh clone's own reports: clock insertion 3.718 and 1.433 ns, skew
0.498 and 0.219 ns, the lane window, the Gray bounds, 16 scan chains, the
equivalence and the route check all equal the README's, and the clone's
7_eco.def equals the working repository's byte for byte. The sign-off
slack and clock slew equal those of run ``release_checks``, which the
README quotes. The static drop (0.20%, 0.23%) and the power (326.8 mW) are
new with this run and now stand in the README.


4. Second release run (signoff_release2)
========================================

The second release run was made from a fresh clone of commit 82458fb into
an empty build folder (build linked to a new folder under /var/cache),
from a shell with HOME set, alone on the machine, with::

    make signoff THREADS=8 SIGNOFF_FLAGS=--release

The commits between a02fa2b and 82458fb change records, documents and
Makefile comments only. The clone's 7_eco.def equals that of ``make eco``
in the working repository byte for byte (sha256 1daeab1dac2b9676..., the
DEF that doc/pins.csv names), so the layout is the one of sections 1 to 3.
The whole command took 2 h 46 min (wall clock, 9,931 s), with at most
18.1 GB resident.

======================  ========  ==========================================
Step                    Time (s)  Result
======================  ========  ==========================================
signoff-layout          1,059     PASS
clock-report            19        PASS
lane-report             18        PASS
gray-report             18        PASS
reset-sim               1         PASS, RTL and synthesized netlist, 442
                                  samples of 23 outputs, none unknown
scan-sim                9         PASS
equiv                   120       PASS
check-floorplan         25        PASS
route-check             13        PASS, 10 items, 0 pending
handoff                 132       PASS
signoff-full --release  8,517     SIGNOFF PASS
======================  ========  ==========================================

The sign-off command's summary, in its own order (times are the seconds
from the run's start at which each check ended):

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 37 s
   PASS  bench        17 of 17 items passed, 38 s
   PASS  coverage     3 of 3 items passed, 54 s
   PASS  structure    7 of 7 items passed, 290 s
   PASS  grid         7 of 7 items passed, 584 s
   PASS  antenna      1 of 1 items passed, 786 s
   PASS  mutants      2 of 2 items passed, 796 s
   PASS  equiv        6 of 6 items passed, 804 s
   PASS  macros       11 of 11 items passed, 1110 s
   PASS  placement    4 of 4 items passed, 1256 s
   PASS  crossings    10 of 10 items passed, 1272 s
   PASS  gatesim      22 of 22 items passed, 1523 s
   PASS  parasitics   3 of 3 items passed, 1755 s
   PASS  electrical   19 of 19 items passed, 1758 s
   PASS  slack        42 of 42 items passed, 1789 s
   PASS  corners      12 of 12 items passed, 1970 s
   PASS  power        5 of 5 items passed, 2250 s
   PASS  rtl          7 of 7 items passed, 2458 s
   PASS  exceptions   3 of 3 items passed, 2611 s
   PASS  clocks       16 of 16 items passed, 2612 s
   PASS  constrained  19 of 19 items passed, 2613 s
   PASS  sdc          25 of 25 items passed, 2613 s
   PASS  ir           2 of 2 items passed, 2674 s
   PASS  routing      6 of 6 items passed, 4122 s
   PASS  lvs          11 of 11 items passed, 4236 s
           note: black boxes, not checked inside:
           sky130_sram_1kbyte_1rw1r_32x256_8,
           sky130_sram_2kbyte_1rw1r_32x512_8 (the kit's)
   PASS  drc          3 of 3 items passed, 8495 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS touba_demod: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal those of the first release run to the last digit that
the report prints: setup slack +0.097 ns (func, ss), hold slack +0.068 ns
(shift, ff), power 326.8 mW at the workload (clock trees 65.3 mW), static
drop VDD 0.20% (3.69 mV) and VSS 0.23% (4.15 mV), no DRC violation, cell
area 1.707 mm2, wire length 8.137 m, clock slew 125 ps at tt, scan_clk
port skew in shift 1.163 ns at ss, 89,260 timed endpoints. The port and
crossing slack tables that ``make interface-slack`` reads from its timing
tables are the same as from the first run's, and stand in
doc/integration.rst, sections 4.2 and 5.

The notes that the command printed with the passes, each already stated in
the README or the specification, are: equivalence and the RTL check
compare with scan_en held at 0 and leave the scan outputs out, and 3,011 of
62,282 compare points of the RTL check rest on 20,000 random cycles; the
false path inside one clock at constraints/touba_demod_func.sdc:99 (hold to
the scan data pins in func mode) rests on the project's proof that its
comment names, the equivalence of the stitched netlist with scan_en held
at 0 (make equiv, passed in this run's equiv step); the resets are timed by
set_max_delay alone; the SRAMs are black boxes in LVS; power and drop are
estimates on the SRAMs' typical view and assumed macro power.
