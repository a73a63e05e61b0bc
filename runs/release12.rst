..
   ==========================================================================
   release12.rst : store rows, clock offset and model for release 1.2
   ==========================================================================

===========
Release 1.2
===========

1. Store refusals after one-block bursts
========================================

Release 1.1 (commit 63a9d79) refused slots with llr_ready high. One carrier
sent a 16-slot burst, n bursts of one pilot block each and another 16-slot
burst, back to back at 50 Msym/s. The last eight slots of the first burst
close at its end and drain for about 2,000 cycles, and their windows hold
their pilot store rows until they are loaded. Each one-block burst moved
the write pointer on by one row, every 4 symbols. For n of about 108 to 131
the second burst's first blocks then lay more than 118 rows past the first
held row, or on held rows, so the admission rule of specification 7.4
refused its first slots.

The pointer now gives back, at each burst end, the rows that no admitted
slot needs (commit 2d6cfe7, specification 7.4, interface document 4.3). A
burst that admits no slot, such as a one-block burst, uses no row once it
ends. Each close names the row where the carrier's next burst begins, which
the interpolator polls for blocks 0 to 7. The held rows and the admission
rule are unchanged, and within the llr_ready limit of specification 6.4 the
pointer runs at most 28 rows past a held window.

The test is part F of the bench's long_stall run, which sends that traffic
for n of 108, 111, 122, 126, 131 and 20 and allows no drop. On the RTL of
commit 6d4e7b5 it fails with ``carrier 2 burst 1240 slot 0: slot dropped``,
and a copy of the bench that reports every error gave the losses below.
PILOT_PTR and the bench's model of the pilot store follow the new rule
(tb/README.rst, section 2.2).

=====  ==========================================  ==================
n      Slots of the second burst lost, 6d4e7b5     Commit 2d6cfe7
=====  ==========================================  ==================
108    4                                           0
111    3                                           0
122    11                                          0
126    10                                          0
131    0                                           0
20     0                                           0
=====  ==========================================  ==================

2. Allowed cfg_clk offset
=========================

Release 1.0 allowed cfg_clk's edge 0.145 ns before and 0.248 ns after
core_clk's at the pins. The layout of release 1.1 allowed 0.153 ns after,
set by hold from core_clk into the AXI read data at ff
(u_core_config.host_rdata[27] to u_axi_regs.s_axi_rdata[27]). Nothing in
the flow held those paths to a bound, so the figure followed the tree.

The constraints now give the paths between the two clocks the chip's
allowed offset, cfg_clk up to 0.25 ns later or 0.15 ns earlier, on top of
the capturing clock's uncertainty (commit cc47976, specification 3.1). Hold
repair and sign-off both keep it. ``make clock-offset`` measures without
that share, fails where the layout allows less than the offset, and runs in
``make signoff``. On the layout of release 1.1 it now fails with ``cfg_clk
may come at most 0.153 ns later than core_clk, 0.25 ns needed``.

==========================  ==================  ==================
Allowed offset (ns), ff     Release 1.1         Release 1.2
==========================  ==================  ==================
cfg_clk later, at most      0.153               0.540
cfg_clk earlier, at most    0.308               0.422
==========================  ==================  ==================

3. Timing model minimum period
==============================

The ss timing model of release 1.1 stated a core_clk minimum period of
9.808 ns, above the period of 9.615 ns. In the view session the worst
core_clk register path reads 9.626 ns as period less slack, and 9.823 ns
with clock reconvergence pessimism removal switched off. The 5% derates
give the launch and capture clocks up to 0.2 ns of difference on the shared
core_clk trunk, which the block's own timing removes and the model writer
keeps in the minimum period.

The view session now sets each clock's minimum_period to the period less
the worst slack of its own register paths (commit f9ed4d9), and the
hand-off checks the minimum periods of both models against the clock
periods (scripts/check_handoff_model.py). The check fails on the model of
release 1.1 (``core_clk: minimum period 9.808 ns above the period of 9.615
ns``). The ECO closes setup to a floor of 0.04 ns, since the view session's
extraction read 0.019 ns below the flow on that layout.

==========================  ==================  ==================
Minimum period (ns)         Release 1.1         Release 1.2
==========================  ==================  ==================
core_clk, ss model          9.808               9.438
core_clk, ff model          4.471               3.721
==========================  ==================  ==================

4. Layout runs
==============

Run ``r14_store`` is ``make eco THREADS=8`` on the RTL of commit 2d6cfe7
with the constraints and flow of commit a537a0a. Synthesis gave 120,196
cells (21,368 registers) and a worst slack of -2.716 ns at ss with ideal
clocks. The whole flow took 4 minutes. Its ECO ended with setup +0.178 ns
and hold +0.120 ns. The clock report failed at ss on the east port
registers:

.. code-block:: text

   east              45     3.591     3.326     3.674
   FAIL east: a port register lies 0.265 ns from the mean, over 0.25 ns

The outlier was u_llr_output.credit_return on a clkinv_4 leaf of an early
depth-6 group. The ECO's tree search made no change, since the trunk and
taps are kept and clkinv_4 is the smallest leaf. Its balance round now
brings the registers of the east and north port paths within 0.20 ns of
their mean, and an early register behind the smallest leaf takes a clock
buffer of its own (commit 54ec6f7). In run ``r14_ports`` a clkbuf_1 moved
credit_return to 3.528 ns, and the clock report passed.

