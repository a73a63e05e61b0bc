=====================================
Release 1.1: power and area recovery
=====================================

1. Cause
========

Release 1.0 (commit 82458fb, run ``signoff_release2``) signed off at a cell
area of 1.707 mm2, 326.8 mW at the workload and 65.3 mW in the clock trees.
Its synthesized netlist missed core_clk at ss with ideal clocks by 2.81 ns,
on paths from the lane's item_8 register through the reciprocal's shared
nets (fanout 20) into the five scale multipliers. The first runs of this
record rebuilt release 1.0's netlist and split the growth of cell area
between placement and the signed layout by cause.

Synthesis misses were spread over the whole block, not held to the lane.
The endpoints that missed at medium effort (5,885, total -4,407 ns) ran
through the lane's metrics and minima (-2.3 ns), the interpolator's window,
anchor and drain (-2.1 to -2.4 ns), the pilot estimator and the SNR
reporter (-1.0 to -1.8 ns).

Timing repair was not the main cause of the growth. Placement of release
1.0's netlist (run ``r11_base``) started at -4.053 ns with 7,088 failing
endpoints, inserted 42,739 buffers and resized 138,055 cells, and ended at
1.668 mm2 of cells against 1.296 mm2 of synthesized cells. With the
placement timing-driven (run ``r11_td``), setup repair inserted only 8,894
buffers, but the placement's own slew and load repair added 21.6% to the
cell area on the placed wires, and the ECO layout still held 1.680 mm2.
About 23,000 nets of the synthesized netlist exceed the 0.5 ns slew limit
at ss once placed, and their buffers and inverters take 0.23 to 0.27 mm2 in
every run below, whatever the netlist. That limit is the SRAM views'
default, held on every net by the constraints, and was not raised.

2. Synthesis settings
=====================

Each setting was tried once, with the reason given, on the synthesis
script of the flow (run set ``synth_release11``). Slack is the synthesis
report's worst slack at ss with ideal clocks, area is the synthesized area
with the 13 macros (3.230 mm2).

================================  ===========  =========  =========  ================================
Build                             Worst slack  Cells      Area       Reason
                                  (ns)                    (mm2)
================================  ===========  =========  =========  ================================
Release 1.0 RTL, medium           -2.814       120,870    4.397      reference
Release 1.0 RTL, high effort      -2.409       117,708    4.381      synthesis log's hint (tools/log_excerpts.rst)
Release 1.0 RTL, goal speed       -0.650       146,070    4.527      synthesis log's hint (tools/log_excerpts.rst)
New lane RTL, medium              -2.441       120,587    4.399      reciprocal copies (L1)
New lane RTL, high effort         -1.979       117,205    4.381      as above
New lane RTL, goal speed          -0.515       150,827    4.556      as above, with the SNR loss flag
Same, goal speed, period 9.3 ns   -0.227       150,801    4.544      one period on every path
Same, medium, period 9.3 ns       -0.205       147,776    4.538      one period on every path
Same, high effort, period 9.3 ns  +0.015       --         4.562      one period on every path
Release 1.1 RTL, medium           -2.589       120,911    4.396      the netlist of release 1.1
================================  ===========  =========  =========  ================================

Only builds that aim every path at a fixed period (goal speed, or the
explicit period of core_clk less its uncertainty) reach the target of
-0.48 ns. They add 27,000 to 30,000 cells, and the layout of the medium
build at 9.3 ns (run ``r11_period``) ended at 1.711 mm2 of cells with a
core_clk insertion of 4.140 ns, over the 4.0 ns limit. Release 1.1 keeps
the medium build, and the synthesis target stays open in tb/pending.

3. Layout runs
==============

Each run below built the layout from synthesis to the ECO, or to the stage
shown, in a folder of its own at four to eight threads. Cell area leaves
out taps, fill and decap; power and clock power are the sign-off command's
(``--only power``) on the ECO layout.

===========  =====================================  ======  =======  =======  ============  ======  =====
Run          Change                                 Place   Setup    ECO      Insertion,    Power   Clock
                                                    cells   buffers  cells    skew at ss    (mW)    (mW)
                                                    (mm2)            (mm2)    (ns)
===========  =====================================  ======  =======  =======  ============  ======  =====
r11_base     release 1.0 rebuilt                    1.668   42,739   1.707*   3.718, 0.498  326.8*  65.3*
r11_rb       synthesis buffers removed first        1.626   36,440   --       4.170, 0.730  --      --
                                                                              (tree stage)
