..
   ==========================================================================
   rtl_repair.rst : RTL repair before release 1.1
   ==========================================================================

==========
RTL repair
==========

1. Defects
==========

Four faults were found in the RTL that release 1.0 (commit 82458fb) and the
release 1.1 candidate (commit 280d51f) share. Each now has a test of its
own, which fails on the RTL of commit 26b982b and passes on the mended RTL
of commit 271a7b8. The bench runs are in tb/README.rst, section 3. They
were written as three runs and then folded into two (commit f95b68c),
because the sign-off command takes at most 12 runs: drop_count became
parts C and D of long_stall, and cfg_load the later steps of cfg_reset.

==================  ==========================================  ===================================
Defect              Test and its failure on commit 26b982b      Cause
==================  ==========================================  ===================================
Held windows read   long_stall, carrier 1 burst 0 slot 1 word   the estimator wrote every block at
overwritten         0: llr_data 3fc4107f, model 3cb840bc        its 7-bit pointer, so 128 blocks
estimates           (1,220 errors)                              after a queued slot's close its
                                                                window rows were overwritten
Drop markers lost   long_stall part C, SLOT_DROPS 263, drop     pending drops and markers owed
past 255            markers 255                                 were 8 bits, saturating at 255
cfg reset loads     cfg_reset, carrier 2: 6 of 14 slots         the pending load flags were
the reset           (744 words) and no SNR report               cleared only by a load or a core
register file                                                   reset
Asynchronous reset  make reset-fanin, RESET FANIN FAIL: 24      channel flags, state, access and
behind boundary     failures (25 registers listed)              done flags, and the status
registers                                                       sources reset asynchronously
==================  ==========================================  ===================================

A zero-delay simulation cannot show the last defect, so its test is the
project's own netlist check ``make reset-fanin`` (scripts/reset_fanin.tcl).
It lists, for each core_clk and cfg_clk boundary register, the
asynchronously reset flip-flops in its combinational fan-in. On the
synthesized netlist of commit 26b982b only core_up passed. The check was
also seen to fail on a missing netlist, a truncated one, an unknown cell and
a renamed register.

2. Mends
========

The mends are described in the specification, sections 3.3, 6.3, 7.4, 8.1
and 11.1, and in the commit message of 271a7b8. In short:

* The interpolator holds the pilot store rows from the first block of the
  oldest queued window not yet in the window registers to the last block of
  the newest queued slot. The estimator does not write a block whose row is
  held, and the framer admits a slot only when its window can be served.
* The pending drop count, the markers owed to each queued slot and the
  drain's marker count are 16 bits.
* A core_clk copy of cfg_rst_n clears the pending loads and blocks loads
  and new window accesses while low.
* The AXI channel flags and state, the core's access flag and the stores'
  done flags take the synchronous reset copy, and the status sources pass
  through a register without reset.

After a long stall the store rule refuses slots whose windows need a block
that was not written. In long_stall, blocks 128 to 145 were not written,
since their rows held the windows of the ten admitted slots, so slots 141 to
153 are refused after the stall ends and slot 154 is admitted. Slot 153
needs none of the lost blocks and is refused only by the spare block of the
count (specification 7.4).

The testbench bounds these refusals from the ports (tb/README.rst, section
2.2). The bound was seen to fail long_stall on slots 146 to 153 when it was
made to claim that no block is ever lost.

3. Layout runs
==============

Run ``r13_repair`` is ``make signoff-layout THREADS=8`` on the mended RTL
with the flow of the release 1.1 candidate. Synthesis gave 118,363 cells
(21,273 registers), against 117,230 for the candidate, and a worst slack of
-2.896 ns at ss with ideal clocks (candidate -2.992 ns). The whole flow took
about 6 minutes at 8 threads. ``signoff run --only slack,electrical,clocks``
on its ECO layout passed with setup +0.214 ns and hold +0.118 ns.