==============================  ==============  ==============  ==============
Figure                          r13_split       r14_store       r14_ports
==============================  ==============  ==============  ==============
ECO setup, hold (flow report)   +0.008, +0.107  +0.178, +0.120  +0.178, +0.120
core_clk insertion, skew at ss  3.815, 0.427    3.846, 0.581    3.846, 0.581
East port registers at ss       3.467 to 3.674  3.326 to 3.674  3.528 to 3.674
Allowed offset later, earlier   0.153, 0.308    0.540, 0.422    0.540, 0.422
(ff)
ss model, core_clk min. period  9.808           9.438           9.438
==============================  ==============  ==============  ==============

5. Sign-off runs
================

5.1 Record run
--------------

Run ``signoff_r14_record`` was ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` from a fresh clone of commit 54ec6f7 into an empty
build folder, with HOME set to an empty folder and nothing else running, from
03:53 to 04:48 (55 min 1 s). It rebuilt the layout of run ``r14_ports``
byte for byte (7_eco.def sha256 d8e2e0c84d6b4ada), passed every own step (14
of 14, clock-offset among them, and the hand-off's model checks) and ended
as below.

.. code-block:: text

   PASS  lock, design, size, bench (18 of 18), structure, grid, coverage,
         crossings, equiv, placement, antenna, parasitics, electrical
         (19 of 19), slack (42 of 42), corners, macros, power, clocks
         (16 of 16), constrained, exceptions, sdc, ir, rtl, gatesim,
         mutants, routing (6 of 6), lvs (11 of 11), drc (3 of 3)
   PASS  goals        6 of 6 items passed
   SIGNOFF PASS touba_demod: 29 passed

==============================  ==============================  ==============================
Figure                          signoff_r13_record (rel. 1.1)   signoff_r14_record
==============================  ==============================  ==============================
Setup slack, func, shift (ss)   +0.144 ns, +3.669 ns            +0.278 ns, +3.380 ns
Hold slack, func, shift (ff)    +0.109 ns, +0.101 ns            +0.109 ns, +0.109 ns
Clock slew, typical             134.5 ps                        135.9 ps
scan_clk port skew (ss)         1.029 ns                        1.089 ns (limit 1.163 ns)
Power at the workload           299.8 mW (clock trees 52.6 mW)  301.4 mW (clock trees 52.9 mW)
Static drop VDD, VSS            0.20%, 0.23%                    0.20% (3.65 mV), 0.23% (4.2 mV)
Cell area                       1.501 mm2                       1.512 mm2 (goal 1.55 mm2)
Coverage, lines and branches    100%, 98.7%                     100% (1,860 of 1,860), 98.6%
Mutants caught, all, control    29 of 30, 18 of 20              28 of 30, 17 of 20
Latency, throughput             26 cycles, 52.0 Msym/s          26 cycles, 52.0 Msym/s
DRC, LVS                        236 rules clean, 11 of 11       236 rules clean, 11 of 11
==============================  ==============================  ==============================

The worst setup path now runs inside the equalizer lane
(u_conj.zs_q[3] to gen_metric[3].u_metric.cross_q[22]), and the worst hold
path from the capture flops into the receive FIFO at ff. The clock report
gives a core_clk insertion of 3.846 ns and a skew of 0.581 ns at ss
(limits 4.0 and 0.6 ns), and the east port registers lie from 3.528 to
3.674 ns about a mean of 3.596 ns. The run drew its mutants from the bench
of commit 54ec6f7, before long_stall part G, and five survived
(runs/bench_survivors.rst, section 7). The record (runs/signoff.csv) now
holds this layout's figures.

5.2 Release runs
----------------

Run ``signoff_r14_release_a`` was ``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` from a fresh clone of commit 609c03d, which holds
the record, into an empty build folder, with HOME set to an empty folder and
nothing else running, from 04:50 to 05:46 (55 min 58 s). It rebuilt the
same layout (7_eco.def sha256 d8e2e0c84d6b4ada), passed 14 of 14 own steps,
and ended SIGNOFF PASS with 30 checks, the record's 19 figures among them.
Its mutant draw still left the stuck store-room term alive, since part G
then ran on carrier 1 alone (runs/bench_survivors.rst, section 7), so the
bench was extended and the release was run again from the commit that
holds it.

Run ``signoff_r14_release`` was the same command from a fresh clone of
commit a1bd5dc, which holds the extended bench, from 05:50 to 06:45 (54 min
46 s), alone on the machine. It rebuilt the same layout (7_eco.def sha256
d8e2e0c84d6b4ada), passed 14 of 14 own steps and ended as below, with every
figure equal to the record's.

.. code-block:: text

   PASS  lock, design, size, bench, structure, crossings, coverage, equiv,
         placement, antenna, grid, parasitics, electrical, slack, corners,
         macros, constrained, clocks, sdc, exceptions, power, ir, rtl,
         gatesim, mutants, lvs, routing, drc
   PASS  goals        6 of 6 items passed
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS touba_demod: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its mutant draw caught 28 of 30 and 18 of 20, with 11, 26, 94 and 103 left,
which change nothing that the specification defines
(runs/bench_survivors.rst, section 7). Release 1.2 is commit a1bd5dc.

6. Not checked
==============

The store rule's bound of 28 rows within the llr_ready limit is derived in
specification 7.4 and exercised by long_stall parts E, F and G; it is not
proved. The allowed cfg_clk offset is measured on the layout's own
extraction and on the sign-off run's, and the chip's own clock distribution
is not modelled. The timing model's minimum period comes from the view
session's extraction, which read within 0.02 ns of the flow's.
