==================================
CI from a clean clone, full size
==================================

1. Run
======

``.ci/run`` ran in a fresh clone of commit 2a094c7 with an empty HOME and
only PATH, PDK_ROOT, PDK and FLOW_HOME set, at four threads and a low
priority beside a full sign-off run (run ``ci_clean_clone``). Every step
passed in 36 minutes:

::

   === ci-bench: PASS (506 s)
   === ci-flow: PASS (1145 s)
   === check-floorplan: PASS (36 s)
   === ci-early: PASS (430 s)
   === route-check: PASS (20 s)
   === ci-equiv: PASS (58 s)
   6 passed, 0 failed

2. Results
==========

The flow rebuilt synthesis and every layout stage from the committed files.
The route check of the clean build gave the same figures as the eight-thread
build of run ``lane_delays``:

::

   setup            0.094 ns       pass  (TNS 0.000 ns, 0 failing ends)
   hold             0.019 ns       pass
   route-drc            0 markers  pass  (route stage)
   eco-drc              0 markers  pass  (ECO round 2)
   unrouted             0 nets     pass  (of 187026 nets)

The bench step ran lock, design, bench, coverage and mutants. The early
sign-off judged the placed DEF's constraints and taps in both modes.

3. Not run
==========

CI does not run the full sign-off command, the clock, lane and Gray-pointer
reports, or the reset and scan simulations, which ``make signoff`` runs.

3. Again at commit 9ca9721
==========================

``.ci/run`` ran again in a fresh clone of commit 9ca9721, with the and2_0
swap and the clock balance round in the ECO, with an empty HOME and only
PATH, PDK_ROOT, PDK, FLOW_HOME and PYTHON_EXE set, at eight threads and
alone (run ``ci_clean_clone_2``). Every step passed in 22 minutes:

::

   === ci-bench: PASS (266 s)
   === ci-flow: PASS (768 s)
   === check-floorplan: PASS (21 s)
   === ci-early: PASS (217 s)
   === route-check: PASS (11 s)
   === ci-equiv: PASS (33 s)
   6 passed, 0 failed

Its ECO ended at round 6 with +0.082 ns setup and +0.085 ns hold, and its
7_eco.def is byte for byte the one of run ``npc_swap``, which the sign-off
run ``signoff_fourth_full`` passed.

4. Again at commit f1dc81c
==========================

``.ci/run`` ran in a fresh clone of commit f1dc81c, the current layout's
flow with the record of run ``signoff_r11_record2``, with an empty HOME, at
eight threads and alone (run ``ci_clean_clone_3``). Every step passed in
35 minutes:

::

   === ci-bench: PASS (390 s)
   === ci-flow: PASS (1008 s)
   === check-floorplan: PASS (44 s)
   === ci-early: PASS (429 s)
   === route-check: PASS (16 s)
   === ci-equiv: PASS (195 s)
   6 passed, 0 failed

Its 7_eco.def is byte for byte the one of run ``r11_hold`` (sha256
7eae8457216c4a66), which run ``signoff_r11_record2`` signed with only the
cell area goal open.

5. Again at commit f14dfd8
==========================

Commit f14dfd8 moved the layout program's own command forms from the
flow's scripts into the hook file (tools/README.rst). ``.ci/run`` in a
fresh clone of it, with an empty HOME, at eight threads (run
``ci_clean_clone_4``), passed every step in 34 minutes:

::

   === ci-bench: PASS (413 s)
   === ci-flow: PASS (1047 s)
   === check-floorplan: PASS (33 s)
   === ci-early: PASS (325 s)
   === route-check: PASS (19 s)
   === ci-equiv: PASS (184 s)
   6 passed, 0 failed

Its 7_eco.def is still byte for byte that of run ``r11_hold`` (sha256
7eae8457216c4a66), and ``make views`` in the same clone then wrote the
timing models, the SDC of both modes, the LEF and the netlist equal to
those of the hand-off set of run ``signoff_r11_record2``, dates aside.

6. Again at commit eca96af
==========================

After the log excerpts moved into tools/, ``.ci/run`` in a fresh clone of
commit eca96af, with an empty HOME, at eight threads and alone (run
``ci_clean_clone_5``), passed every step in 33 minutes:

::

   === ci-bench: PASS (397 s)
   === ci-flow: PASS (956 s)
   === check-floorplan: PASS (24 s)
   === ci-early: PASS (389 s)
   === route-check: PASS (24 s)
   === ci-equiv: PASS (167 s)
   6 passed, 0 failed

Its 7_eco.def is again that of run ``r11_hold`` (sha256 7eae8457216c4a66).

7. Clean clone of commit 32b7c21
================================

``.ci/run`` with an empty HOME from a clean clone of commit 32b7c21 (the
release 1.1 candidate with its renewed record) passed all six steps in
25 minutes: ci-bench, ci-flow, check-floorplan, ci-early, route-check and
ci-equiv. Its 7_eco.def equals that of run ``signoff_r12_record`` (sha256
55b3abc74a8aeee3). Run ``ci_clean_clone_6``.


8. Clean clone of commit 8255402
================================

``.ci/run`` with an empty HOME from a clean clone of commit 8255402 (release
1.1 with its README) passed all seven steps in 10 min 26 s, the reset
fan-in check among them.

.. code-block:: text

   === ci-bench: PASS (173 s)
   === ci-flow: PASS (296 s)
   === reset-fanin: PASS (0 s)
   === check-floorplan: PASS (10 s)
   === ci-early: PASS (94 s)
   === route-check: PASS (4 s)
   === ci-equiv: PASS (47 s)
   7 passed, 0 failed

Its 7_eco.def equals that of runs ``signoff_r13_record`` and
``signoff_r13_release`` (sha256 78fc8cfda73a4303). Run ``ci_clean_clone_7``.


9. Clean clone of commit eb74501
================================

``.ci/run`` with an empty HOME from a clean clone of commit eb74501 (release
1.2 with its README) passed all seven steps in 11 min 9 s.

.. code-block:: text

   === ci-bench: PASS (236 s)
   === ci-flow: PASS (285 s)
   === reset-fanin: PASS (0 s)
   === check-floorplan: PASS (9 s)
   === ci-early: PASS (85 s)
   === route-check: PASS (4 s)
   === ci-equiv: PASS (48 s)
   7 passed, 0 failed

Its 7_eco.def equals that of runs ``signoff_r14_record`` and
``signoff_r14_release`` (sha256 d8e2e0c84d6b4ada). Run ``ci_clean_clone_8``.

10. Clean clone of commit 72f95f3
=================================

``.ci/run`` with an empty HOME from a clean clone of commit 72f95f3 (release
1.2 with the corrected interface 3 and specification 7.4 and 8.1) passed all
seven steps in 13 min 1 s.

.. code-block:: text

   === ci-bench: PASS (256 s)
   === ci-flow: PASS (353 s)
   === reset-fanin: PASS (1 s)
   === check-floorplan: PASS (8 s)
   === ci-early: PASS (96 s)
   === route-check: PASS (6 s)
   === ci-equiv: PASS (58 s)
   7 passed, 0 failed

Its ECO stage ended at setup 0.178 ns and hold 0.120 ns, and its 7_eco.def
equals that of runs ``signoff_r14_record`` and ``signoff_r14_release``
(sha256 d8e2e0c84d6b4ada). Run ``ci_clean_clone_9``.