r11_speed    goal speed netlist, buffers removed    1.660   29,124   --       --            --      --
r11_td       buffers removed, timing-driven         1.588   8,894    1.680    3.686, 0.390  320.6   63.2
             placement
r11_period   new RTL, period 9.3 ns synthesis       1.667   11,873   1.711    4.140, 0.493  --      --
r11_new      new RTL, medium synthesis, gate        1.582   10,113   1.653    3.629, 0.388  321.1   63.3
             copies of 16
r11_dense    as r11_new, density 0.72               1.569   9,484    1.650    3.722, 0.449  --      --
r11_high     as r11_new, high effort                1.594   10,724   1.673    3.816, 0.374  --      --
r11_final    as r11_new, clkinv_4 leaves, gated     1.593   12,722   1.670    3.644, 0.410  303.2   54.2
             configuration shadows
===========  =====================================  ======  =======  =======  ============  ======  =====

Figures marked * are release 1.0's sign-off run. A denser placement saved
0.003 mm2 and cut setup slack after the ECO to +0.062 ns, and high effort
gave no gain after layout, so neither was kept. Between runs of one setting
the ECO cell area moves by about 0.02 mm2.

Two further probes on the current layout's scan stage read the placement's
own log for the cause. Global placement, timing-driven, adds 262,677 um2
(+21.2%) in its slew, load and fanout repair, and the later setup repair
changes little of the area (+17,019 um2, though it resizes 92,582 cells).
The program's setting to give slack beyond the target to area (run
``r11_spend``) cut the placed cells from 1.593 to 1.576 mm2 (1.0%) but
took the placed worst slack from +0.309 to +0.046 ns, margin that the
later stages use, and a power and area recovery pass after setup repair
(run ``r11_recover``) changed no cell. Neither was taken further: neither
reaches the 0.13 mm2 that the goal needs, and the first gives margin away.

4. Clock power
==============

The sign-off command's power report of run ``r11_new`` gives each
instance's share. Its clock trees drew 63.3 mW: leaves 20.8, taps 11.1,
trunk 9.1, copies of the lane's gate 7.3, balance buffers 6.8 and the
copies' taps 4.9 mW. The flip-flops drew 79.9 mW, of which the 2,048
point and energy shadows of the configuration, which load only after a
host write, took about 10 mW.

Two changes were kept. On the tree stage of r11_new, clkinv_4 leaves in
place of clkinv_8 cut the estimated tree power by 3.0 mW at 3.935 ns and
0.536 ns (run ``r11_leaf4``). Copies spread over 90 um with clkbuf_8 taps
cut it by 2.5 mW but reached 4.023 ns (run ``r11_gate90``) and were not
kept. The point and energy shadows now run on clock gates of their own
(design review G1). Together these brought run ``r11_final`` to 303.2 mW
and 54.2 mW of clock power: the flip-flops' own power fell by 9.9 mW and
the trees' by 9.1 mW.

5. Release 1.1 layout
=====================

The current layout, the candidate for release 1.1, is that of run
``r11_final``, rebuilt by ``make eco`` at eight threads from commit
1df23bd and equal to the six-thread build in the ECO summary and the
clock reports. After the ECO it reads setup +0.176 ns and hold +0.093 ns on
extracted wires, 1.670 mm2 of cells, 7.814 m of wire, and in make
clock-report 3.644 ns and 0.410 ns at ss, 1.403 ns and 0.186 ns at ff, with
every other clock report passing.

The first sign-off run on it failed the structure check (two drivers on
scan_out[0]) and was stopped, and the hand-off's parasitics check failed
on the same net.
With the synthesis buffers removed before placement, the tie net that
synthesis shared between scan_out[0] and other constant loads kept the
port's name after the stitch moved the port to its gated output, so the
netlist writer renamed it and the netlist no longer matched the layout.
The stitch now renames such a net (commit 1df23bd). The DEF of the rebuilt
layout differs from the earlier one in that net's name alone.

The sign-off run on the rebuilt layout (section 6) then failed the
electrical check on cfg_rst_n alone: placement's setup repair had moved the
first stage of its reset synchronizer in front of the port's buffer. The
ECO now gives such a port a buffer beside its pin in its first round
(commit 9ba174b). On the routed stage of commit 1df23bd it buffered
cfg_rst_n and nothing else, and the layout came out with one cell more,
the same setup and hold slack, the same clock reports and 4 um2 more cell
area (run ``r11_port``).