A first whole sign-off run of that layout (``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` from a fresh clone of commit c2c8693, run
``signoff_r13_record_a``) was stopped at the command's design check, which
allows at most 12 bench runs (14 were listed). Its own steps had found two
faults of the project's checks, not of the layout:

* ``make equiv`` stopped with ``u_icg_trunk_158 takes GATE from another net
  than u_icg``: placement had put a double buffer (bufbuf_8) on a gate
  copy's enable, which the trace of the equivalence hook did not know. The
  hook now traces bufbuf, clkinvlp and every delay cell by its full name
  (commit ce04da1), and the layout is then equivalent.
* ``make check-floorplan`` read ``chain 0 stops after 547 flops``: placement
  repair had resized lockup latch scan_lockup_0 from dlxtn_1 to dlxtn_2, and
  the check matched the latch by its full master name. It now matches the
  latch and the scan_out gates by family (commit 6144f61), and reads 16
  chains of 1,329 to 1,330 flops.

The bench runs were folded into 12 (commit f95b68c), and run
``signoff_r13_record_b`` from a fresh clone of that commit passed every own
step and every check of the command up to LVS. Its power report, read
before DRC ended, put 58.77 mW in the clock trees, over the 55 mW goal, and
305.4 mW in the block, over the 305 mW goal, so it was stopped.

The trunk had grown from 2,986 to 3,521 cells for 744 more sinks (19,513
against 18,769). Leaves rose from 1,002 to 1,461, and most of them held 9
to 11 sinks, against 18 to 20 on the candidate's tree.

==============  ================  ================
Sinks a leaf    Candidate leaves  r13_repair leaves
==============  ================  ================
0 to 8          120               215
9 to 11         423               1,196
12 to 17        74                8
18 or more       385               42
==============  ================  ================

The tree cut every set of sinks by halving, so a set just over the leaf
size of 18 became four leaves of about 10. The mended RTL moved many sets
over that edge. The split now cuts a set into ceil(n/size) near-equal parts
(commit 642b496). On the same placement (run ``r13_split``) the trunk took
2,935 cells, and ``signoff run --only slack,power,clocks,electrical``
passed. The table compares the three trees. Cell areas of the last two
columns are counted from the DEF without taps, fill and decap, as the
sign-off goal counts them; the candidate's is the sign-off figure.

==============================  ==============  ==============  ==============
Figure                          r12_pads        r13_repair      r13_split
==============================  ==============  ==============  ==============
Trunk cells (leaves, taps,      2,986 (1,002,   3,521 (1,461,   2,935 (1,047,
pads)                           363, 248)       406, 406)       296, 314)
Clock trees                     52.15 mW        58.77 mW        52.61 mW
Power at the workload           293.95 mW       305.4 mW        299.8 mW
core_clk insertion at ss        3.664 ns        3.965 ns        3.815 ns
core_clk skew at ss             0.551 ns        0.482 ns        0.427 ns
ECO setup, hold (flow report)   +0.303, +0.144  +0.126, +0.121  +0.008, +0.107
Sign-off setup, hold (worst)    +0.336, +0.141  +0.214, +0.118  +0.144, +0.101
Cell area (own count)           1.461 mm2       1.498 mm2       1.501 mm2
==============================  ==============  ==============  ==============

4. Sign-off runs
================

4.1 Record run
--------------

Run ``signoff_r13_record`` was ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` from a fresh clone of commit 642b496 into an empty
build folder, with HOME set to an empty folder and nothing else running,
from 23:58 to 01:02 (63 min 53 s). It rebuilt the layout of run
``r13_split`` byte for byte (7_eco.def sha256 78fc8cfda73a4303), passed
every own step (13 of 13, make reset-fanin among them) and ended as below.

.. code-block:: text

   PASS  lock, design, size, bench (18 of 18), structure, antenna,
         crossings, coverage, equiv, grid, placement, electrical (19 of 19),
         parasitics, macros, slack (42 of 42), corners, power, clocks
         (16 of 16), exceptions, constrained, sdc, rtl, gatesim, ir,
         mutants, routing (6 of 6), lvs (11 of 11), drc (3 of 3)
   PASS  goals        6 of 6 items passed
   SIGNOFF PASS touba_demod: 29 passed

==============================  =====================================
Figure                          signoff_r13_record
==============================  =====================================
Setup slack, func, shift (ss)   +0.144 ns, +3.669 ns
Hold slack, func, shift (ff)    +0.109 ns, +0.101 ns
Clock slew, typical             134.5 ps
scan_clk port skew (ss)         1.029 ns (limit 1.2 ns)
Power at the workload           299.8 mW (clock trees 52.6 mW)
Static drop VDD, VSS            0.20% (3.6 mV), 0.23% (4.1 mV)
Cell area                       1.501 mm2 (goal 1.55 mm2)
Coverage, lines and branches    100% (1,826 of 1,826), 98.7%
Mutants caught, all, control    29 of 30, 18 of 20
DRC, LVS                        236 rules clean, 11 of 11
==============================  =====================================

The worst setup path runs from a coefficient macro's read port into
u_coef_store.cr_data[23], and the worst hold path from snr_ready at ff. The
mutants that survived are listed in runs/bench_survivors.rst, section 6.
The record (runs/signoff.csv) now holds this layout's figures.

4.2 Release run
---------------

Run ``signoff_r13_release`` was ``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` from a fresh clone of commit 63a9d79, which holds
the record, into an empty build folder, with HOME set to an empty folder and
nothing else running, from 01:09 to 01:55 (45 min 40 s). It rebuilt the
same layout (7_eco.def sha256 78fc8cfda73a4303), passed 13 of 13 own steps,
and ended as below, with every figure equal to the record's.

.. code-block:: text

   PASS  lock, design, size, bench, coverage, structure, equiv, antenna,
         crossings, placement, grid, parasitics, electrical, slack,
         corners, power, macros, clocks, sdc, constrained, exceptions,
         gatesim, ir, rtl, mutants, routing, lvs, drc
   PASS  goals        6 of 6 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS touba_demod: 30 passed

Its mutant check, with long_stall part E on every carrier, caught 29 of 30
and 19 of 20. Survivor 90 of the record run is caught, and 11 and 102
remain (runs/bench_survivors.rst, section 6). Release 1.1 is commit
63a9d79.
