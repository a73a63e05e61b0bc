=====================================
Release 1.0 sign-off
=====================================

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