The same run failed the clock slew at the clock pins at the typical corner:
155.6 ps against 150 ps at 62 of 20,533 pins, behind clkinv_4 leaves and
copies of the energy shadows' gate whose sinks read up to 0.30 ns at ss on
extracted wires. The ECO now gives a leaf or gate copy whose sinks read
more than 0.24 ns at ss the next size, and a copy of the largest gate a
twin for its farther half (commit b845c83). On the routed stage it
changed 78 cells in its first round and converged in four, with setup
+0.176 ns and hold +0.084 ns, 1.671 mm2 of cells, and in make clock-report
3.645 ns and 0.432 ns at ss, 1.406 ns and 0.200 ns at ff (run
``r11_leaves``).

Sign-off of that layout read hold +0.051 ns (shift at ff) where the flow
read +0.084 ns, under release 1.0's +0.068 ns. The ECO now repairs hold
under 0.10 ns to 0.12 ns (commit 007ed2f). On the routed stage it ends at
setup +0.177 ns and hold +0.135 ns in the flow's reports, 1.678 mm2 of
cells, and 3.650 ns and 0.436 ns at ss, 1.408 ns and 0.201 ns at ff in make
clock-report (run ``r11_hold``). This is the current layout.

6. Sign-off runs
================

Run ``signoff_r11_record`` was ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` in the working repository on the layout of commit
1df23bd (before the ECO's port buffer, leaf and hold steps). Every own
step passed (clock, lane and Gray reports, reset-sim, scan-sim, equiv,
check-floorplan, route-check, handoff). The sign-off command's checks, in
its own order:

.. code-block:: text

   PASS  lock, design, size, bench (17 of 17), coverage, structure,
         crossings, equiv, antenna, grid, gatesim (22 of 22), macros,
         mutants, parasitics, slack (42 of 42), corners, placement, power,
         rtl, exceptions, constrained, sdc, ir, lvs (11 of 11), drc (3 of 3)
   FAIL  electrical   port_buffers: cfg_rst_n meets logic with no buffer
   FAIL  clocks       slew at tt 155.63 ps (at most 150) at 62 pins
   ERROR routing      openroad exited with -9 in one tile
   OPEN  goals        cell_area_um2 1.670 mm2 (at most 1.55), listed
   SIGNOFF FAIL: 25 passed; failed: routing, clocks, electrical; open: goals

The electrical and clock slew failures are the layout's, and the ECO steps
of section 5 mend them. The routing check's router was killed for memory:
a continuous-integration run and two partial sign-off runs shared the
machine with it, against the rule that a whole sign-off runs alone, so its
verdict on this layout is not known. The record (runs/signoff.csv) was
renewed by this run; its figures are those of the layout before the ECO
steps, which move cell area by 0.5%, power by 0.2% and hold slack by
0.061 ns (0.6% of the period).

The current layout (commit 007ed2f, run ``r11_hold``) was then judged by
the command's slack, clocks, electrical and power checks alone (run
``signoff_r11_final``, ``--only``), and by the own steps equiv, scan-sim,
route-check, reset-sim and the clock, lane and Gray reports, which all
passed. The table gives the main figures of both runs against release 1.0's.

==========================  ==============  ====================  ====================
Figure                      Release 1.0     signoff_r11_record    signoff_r11_final
==========================  ==============  ====================  ====================
Setup slack, worst          +0.097 ns       +0.338 ns             +0.338 ns
Hold slack, worst           +0.068 ns       +0.059 ns             +0.120 ns
Clock slew, typical         125 ps          155.6 ps              135.4 ps
scan_clk port skew, shift   1.163 ns        0.393 ns              0.398 ns
Power at the workload       326.8 mW        303.2 mW              303.8 mW
Clock tree power            65.3 mW         54.2 mW               54.7 mW
Static drop VDD, VSS        0.20%, 0.23%    0.20%, 0.23%          --
==========================  ==============  ====================  ====================

Run ``signoff_r11_record2`` then judged the current layout in full: ``make
signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a fresh clone of commit
16aecb7 into an empty build folder, with HOME set to an empty folder and
nothing else running on the machine, from 00:08 to 02:40 (2 h 32 min). It
rebuilt the ECO layout of run ``r11_hold`` byte for byte (7_eco.def sha256
7eae8457216c4a66), passed every own step (11 of 11) and ended as below.

.. code-block:: text

   PASS  lock, design, size, bench (17 of 17), coverage, structure,
         crossings, equiv, antenna, mutants, placement, grid, parasitics,
         electrical (19 of 19), macros, slack (42 of 42), gatesim (22 of
         22), corners, power, rtl, exceptions, clocks (16 of 16),
         constrained, sdc, ir, routing (6 of 6), lvs (11 of 11), drc (3 of 3)
   OPEN  goals        5 of 6 items passed
         fail cell_area_um2: 1.6775e+06 (at most 1.55e+06) [open: ...]
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN touba_demod (not signed off): 28 passed; open: goals;
         not applicable: frozen, rebuilt, levels, faults, record

Its figures equal those of run ``signoff_r11_final`` wherever both read
them, and the record (runs/signoff.csv) now holds the current layout's.

==============================  =====================================
Figure                          signoff_r11_record2
==============================  =====================================
Setup slack, func (ss)          +0.338 ns
Setup slack, shift (ss)         +3.074 ns
Hold slack, func (ff)           +0.144 ns
Hold slack, shift (ff)          +0.120 ns
Clock slew, typical             135.4 ps, 0 of 20,533 pins over
scan_clk port skew, shift (ss)  0.398 ns (at most 1.2)
Power at the workload           303.8 mW (clock trees 54.7 mW,
                                SRAMs 133.6 mW assumed)
Static drop VDD, VSS            0.20% (3.66 mV), 0.23% (4.06 mV)
Coverage, lines and branches    100%, 98.6%
Mutants, all and control        28 of 30, 18 of 20 (survivors 11, 26,
                                100, 109)
Routing                         0 of 186,530 nets open, 0 violations
LVS                             532,144 instances, 186,997 nets, clean
DRC                             236 rules, clean (SRAMs as the kit's
                                black boxes, density not checked)
Cell area                       1.678 mm2 (goal 1.55 mm2, open)
==============================  =====================================

The only item that keeps the run from SIGNOFF PASS is the cell area goal,
which tb/pending lists. A release run on this layout would fail that open
item under the release bars, so none was made, and release 1.0 stays the
release.

7. Slew limits
==============

Sections 1 and 3 put the growth of cell area in the placement's slew, load
and fanout repair at the 0.5 ns limit that the constraints held on every
net only for the SRAM address and mask pins. This round holds those pins
to 0.5 ns through their own views and gives the other data nets a limit of
their own, derived in specification section 16.1.

7.1 SRAM pins
-------------

The run-time copies of the SRAM views now rewrite the address and mask
pins' 0.04 ns limit to the views' default of 0.5 ns instead of deleting it
(commit 39b8960), and the sign-off configuration's macro-pin entry, which
held those pins to the constraints' limit, is gone, since it exempts
nothing. ``make sram-slew-probe`` reads every one of the 276 address and
mask pins on the ECO layout with its extracted wires: each carries a
limit of 0.500 ns while the constraints give 1.0 ns to other nets, the one
with the least slack (u_coef_store.u_coef1.u_macro/addr1[4] on the layout
of run ``r12_pads``, in the record run of section 7.5) reads 0.341 ns, and
an edge of 0.8 ns set on it is reported as a violation against 0.500 ns
(slack -0.300 ns). With the
earlier copies, which delete the limit, the same probe fails: every pin is
then held to the constraints' 1.0 ns.

7.2 Census
----------

``make slew-census`` places the scan netlist as the flow does, timing
driven, but keeps none of the placement's own buffering and sizing, and
counts the nets whose worst load slew at ss lies above each limit; it then
repairs slew, load and fanout to each limit on that placement and counts
the area added. Run ``slew_census``, at commit 39b8960 with the release
1.1 netlist (1.342 mm2 of cells and taps after port buffering):

=============  ============  ===========  ==============
Limit at ss    Nets above    Cells added  Area added
=============  ============  ===========  ==============
0.5 ns         20,229        23,008       0.158 mm2
0.75 ns        10,390        12,799       0.087 mm2
1.0 ns         6,399         9,656        0.061 mm2
1.5 ns         2,851         7,445        0.041 mm2
=============  ============  ===========  ==============

Most of the nets above 1.5 ns are high-fanout nets whose synthesis buffers
placement removes, and the fanout (970) and load (1,866) limits alone take
most of the area at 1.5 ns. The census corrects section 1: 20,229 nets, not
about 23,000, lay above 0.5 ns, and repair to 0.5 ns added 23,008 cells.
The limit of 1.0 ns was chosen once from this table and the reasons of
specification section 16.1.

7.3 Layout runs
---------------

Each run built the layout from synthesis to the ECO at eight threads in a
folder of its own. Placed cells, setup buffers and ECO cells are counted as
in section 3; slack is the flow's own on the ECO's extracted wires.

===========  ==============================  ======  ===========  =======  ======  ======  ======
Run          Change                          Place   Placement's  Setup    Placed  ECO     ECO
                                             cells   own repair   buffers  WNS     cells   setup,
                                             (mm2)   (mm2)                 (ns)    (mm2)   hold (ns)
===========  ==============================  ======  ===========  =======  ======  ======  ======
r11_hold     release 1.1 layout, 0.5 ns      1.593   0.270        12,722   +0.309  1.678   +0.177,
             on every net                                                                  +0.135
r12_slew_a   data nets 1.0 ns, clock nets    1.368   0.092        69       +0.158  1.453   +0.314,
             0.5 ns                                                                        +0.149
r12_slew     data nets 1.0 ns, clock nets    1.368   0.092        72       +0.044  1.435   +0.037,
             by the trees' settings                                                        +0.122
r12_margin   as r12_slew, setup repair       1.373   0.092        72       +0.075  1.450   +0.183,
             aims 0.1 ns past the clock                                                    +0.105
===========  ==============================  ======  ===========  =======  ======  ======  ======

The placement's own repair fell from 0.270 to 0.092 mm2 (+21.8% to +7.6%
of the placed cells), setup repair after it resized 19,099 to 22,620 cells
instead of 92,582, and the synthesized netlist itself, at the new limit,
has 117,230 cells instead of 120,911 (synthesized slack -2.992 ns against
-2.589 ns).

In run ``r12_slew_a`` the constraints still held clock nets to 0.5 ns.
The ECO, at 0.42 ns on clock nets, left 15 pins of the designed core_clk
trunk at 0.45 to 0.51 ns: the trunk net core_trunk_2_2_1, which a clkinv_16
drives to six loads, read 0.50 ns at ss, over the 0.5 ns limit, and the
ECO's clock slew repair may not touch the trunk's kept cells. Clock nets are
held by the trees' own slew settings and by the sign-off command's 150 ps
at the clock pins; the constraints therefore set no limit of their own on
them, and run ``r12_slew`` followed. Its placement ended at +0.044 ns and
its ECO layout at +0.037 ns, under release 1.0's sign-off slack of
+0.097 ns, so setup repair after placement now aims 0.1 ns past the clock
(run ``r12_margin``); it stopped at +0.075 ns, where further steps cost
more area than they gained, for 0.005 mm2 more cells, and the ECO layout
reads +0.183 ns.

7.4 Port buffer and clock power
-------------------------------

A whole sign-off run on the layout of run ``r12_margin`` (``make signoff
THREADS=8 SIGNOFF_FLAGS=--record``, run ``signoff_r12_record_a``, from
commit 1102a5d) passed every own step, with the SRAM pins' probe and the
clock, lane and Gray reports among them, and was stopped after 23 minutes
of the command's checks on two findings. An earlier start of the same run
from a folder beside the project had found no locked limits to compare and
was stopped at once.

.. code-block:: text

   FAIL  electrical   18 of 19 items passed
         fail port_buffers: 1 ports meet logic with no buffer or pad
         between: scan_out[15]
   PASS  slack        42 of 42 items passed
   PASS  power        5 of 5 items passed
   PASS  clocks       16 of 16 items passed

scan_out[15] is driven by its scan gate, which stands near the pin, so no
slew repair buffered it, where every other scan output had a repair buffer
by chance. The ECO now buffers an output port driven by a logic cell as it
buffers inputs (commit 2a21e17); on the routed stage of run ``r12_margin``
it buffered scan_out[15] and cfg_rst_n in its first round (run
``r12_port``).

Setup slack was +0.257 ns (func at ss) and hold +0.094 ns (shift at ff),
both above release 1.0's, and power 296.3 mW. The clock trees drew
55.14 mW, over the 55 mW goal: the same tree settings had drawn 54.69 mW on
the layout of run ``r11_hold``, and the new placement gave the trees 57 more
cells. The sign-off command's power check alone (``--only power``) on the
layout of run ``r12_port`` read the same 55.14 mW. By its instance report,
the leaves drew 15.8 mW, the trunk 9.6, the lane's gate copies 8.4, the
gate copies' taps 6.8, the free taps 6.5 and the 462 balance pads 4.4 mW.

Four changes to the designed core_clk tree were tried from the placement of
run ``r12_margin``, each judged at the tree stage first:

============  ==================================  =====================================
Run           Change                              Result
============  ==================================  =====================================
r12_padbuf2   pads of clkbuf_2 in place of        772 pads in place of 462, stopped
              clkbuf_4
r12_tol35     balance tolerance 0.35 ns in place  610 pads and no smaller cells, since
              of 0.3 ns                           every early branch then took a pad;
                                                  stopped
r12_gate20    gate copies of 20 flops in place    1,184 copies in place of 1,190: the
              of 16                               60 um spread bounds them; stopped
r12_gtap8     gate copies' taps of clkbuf_8 in    the tree's sinks 0.22 ns later at the
              place of clkbuf_16                  tree stage (3.844 ns), too near the
                                                  4.0 ns insertion limit; stopped
r12_pads      pads only for branches more than    248 pads, 208 smaller gate copies and
              0.45 ns early (0.35 ns before),     132 smaller taps; 52.15 mW
              the rest slowed by smaller cells
============  ==================================  =====================================

The balance pads a branch whose latest sink is more than the pad gap early
and slows one that is less early with smaller cells, which cost less
power than a pad. With the gap at 0.45 ns (commit 280d51f, run
``r12_pads``) the trees draw 52.15 mW and the block 293.95 mW
(``--only power``), core_clk insertion is 3.664 ns at ss and 1.399 ns at ff,
and its skew 0.551 ns at ss and 0.241 ns at ff, under the 0.6 ns limit
(release 1.0: 0.498 ns). The ECO layout reads setup +0.303 ns and hold
+0.144 ns and holds 1.461 mm2 of cells. A gap of 0.40 ns, built at four
threads (run ``r12_pads40``), kept 348 pads and read a skew of 0.566 ns, so
it was not taken further. Run ``r12_pads`` is the release 1.1 candidate.

=============  ======  ===========  ==============  ==============  =====  ======  =====
Run            ECO     ECO setup,   Insertion at    Skew at ss,     Pads   Power   Clock
               cells   hold (ns)    ss, ff (ns)     ff (ns)                (mW)    (mW)
               (mm2)
=============  ======  ===========  ==============  ==============  =====  ======  =====
r11_hold       1.678   +0.177,      3.650, 1.408    0.436, 0.201    436    303.8   54.7
                       +0.135
r12_port       1.450   +0.183,      3.735, 1.410    0.487, 0.213    462    296.3   55.14
                       +0.105
r12_pads       1.461   +0.303,      3.664, 1.399    0.551, 0.241    248    293.95  52.15
                       +0.144
=============  ======  ===========  ==============  ==============  =====  ======  =====

7.5 Record run
--------------

Run ``signoff_r12_record`` was ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` from a fresh clone of commit 280d51f into an empty
build folder, with HOME set to an empty folder and nothing else running,
from 08:08 to 10:24 (2 h 16 min). It rebuilt the layout of run
``r12_pads`` byte for byte (7_eco.def sha256 55b3abc74a8aeee3), passed
every own step (12 of 12, the SRAM pins' probe among them) and ended as
below.

.. code-block:: text

   PASS  lock, design, size, bench (17 of 17), coverage, structure,
         crossings, equiv, antenna, grid, mutants, placement, parasitics,
         electrical (19 of 19), slack (42 of 42), macros, gatesim, power,
         corners, ir, rtl, exceptions, clocks (16 of 16), constrained, sdc,
         routing (6 of 6), lvs (11 of 11), drc (3 of 3)
   PASS  goals        6 of 6 items passed
   SIGNOFF PASS touba_demod: 29 passed

==============================  =====================================
Figure                          signoff_r12_record
==============================  =====================================
Setup slack, func, shift (ss)   +0.336 ns, +3.450 ns
Hold slack, func, shift (ff)    +0.164 ns, +0.141 ns
Clock slew, typical             134.5 ps, 0 of 20,533 pins over
scan_clk port skew (ss)         0.848 ns (release 1.0: 1.163 ns)
Power at the workload           294.0 mW (clock trees 52.2 mW)
Static drop VDD, VSS            0.20% (3.6 mV), 0.22% (4.0 mV)
Cell area                       1.461 mm2 (goal 1.55 mm2)
Routing                         0 of 150,428 nets open, 0 violations
DRC, LVS                        236 rules clean, 11 of 11
==============================  =====================================

The scan_clk port skew rose from 0.398 ns on the layout of run
``r11_hold`` to 0.848 ns, set by the falling-edge capture flop at the head
of a chain, and stays within release 1.0's 1.163 ns. The record
(runs/signoff.csv) now holds this layout's figures. The release run on
the commit that holds the record has not been made yet.
