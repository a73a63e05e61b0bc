=============================================
Cell area from placement to the signed layout
=============================================

1. Run
======

The standard cells of the block take 1.296 mm2 at the start of placement
(build/flow/3_scan.def, after the scan swap) and 1.686 mm2 in the signed
layout (build/flow/7_eco.def, run ``npc_swap``, commit 4f60e44), 30% more.
Both DEFs come from one chain of stages: the floorplan, scan and placement
stages of run ``lane_delays`` and the ECO of run ``npc_swap`` on its routed
stage. Run ``area_growth`` splits both figures by the reason each cell is
there, from the names that the layout program's repairs and the flow's
scripts give to the cells they insert, with the cell sizes of the kit's
merged LEF. Taps, decap and fill are counted apart and the 13 SRAM macros
are left out. The command is::

   python3 scripts/area_classes.py --nets \
       --macro-lef build/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
       --macro-lef build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
       build/flow/3_scan.def build/flow/7_eco.def

Every instance of both DEFs fell into exactly one class, and the classes add
up to the totals, which match the two published figures (1,295,666 and
1,685,665 um2; sign-off recorded 1.68567e+06 um2). The script stops with
exit 1 on an unknown master, an instance that no class takes, a component
count that differs from the DEF's header or classes that do not add up; it
was seen to fail on a copy of 4_place.def with one master renamed to
``sky130_fd_sc_hd__nosuch_1`` and one instance renamed to ``stray_cell10005``.

2. Area by class
================

The table gives each class at the start of placement and in the signed
layout (areas in mm2). A synthesized cell is one whose instance name the
placement-start DEF already holds; cells of rebuilt logic (``remap*``) take
the place of synthesized cells that the setup repair removed.

.. list-table::
   :header-rows: 1

   * - Class
     - Cells, start
     - Area, start
     - Cells, signed
     - Area, signed
     - Growth
   * - Synthesized logic
     - 120,857
     - 1.2957
     - 102,642
     - 1.2012
     - -0.0944
   * - Setup repair, buffers
     - 0
     - 0
     - 32,405
     - 0.1993
     - +0.1993
   * - Setup repair, rebuilt logic
     - 0
     - 0
     - 27,631
     - 0.1585
     - +0.1585
   * - Slew repair
     - 0
     - 0
     - 11,716
     - 0.0735
     - +0.0735
   * - Clock trees (with twins and capture taps)
     - 0
     - 0
     - 2,829
     - 0.0303
     - +0.0303
   * - Hold repair, delay cells
     - 0
     - 0
     - 1,071
     - 0.0102
     - +0.0102
   * - Hold repair, buffers
     - 0
     - 0
     - 1,835
     - 0.0076
     - +0.0076
   * - Capacitance repair
     - 0
     - 0
     - 235
     - 0.0020
     - +0.0020
   * - Port buffers
     - 0
     - 0
     - 181
     - 0.0010
     - +0.0010
   * - Receive lane delays, cfg clock delays
     - 0
     - 0
     - 56, 2
     - 0.0006
     - +0.0006
   * - Tie cells added, fanout, wire length repair
     - 0
     - 0
     - 139, 40, 2
     - 0.0008
     - +0.0008
   * - Antenna repeaters and diodes
     - 0
     - 0
     - 41, 13
     - 0.0004
     - +0.0004
   * - Scan lockups and output gates
     - 0
     - 0
     - 20
     - 0.0002
     - +0.0002
   * - Standard cells
     - 120,857
     - 1.2957
     - 180,858
     - 1.6857
     - +0.3900
   * - Taps, decap, fill (apart)
     - 58,993, 0, 0
     - 0.0738
     - 58,993, 229,234, 57,146
     - 2.7364
     -

Of the 120,857 synthesized cells, 102,642 remain, and sizing took them from
1.1586 to 1.2012 mm2 (+3.7%, 27,422 of them resized). The 18,215 removed
cells took 0.1371 mm2: 1,430 buffers (0.0175 mm2) and 16,785 cells of logic
(0.1196 mm2) that the rebuilt cones replace. Netted this way, the growth of
0.390 mm2 comes from the causes below.

============================================  ========  =======
Cause                                         mm2       Share
============================================  ========  =======
Setup buffers, less synthesized buffers       +0.1818   47%
Slew repair                                   +0.0735   19%
Sizing of the synthesized cells               +0.0427   11%
Rebuilt logic, less the logic it replaced     +0.0389   10%
Clock trees                                   +0.0303   8%
Hold repair                                   +0.0178   5%
Other classes                                 +0.0050   1%
============================================  ========  =======

3. Where and when
=================

The placement stage made nearly all of it. The same script on the stages in
between gives 1.6678 mm2 after placement (4_place.def, 174,756 cells),
1.6721 after the clock trees, 1.6841 routed and 1.6857 after the ECO. The
placement log (build/flow/4_place.log) shows the setup repair starting from
7,088 failing endpoints, the worst of them 4.053 ns late (total -7,261
ns), and ending at +0.245 ns after removing 18,758 buffers, inserting
42,739, resizing 138,055 cells (108,892 up, 29,163 down) and rebuilding
18,073 cones of logic, for +4.4% of area (log excerpt in
tools/log_excerpts.rst, section 1).

The synthesized netlist itself already missed the 9.615 ns period by
2.81 ns with ideal clocks and wires by fanout (total -4,407 ns), on paths of
about 40 cells through the equalizer lane's scale multipliers
(build/synth/results.rpt and timing.rpt). The script follows each repair
cell back through its first input to the synthesized cell or port that
drives it. The equalizer lane, which holds 43% of the synthesized cells,
drives 42% of the setup buffers and 73% of the rebuilt logic:

=========================  =============  =========  ======  ======
Driving unit               Setup buffers  Rebuilt    Slew    Hold
=========================  =============  =========  ======  ======
gen_lane[0].u_eq_lane      13,585         20,055     2,676   298
u_wiener_interp            5,957          4,700      2,193   274
u_core_config              1,394          148        935     1,875
ports                      2,042          1          1,593   3
other units                9,427          2,727      4,319   456
=========================  =============  =========  ======  ======

The nets that the repair cells drive are short. Slew buffers drive nets of
74 um (median) and 192 um at the 90th percentile, and 1,053 of 11,716 span
more than 200 um. Setup buffers drive 59 um and 261 um, 6,580 over 200 um.
On the placed stage (the same command on build/flow/4_place.def), 1,363 of
the 12,895 slew buffers stood on trees from ports, which are mostly the
scan_en tree.

4. Fixable cause
================

No class shows a cause that the layout flow can remove. Hold repair is 5% of
the growth, so hold buffers do not dominate. Slew repair is 19%, and it
works on short nets (a long-net cause would show spans of several hundred
um), and partly on the scan_en tree that sign-off asks for.
Setup repair, with its buffers, rebuilt logic and most of the sizing, is
about two thirds of the growth. Its cause is upstream of layout: the
synthesized netlist leaves 2.8 ns of the equalizer lane's and the
interpolator's paths to placement repair. It can only shrink with a
synthesis that closes more of that slack, or a pipeline stage in those
paths, which the frozen RTL rules out. Neither was tried, so the saving is
unknown.

The layout program also notes that 2,281 synthesized buffers were placed as
they came, but the flow does not remove them before global
placement. That is worth at most the 2,297 synthesized buffers' 0.0283 mm2,
of which the repairs already removed 1,430 (0.0175 mm2).

5. Not checked
==============

The classes rest on the instance names that the layout program gives its
repairs (``rebuffer``, ``remap``, ``load_slew``, ``max_cap``, ``fanout``,
``wire``, ``hold``, ``input``, ``output``, ``antbuf``, ``antload``) and on
the flow's own names. A name that the program changes would leave cells
unclassified, and the script would then stop. The unit of a repair cell
is that of the first synthesized cell found along its first input, so a
cell on a net shared by two units counts once, for one of them. Sizing of
the synthesized cells mixes the setup, slew and hold repairs, which do not
record which of them resized a cell.
