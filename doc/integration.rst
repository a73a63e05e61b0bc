..
   ==========================================================================
   integration.rst : notes for chip integration
   ==========================================================================

================================
Touba-DEMOD integration notes
================================

1. Block
========

``touba_demod`` is one flat hardened block in sky130hd with 13 SRAM macros
of the kit, built with one equalizer lane (NUM_LANES = 1). Its ports,
registers and ordering rules are in the interface document, and its
function in the specification. The layout figures below come from the ECO
layout of commit 54ec6f7 (build/flow/7_eco.def, run ``r14_ports``), the
layout of release 1.2, through ``make eco``, ``make handoff`` and
``make clock-offset``. The layout is built from the flow files of commit
54ec6f7 with the RTL of commit 2d6cfe7, and its core_clk tree is built by
design (specification, section 17). The figures of sign-off timing, power,
static drop and wire length come from the sign-off command's recorded run
``signoff_r14_record``, which rebuilt the same layout from a fresh clone of
commit 54ec6f7. The table gives the make target or run behind each kind of
figure.

Release 1.2 keeps the outline, the pins and the port budgets of release 1.1
(layout of commit 642b496, runs ``r13_split`` and ``signoff_r13_release``)
and of release 1.0 (layout of commit 727d0e3, run ``signoff_release2``).
The figures of the earlier releases are quoted below only where they
differ in a way that the chip must plan for.

===========================  =================================================
Figures                      Made by
===========================  =================================================
pin table (doc/pins.csv)     ``make pin-table`` (scripts/pin_table.py)
clock offset, port timing    ``make clock-offset`` (scripts/clock_offset.tcl),
at the pins                  layout of commit 54ec6f7, reports in
                             build/integration
clock insertion, receive     ``make handoff`` (the reports of
lane timing                  ``make clock-report`` and ``make lane-report``),
                             layout of commit 54ec6f7
timing model, abstract,      ``make handoff``, layout of commit 54ec6f7
hand-off SDC
model arcs at the sign-off   ``make model-arcs`` (scripts/model_arcs.py) on
driver (section 4.5)         the hand-off models
sign-off slack, power,       sign-off run ``signoff_r14_record``, layout of
static drop, wire length     commit 54ec6f7
port and crossing slack      ``make interface-slack``
(sections 4.2 and 5)         (scripts/interface_slack.py) on the timing
                             tables of run ``signoff_r14_record``
===========================  =================================================

The hand-off set is built by ``make handoff`` from the same layout, in
build/handoff. It contains the GDS, the abstract LEF, Liberty timing models
at the slow (ss) and fast (ff) corners, the final netlist with and without
power pins, SPEF at both corners, and the SDC of the functional (func) and
scan shift (shift) modes. The clock, lane and Gray-pointer reports, a check
of each mode's SDC, of the GDS and of each timing model's minimum periods
(section 4.5), and a manifest with checksums (MANIFEST.txt) come with them.

2. Outline and layers
=====================

2.1 Outline
-----------

The outline below is read from the DEF's DIEAREA and rows, and it matches
the specification, section 16.

=====================  ======================  ======================
Figure                 Die                     Core (rows)
=====================  ======================  ======================
Width (um)             3,588.00                3,567.76
Height (um)            2,250.00                2,227.68
Area (mm2)             8.073                   7.948
Lower left (um)        (0, 0)                  (10.12, 10.88)
Upper right (um)       (3,588.00, 2,250.00)    (3,577.88, 2,238.56)
=====================  ======================  ======================

The rows stand 10.12 um inside the west and east edges, 10.88 um inside the
south edge and 11.44 um inside the north edge. No shape of the block lies
outside the outline, so the block asks for no halo of its own.

2.2 Layers
----------

The layers are used as listed below, as read from the layout's DEF. The
wire lengths are counted by the routing check's own rule from the shapes
and the final DEF that run ``signoff_r14_record`` wrote for the layout of
commit 54ec6f7. Signal routing stops at met4, and met5 carries only the
VDD and VSS straps.

=======  ==========================================================  ============
Layer    Use in the block                                            Signal wire
=======  ==========================================================  ============
li1      inside the cells, and the vias down to cell pins only       0
met1     signal routing, supply rails (0.48 um wide, 5.44 um pitch)  2,840 mm
met2     signal routing, north and south pins                        2,264 mm
met3     signal routing, clock trees, east and west pins             2,230 mm
met4     signal routing, clock trees, vertical supply straps         981 mm
         (1.6 um wide, 27.14 um pitch), SRAM supply pins
met5     VDD and VSS straps and pins only (section 8.1)              0
=======  ==========================================================  ============

2.3 Blockages
-------------

The abstract LEF (build/handoff/touba_demod.lef) covers the whole outline
with obstructions on nwell, pwell, li1 and met1 to met5. The chip may
therefore route over the block on no layer, met5 included. It reaches the
signal pins from outside the outline on the pin's own layer, and the
supply only through the met5 pins at the feed points of section 8.2. The
block's internal keep-outs (10 um around every macro, the macro channels
and the receive fence of the specification, section 16) lie under these
obstructions and need nothing from the chip.

Every signal pin carries its antenna figures in the LEF, so the chip's
router can check the nets that end at the block. The exceptions are
s_axi_awaddr[1:0] and s_axi_araddr[1:0], which connect to nothing inside
because every access is word-aligned. In the GDS each pin shape is drawn on
both the pin and the drawing datatype of its layer, so that the chip's
wires end on metal that the rule decks see.

3. Pins
=======

3.1 Pins by side
----------------

The 234 signal pins stand on the four edges as summarized below. Each pin
is a rectangle at the edge, 2.0 um deep into the block, 0.28 um wide on
met2 and 0.30 um wide on met3. Positions are pin centres along the edge.
The per-pin table, with every pin's side, layer, centre and size, is
doc/pins.csv, which ``make pin-table`` writes from the layout's DEF. The
table of the layout of commit 54ec6f7 gives every pin the same side, layer,
centre and size as the tables of release 1.1 (commit 642b496) and release
1.0 (commit 727d0e3), and the die and rows are the same.

======  =====  ===  ===  =====  ========================  ================================
Side    Pins   In   Out  Layer  Span along the edge (um)  Groups
======  =====  ===  ===  =====  ========================  ================================
North   130    70   60   met2   x 588.11 to 3,255.19      AXI4-Lite, 110 pins at x 588.11
                                                          to 1,242.23 (6 um pitch), and
                                                          SNR report, 20 pins at x
                                                          3,065.21 to 3,255.19 (10 um
                                                          pitch)
East    35     1    34   met3   y 955.06 to 1,295.06      LLR stream (10 um pitch)
South   40     24   16   met2   x 92.23 to 3,495.77       clocks, resets and test, 8 pins
                                                          (20 um pitch), and one scan_in
                                                          and scan_out pair under each
                                                          sixteenth of the width
West    29     29   0    met3   y 1,012.86 to 1,237.26    receive lanes (8 um pitch), with
                                                          rx_fclk in the middle at
                                                          y 1,125.06
======  =====  ===  ===  =====  ========================  ================================

3.2 Clock, reset and test pins
------------------------------

The eight control pins of the south edge stand as below (met2, y from 0 to
2.0 um). core_clk and cfg_clk are 20.24 um apart, which helps the chip
match their routes (section 4.2).

===========  ==========  ==================================================
Pin          x (um)      Function
===========  ==========  ==================================================
rx_rst_n     1,723.85    receive domain reset, active low
cfg_rst_n    1,744.09    cfg domain reset, active low
cfg_clk      1,763.87    52 MHz, rising edges aligned with core_clk
core_clk     1,784.11    104 MHz
scan_clk     1,803.89    25 MHz, scan shift only
core_rst_n   1,824.13    core domain reset, active low
test_mode    1,843.91    static, low in functional operation
scan_en      1,864.15    scan shift enable
===========  ==========  ==================================================

4. Clocks
=========

4.1 Clocks at the pins
----------------------

The block takes the four clocks below. The uncertainties are those of the
constraints (constraints/touba_demod_func.sdc and
constraints/touba_demod_shift.sdc) and stay reserved for the clocks' own
jitter. Paths between core_clk and cfg_clk carry the pin offset of section
4.2 in their uncertainty as well. The offsets and windows that the chip may
use are given in sections 4.2 and 4.3.

=========  =========  =============  =====================================================
Clock      Period     Uncertainty,   Requirement at the block pins
                      setup / hold
=========  =========  =============  =====================================================
core_clk   9.615 ns   0.3 / 0.05 ns  chip PLL, rising edge used
cfg_clk    19.23 ns   0.4 / 0.05 ns  rising edges aligned with every other core_clk
                                     rising edge, within the offset of section 4.2
rx_fclk    20.0 ns    0.3 / 0.05 ns  forwarded by the front end, both edges used, routed
                                     with the 28 lanes to meet the window of section 4.3
scan_clk   40.0 ns    0.3 / 0.05 ns  scan shift only (section 7)
=========  =========  =============  =====================================================

4.2 Offset between core_clk and cfg_clk
---------------------------------------

Paths between core_clk and cfg_clk are timed as synchronous, and the block
delays cfg_clk's tree so that its mean arrival at the slow corner matches
core_clk's (flow/cts.tcl). The chip must deliver the two rising edges
aligned at the block pins, and any offset between them uses up slack of the
crossing paths. A cfg_clk edge that comes later than core_clk's costs setup
slack from cfg_clk to core_clk and hold slack from core_clk to cfg_clk. An
earlier one costs hold slack from cfg_clk to core_clk and setup slack from
core_clk to cfg_clk.

The chip may deliver the cfg_clk rising edge at its pin from 0.15 ns before
to 0.25 ns after the core_clk rising edge at its pin (the specification,
section 3.1). The constraints reserve that offset on every crossing path.
Their uncertainty between the two clocks is 0.55 ns of setup in both
directions, 0.30 ns of hold from core_clk to cfg_clk and 0.20 ns of hold
from cfg_clk to core_clk, which is the uncertainty of section 4.1 plus
0.25 ns on the checks that a later cfg_clk edge costs and 0.15 ns on the
checks that an earlier one costs. Hold repair and sign-off therefore keep
the bound.

``make clock-offset`` on the layout of commit 54ec6f7 measures the worst
register-to-register path in each direction at ss and ff, on the layout's
own extracted parasitics. It leaves the offset out of the uncertainty, so
its slack is the offset that the layout allows, and it fails if the layout
allows less than 0.25 ns later or 0.15 ns earlier. The table also gives the
worst crossing path in the timing tables of run ``signoff_r14_record`` on
the same layout, which extracts its own parasitics and keeps the offset in
the uncertainty (``make interface-slack``). Its slack is therefore the
margin beyond the bound.

=====================  ======  =============  =============  ============  ============
Path                   Check   ss,            ff,            ss,           ff,
                               clock-offset,  clock-offset,  sign-off,     sign-off,
                               no offset      no offset      with offset   with offset
=====================  ======  =============  =============  ============  ============
cfg_clk to core_clk    setup   1.626          7.054          1.563         6.856
cfg_clk to core_clk    hold    1.469          0.422          1.290         0.249
core_clk to cfg_clk    setup   3.110          7.244          3.019         7.110
core_clk to cfg_clk    hold    1.727          0.540          1.414         0.278
=====================  ======  =============  =============  ============  ============

The worst paths of ``make clock-offset`` run from the register file into
the core's host read data and shadow registers (u_axi_regs.reg_class to
u_core_config.host_rdata, u_axi_regs.reg_points to u_core_config.sh_point,
u_axi_regs.wr_global to u_core_config.wr_global_q), and from the core's
core_up flag, handshake and host read data back to the AXI slave
(u_core_config.core_up to u_axi_regs.s_axi_rdata and u_axi_regs.host_req,
u_core_config.host_ack and u_core_config.host_rdata to
u_axi_regs.s_axi_rdata). None passes through an SRAM. The offset that the
layout allows is below.

=============================================  ========  ========  ========  ========
Offset of the cfg_clk edge against core_clk's  Bound     ss        ff        Both
=============================================  ========  ========  ========  ========
cfg_clk later, at most                         0.25 ns   1.626 ns  0.540 ns  0.540 ns
cfg_clk earlier, at most                       0.15 ns   1.469 ns  0.422 ns  0.422 ns
=============================================  ========  ========  ========  ========

The layout meets the bound at both corners, with 0.290 ns to spare on the
later side and 0.272 ns on the earlier side. Both of its limits are hold
checks at ff, the later one from core_clk to cfg_clk and the earlier one
from cfg_clk to core_clk. On the extraction of run ``signoff_r14_record``
the same checks keep 0.278 ns beyond the later bound and 0.249 ns beyond
the earlier one. Release 1.1 allowed 0.291 ns earlier and 0.153 ns later,
so a chip planned for release 1.1 that puts the cfg_clk edge more than
0.15 ns early must be checked again. Both bounds are met most easily by
deriving the two clocks from one source and routing them as a matched pair
to the adjacent pins of section 3.2.

4.3 Receive window
------------------

The front end launches a symbol on every rx_fclk edge, and the symbol is
valid at the block pins from 2.0 ns before to 2.0 ns after the next edge,
which samples it (the specification, section 4). The block needs less than
that window. The lane report of the layout of commit 54ec6f7
(``make handoff``, as ``make lane-report`` writes it) gives the worst lane
slack against that 2.0 ns window, so the window that the block needs at its
pins is 2.0 ns less the slack on each side.

======  ==========================  ==========================  ================  ================
Corner  Worst setup slack           Worst hold slack            Valid before the  Valid after the
                                                                edge, needed      edge, needed
======  ==========================  ==========================  ================  ================
ss      0.880 ns (rx_i[11], rising  1.554 ns (rx_q[10],         1.120 ns          0.446 ns
        edge capture)               falling edge capture)
ff      1.517 ns (rx_i[11], rising  1.810 ns (rx_q[10],         0.483 ns          0.190 ns
        edge capture)               falling edge capture)
======  ==========================  ==========================  ================  ================

Between the package pins and the block pins, the chip may therefore shift
any lane against rx_fclk by at most 0.880 ns later or 1.554 ns earlier, on
either edge, out of the 2.0 ns window that the front end guarantees.
Release 1.1 allowed 1.035 ns later, so a chip that was planned for release
1.1 must be checked again against the later bound of 0.880 ns. The data
delay inside the block less the clock's insertion lies between -0.535 and
+0.075 ns at ss and between -0.176 and +0.011 ns at ff, within the -1.0 to
+0.7 ns of the specification, section 17. rx_fclk is asynchronous to the
other clocks, so its phase against them does not matter.

4.4 Clock insertion
-------------------

The core_clk tree is built by design (the specification, section 17). A
root inverter stands beside the clock mux, next to the core_clk pin at the
south edge, and drives a trunk of inverters at the centroids of groups of
sinks of equal count. Taps and leaves of bounded count, and copies of the
clock gates of the equalizer lane and of the configuration's point and
energy shadows for at most 16 gated flip-flops each, end every branch after
the same number of inverters.

The block's reports count clock arrival from an ideal edge at the source,
through the driving cell that the constraints put on every input
(sky130_fd_sc_hd__buf_4). ``make clock-offset`` measures that cell's delay
to the first cell on the clock net as 0.035 to 0.039 ns at ss and 0.014 to
0.015 ns at ff for core_clk, and as 0.142 to 0.157 ns and 0.061 to
0.067 ns for cfg_clk. The difference follows the pins' load, 0.008 pF on
core_clk and 0.043 pF on cfg_clk in the timing model. The insertion figures
below are the late latencies of the clock report on the layout of commit
54ec6f7 (``make handoff``), for the earliest and the latest sink and for
the registers on each interface's port paths.

=========  ======  ======================================  ===========================
Clock      Corner  Late latency, earliest to latest sink   Port registers, mean
                                                           (earliest to latest)
=========  ======  ======================================  ===========================
core_clk   ss      3.265 to 3.846 ns (19,582 flops and     LLR 3.596 (3.528 to 3.674),
                   26 SRAM clock pins)                     SNR 3.506 (3.464 to 3.535)
core_clk   ff      1.206 to 1.439 ns                       LLR 1.378 (1.311 to 1.418),
                                                           SNR 1.352 (1.336 to 1.364)
cfg_clk    ss                                              AXI 3.583 (3.551 to 3.614)
cfg_clk    ff                                              AXI 1.327 (1.313 to 1.347)
rx_fclk    ss      1.738 to 1.872 ns (56 capture flops)
rx_fclk    ff      0.652 to 0.668 ns
=========  ======  ======================================  ===========================

The SRAM clock pins lie between 3.306 and 3.623 ns at ss and between 1.222
and 1.362 ns at ff. The core_clk insertion of 3.846 ns at ss is within the
4.0 ns of the specification, section 17, and the skew of 0.581 ns within
its 0.6 ns.

The chip's tree sees each of the core_clk and cfg_clk pins as one sink. The
port budgets of section 5 count from the mean clock arrival at the block's
registers, and the registers on every interface's port paths stand within
0.25 ns of their own mean. One LLR port register
(u_llr_output.credit_return) is clocked through a clkbuf_1 of its own, which
holds it within that spread. The chip's registers that exchange data with
the block should therefore be clocked at the port registers' latency less
the driving cell, which is 3.56 ns (LLR), 3.47 ns (SNR) and 3.43 ns (AXI) at
ss, and 1.36, 1.34 and 1.26 ns at ff.

4.5 Timing model against the block's timing
-------------------------------------------

The chip's timer reads the Liberty models of ``make handoff``
(build/handoff/touba_demod_ss.lib and touba_demod_ff.lib). ``make
model-arcs`` (scripts/model_arcs.py) reads the model figures below from
them. Their clock tree
arcs (min_clock_tree_path and max_clock_tree_path) are read at the pin
transition that the constraints' driving cell gives at the model's pin
capacitance (core_clk 0.065 ns at ss and 0.026 ns at ff, rx_fclk 0.309 and
0.134 ns). They compare with the block's own reports as follows.

=========  ======  =====================  =====================  ===============
Clock      Corner  Model, earliest and    Block, earliest and    Block less
                   latest (ns)            latest (ns)            model (ns)
=========  ======  =====================  =====================  ===============
core_clk   ss      3.074, 3.627           3.265, 3.846           +0.191, +0.219
core_clk   ff      1.135, 1.356           1.206, 1.439           +0.071, +0.083
rx_fclk    ss      1.434, 1.955           1.738, 1.872           +0.304, -0.083
rx_fclk    ff      0.529, 0.720           0.652, 0.668           +0.123, -0.052
=========  ======  =====================  =====================  ===============

The model gives the nominal delay from the pin, and the block's reports add
the driving cell and the 5% late derate of the constraints. For core_clk
this accounts for the whole difference, since 3.627 x 1.05 + 0.039 = 3.847
ns at ss against the 3.846 ns of the report, and 1.356 x 1.05 + 0.015 =
1.439 ns at ff against 1.439 ns. The rx_fclk rows compare all of rx_fclk's
registers in the model with the capture flops alone in the report, so the
model's range is the wider one at both ends. cfg_clk's model range is
3.172 to 3.341 ns at ss and 1.167 to 1.226 ns at ff.

The minimum period of each clock in a model is the period less the worst
slack of that clock's register paths in the session that writes the model
(flow/views.tcl), so it carries the same reconvergence pessimism removal as
the block's own timing. For core_clk it is 9.438 ns at ss and 3.721 ns at
ff, below the period of 9.615 ns. The hand-off checks the minimum period of
every clock in both models against the clock's period
(scripts/check_handoff_model.py, build/handoff/checks/model_ss.txt and
model_ff.txt), and both checks pass.

The port arcs of the model are compared below with the same figures from
the flat timing of the layout, which ``make clock-offset`` gives for the
worst pin of each interface. Input setup and hold are the time that data
must be valid before and after the capturing edge at the clock pin, and
clock to output counts from the launching edge at the clock pin. Model
figures are read at the transitions of the sign-off driver, with a 0.020 pF
load on outputs. Where two pins are named, the first is the worst pin at ss
and the second at ff.

=========  ===================  ==========================  ======  ======  ======  ======  ======  ======
Interface  Figure               Worst pin                   ss      ss      ss      ff      ff      ff
                                                            model   block   diff.   model   block   diff.
=========  ===================  ==========================  ======  ======  ======  ======  ======  ======
East       input setup          llr_ready                   0.764   1.065   +0.301  0.020   0.320   +0.300
East       input hold           llr_ready                   2.062   2.112   +0.050  0.822   0.871   +0.049
East       clock to out, max    llr_data[11], llr_data[9]   7.305   7.683   +0.378  2.538   2.671   +0.133
East       clock to out, min    llr_data[26]                5.750   5.472   -0.278  2.078   1.977   -0.101
North      input setup          snr_ready                   0.331   0.631   +0.300  -0.093  0.207   +0.300
North      input hold           snr_ready                   2.002   2.051   +0.049  0.853   0.902   +0.049
North      clock to out, max    snr_tag[0]                  5.333   5.614   +0.281  1.943   2.047   +0.104
North      clock to out, min    snr_data[14]                4.715   4.490   -0.225  1.719   1.637   -0.082
AXI        input setup          s_axi_wvalid                1.595   1.998   +0.403  0.399   0.800   +0.401
AXI        input hold           s_axi_araddr[9]             2.126   2.173   +0.047  0.855   0.903   +0.048
AXI        clock to out, max    s_axi_rdata[21]             6.589   6.944   +0.355  2.279   2.402   +0.123
AXI        clock to out, min    s_axi_rvalid                4.889   4.666   -0.223  1.739   1.659   -0.080
=========  ===================  ==========================  ======  ======  ======  ======  ======  ======

The setup and hold arcs differ by the clock uncertainty, which the model
leaves out (0.3 ns of setup on core_clk, 0.4 ns on cfg_clk and 0.05 ns of
hold). No setup or hold arc asks more in the model than in the block. The
clock-to-output arcs are nominal in the model and differ by the 5% derate,
late or early, within 0.03 ns (7.305 x 1.05 = 7.670 ns against
7.683 ns). The chip's timer comes to the block's own figures when it gives
core_clk and cfg_clk at least the uncertainties of section 4.1 and derates
the block's instance by 5%, as the block's constraints do. Without them the
model is optimistic by the differences in the table. The models cover the
func mode only (scan_clk has no arcs), and they leave out exceptions with
-through or -to, which can only make them tighter.

5. Port budgets
===============

The constraints give each interface the budget below, in both directions.
For the synchronous interfaces a budget counts from the mean clock arrival
at the block's registers (section 4.4). The constraints take it from the
sign-off command's helper (at_mean_arrival), which refers each budget to
the register nearest that mean at every corner. On the layout of commit
54ec6f7 the hand-off SDC (``make handoff``) names the registers found at
ss, u_pilot_estimator.rec_last[27] for core_clk,
u_axi_regs.reg_points[270] for cfg_clk and
u_wiener_interp.u_queue.entry_inv[37] for scan_clk. An input
budget of 4.3 ns gives the chip 4.3 ns from that mean to valid data at the
block pin, and the block takes the rest of the period. An output budget of
4.3 ns leaves the chip 4.3 ns from the block pin to its capturing register,
setup included.

================  ====================  ==========  =============  ===========  ===========================
Interface         Pins                  Clock       Input max,     Output max,  Counted from
                                                    min (ns)       min (ns)
================  ====================  ==========  =============  ===========  ===========================
Receive lanes     rx_i, rx_q,           rx_fclk,    8.0, 2.0                    the launching edge at the
                  rx_valid, rx_start,   both edges                              pin (section 4.3)
                  rx_tag
LLR stream        llr_ready, llr_data,  core_clk    4.3, 0.0       4.3, 0.0     mean arrival of core_clk
                  llr_tag, llr_valid
SNR report        snr_ready, snr_data,  core_clk    3.8, 0.0       3.8, 0.0     mean arrival of core_clk
                  snr_tag, snr_valid
AXI4-Lite         s_axi_*               cfg_clk     9.6, 0.0       9.6, 0.0     mean arrival of cfg_clk
Scan, shift mode  scan_in, scan_en,     scan_clk    8.0, 0.0       8.0, 0.0     mean arrival of scan_clk
                  scan_out
Resets            core_rst_n,           none        5.0 from the                the pin, datapath only,
                  cfg_rst_n, rx_rst_n               pin to the                  no hold check
                                                    synchronizer
================  ====================  ==========  =============  ===========  ===========================

The slack that the block kept inside these budgets is below, as the worst
slack at an endpoint whose worst path starts at an input of the interface,
or at an output of it. The figures are those of the timing tables of run
``signoff_r14_record`` on the layout of commit 54ec6f7, as
``make interface-slack`` reads them.

================  =========  ========  ========  =======  =======
Interface         Direction  Setup ss  Setup ff  Hold ss  Hold ff
================  =========  ========  ========  =======  =======
LLR stream        in         0.854     3.699     1.022    0.314
LLR stream        out        0.893     3.636     2.267    0.759
SNR report        in         1.754     4.291     1.075    0.287
SNR report        out        3.502     4.809     1.264    0.389
AXI4-Lite         in         4.238     7.558     0.897    0.238
AXI4-Lite         out        5.717     8.074     1.525    0.474
Receive lanes     in         0.908     1.528     1.543    1.806
Scan, shift mode  in         10.462    11.252    1.194    0.355
Scan, shift mode  out        27.907    30.483    1.338    0.436
================  =========  ========  ========  =======  =======

Hold is the margin that the chip must keep at the block's ports. Every
input with a budget must hold its data until the block's mean clock arrival
(the input minimum of 0.0 ns) at both corners. The block's own hold slack
above that was as little as 0.238 ns in the func mode (s_axi_araddr[9] at
ff) and 0.355 ns in shift (scan_in[11] at ff) in run ``signoff_r14_record`` on
the layout of commit 54ec6f7, and the hand-off SDC check finds no func
hold path below 0.120 ns at ff on its own extraction (``make handoff``).
None of that margin can be lent to the chip. From the clock pin, the block
needs its inputs held 2.112 ns at ss and 0.871 ns at ff after the core_clk
edge (llr_ready), 2.051 and 0.902 ns for snr_ready, and 2.173 and 0.903 ns
after the cfg_clk edge for the AXI inputs (s_axi_araddr[9] at both
corners, ``make clock-offset`` on the layout of commit 54ec6f7). A chip
register that launches into the block meets these when its clock to
output and wire delay are at least as long as its clock comes early
against the block's mean arrival.

On outputs, the block held its data until its mean arrival plus at least
0.389 ns (snr_data[14] at ff) in run ``signoff_r14_record`` on the layout
of commit 54ec6f7. From the clock pin, the outputs of that layout change
no earlier than 5.472 ns at ss and 1.977 ns at ff after the core_clk edge
(llr_data), 4.490 and 1.637 ns for the SNR report, and 4.666 and 1.659 ns
after the cfg_clk edge for the AXI outputs (``make clock-offset``). The
budget counts none of that, so the chip's wire delay to its capturing
register must cover that register's hold time and its skew against the
mean.

6. Resets
=========

6.1 One domain alone
--------------------

Each clock domain has its own asynchronous, active-low reset input. Each
reset alone acts as below (the specification, section 12).

==========  ===============================================  ==================================================
Reset       Resets                                           Effect on the rest of the block
==========  ===============================================  ==================================================
rx_rst_n    receive capture and the FIFO's write side        The core side returns to alignment, ends every
                                                             burst in progress early with its complete slots'
                                                             LLRs and reports, and discards each carrier's
                                                             symbols until its next burst start.
core_rst_n  the whole core domain, so bursts, rings, queued  The FIFO's write side discards symbols until the
            slots, LLRs and reports in flight are lost, and  core side is live. AXI accesses to the SRAM
            the shadows reload from the register file        windows end with SLVERR, register accesses are
                                                             served. A coefficient write already on its way
                                                             ends with SLVERR and leaves its word undefined,
                                                             so the host rewrites the class.
cfg_rst_n   the AXI slave and the register file, and an AXI  The core keeps running on its shadows and loads
            transfer in progress gets no response            nothing until the host writes a group again.
==========  ===============================================  ==================================================

A domain leaves reset at the second rising edge of its own clock after its
pin rises (reset_sync, the specification, section 3.3). The boundary
registers between core_clk and cfg_clk take their reset synchronously,
through a two-stage copy of the pin, at the third rising edge after the
pin falls. A reset must therefore stay low for at least three rising edges
of its own clock, with the clock running. rx_fclk may stop while rx_rst_n is
low, if it runs again for at least three rising edges before rx_rst_n rises.

6.2 Power-up
------------

The three resets need no order. From power-up, every reset must be held low
while all three functional clocks run, for at least three rising edges of
each clock, and test_mode and scan_en must be low. The resets may then be
released in any order. If core_rst_n is released while the cfg domain is
still in reset, the shadows load the register file's reset values, so every
carrier stays disabled until the host configures it. ``make reset-sim``
holds the resets for 20 core_clk cycles, releases rx_rst_n, cfg_rst_n and
core_rst_n in that order 5 core_clk cycles apart, and then resets each
domain alone. None of the 23 control outputs was unknown in any of 442
samples, on the RTL and on the synthesized netlist. The bench's runs
rx_reset, core_reset and cfg_reset passed in run ``signoff_r14_record``.

6.3 First transfer after a reset
--------------------------------

The first cycle in which each port accepts a transfer is below. No port
accepts one while the logic behind it is in reset.

==============  ==================================================================  ============================
Port            First transfer                                                      Source
==============  ==================================================================  ============================
AXI4-Lite       awready, wready and arready rise at the third cfg_clk rising edge   RTL of reset_sync,
                after cfg_rst_n rises, so the first handshake is at the fourth.     sync_2ff, core_config and
                A window access also needs core_up. The slave passes one to the     axi_regs, the specification,
                core from the third cfg_clk rising edge after core_rst_n rises,     sections 12 and 13
                or from the second if that edge is the fourth core_clk rising
                edge after it. A window access that it starts earlier ends with
                SLVERR.
Receive lanes   After rx_rst_n rises, symbols sampled before the 7th rx_fclk        the specification, section
                rising edge are discarded and those from the 12th on are            5.3, the interface document,
                accepted. After core_rst_n rises, symbols sampled before the 14th   section 2
                core_clk rising edge are discarded and those from the 3rd rx_fclk
                rising edge after the 16th core_clk rising edge on are accepted.
                A symbol in between may go either way.
LLR stream,     llr_valid and snr_valid stay low, and llr_ready and snr_ready are   the specification, sections
SNR report      ignored, until the core domain leaves reset. A carrier's first      11.1 and 12
                LLR comes at least one slot after its burst starts.
==============  ==================================================================  ============================

7. Test
=======

In functional operation test_mode and scan_en are low, and scan_out is
held low by its gate. In shift, test_mode and scan_en are high, every
reset is held high, and scan_clk (40.0 ns) clocks every flip-flop through
the clock muxes. test_mode and scan_en are changed only while the clocks
are stopped. Capture is used on the tester but is not a signed-off mode,
and the timing models of section 4.5 do not cover shift. Shift timing at
the chip follows the scan budgets of section 5.

The 16 chains hold all 21,368 flip-flops, as listed in the stitch report
(build/flow/reports/scan_chains.txt). Chain n runs from scan_in[n] to
scan_out[n], and the pins of each pair stand 40.02 um apart on the south
edge. Chain 0 starts on a falling-edge flip-flop (u_rx_capture.fall_q[11]),
so scan_in[0] is taken at the falling edge of scan_clk and the other 15 at
the rising edge. Lockup latches separate the clock domains on chains 0, 1
and 2. ``make scan-sim`` shifted every chain at its length on the netlist
of the layout of commit 54ec6f7 in run ``signoff_r14_record``.

=====  ======  =======  ================  =================
Chain  Flops   Lockups  scan_in x (um)    scan_out x (um)
=====  ======  =======  ================  =================
0      1,335   2        92.23             132.25
1      1,336   1        316.25            356.27
2      1,335   1        540.73            580.75
3      1,336   0        764.75            804.77
4      1,335   0        989.23            1,029.25
5      1,336   0        1,213.25          1,253.27
6      1,335   0        1,437.73          1,477.75
7      1,336   0        1,661.75          1,701.77
8      1,335   0        1,886.23          1,926.25
9      1,336   0        2,110.25          2,150.27
10     1,335   0        2,334.73          2,374.75
11     1,336   0        2,558.75          2,598.77
12     1,335   0        2,783.23          2,823.25
13     1,336   0        3,007.25          3,047.27
14     1,335   0        3,231.73          3,271.75
15     1,336   0        3,455.75          3,495.77
=====  ======  =======  ================  =================

8. Power
========

8.1 Supply pins and grid
------------------------

The block has one supply, VDD and VSS, signed off at 1.60 V (ss), 1.80 V
(typical) and 1.95 V (ff). The SRAMs' vccd1 and vssd1 join the same nets
inside the block. Both supply pins are horizontal met5 straps across the
core, and the grid below them is set in flow/pdn.tcl and flow/settings.tcl.

=======  =====  ==============  ===============================  ==========================================
Net      Layer  Straps          Width and pitch                  Position
=======  =====  ==============  ===============================  ==========================================
VDD      met5   81 (pin)        1.6 um, 27.2 um                  x 10.12 to 3,577.88 um, centres y 38.08 to
                                                                 2,214.08 um
VSS      met5   82 (pin)        1.6 um, 27.2 um                  x 10.12 to 3,577.88 um, centres y 24.48 to
                                                                 2,227.68 um
both     met4   vertical        1.6 um, 27.14 um                 over the core, and down to the SRAMs'
                                                                 met4 supply pins through the met5 straps
both     met1   rails           0.48 um, 5.44 um                 along the cell rows
=======  =====  ==============  ===============================  ==========================================

8.2 Feed points
---------------

The chip feeds the block from a flip-chip bump array of 190.4 um pitch
(seven met5 strap pitches), starting at (95.2, 95.2) um, with VDD and VSS
in alternate columns. Each bump lands on the met5 strap of its net nearest
to its row, which gives 120 VDD points (10 columns from x = 95.2 um, 380.8
um apart) and 108 VSS points (9 columns from x = 285.6 um), in 12 rows.
``make power-sources`` writes the list into the [power] section of
signoff/touba_demod.toml, and the static drop of section 8.4 takes these
points as ideal supplies. The chip's grid must feed the block at these
points, or the block's drop figure does not apply.

8.3 Power at the workload
-------------------------

The sign-off command gives the power below for the layout of commit
54ec6f7, at the typical corner (tt_025C_1v80) in the func mode (run
``signoff_r14_record``). The activity comes from the bench's workload run
(+test=workload) on the final netlist, without cell delays, with every one
of the 560,105 pins annotated. Glitch power is therefore left out.

================================  ==========
Group                             Power
================================  ==========
Clock trees                       52.9 mW
Sequential cells                  75.0 mW
Combinational cells               39.9 mW
SRAM macros                       133.6 mW
Total                             301.4 mW
of which leakage                  0.19 mW
================================  ==========

The clock trees draw 12.4 mW less than on release 1.0's layout (65.3 mW of
326.8 mW). The configuration's point and energy shadows run on clock gates
of their own (specification, section 11.1), the leaves are clkinv_4 cells
(section 17), and a branch that ends at most 0.45 ns early is slowed by a
smaller cell rather than by a balance buffer (flow/settings.tcl). A set of
sinks too large for one leaf is cut into as few near-equal leaves as its
size allows (flow/clock_trunk.tcl). The SRAM
figure rests on the kit's typical view and on 10 mW assumed for each of the
13 macros (the [power] section of signoff/touba_demod.limits.toml), so it
is an estimate (section 9).

8.4 Static drop budget
----------------------

The specification, section 18, limits the static IR drop to 3% per rail
at the workload's power. That limit covers the whole way from the chip's
supply to the block's cells, so the chip's grid and the block share it.
Run ``signoff_r14_record`` measured the block's own share on the layout of
commit 54ec6f7, with ideal supplies at the feed points of section 8.2, at
1.80 V and 301.4 mW.

=====  ===========  ===============  ===============
Rail   Block drop   Limit            Left for the
                                     chip
=====  ===========  ===============  ===============
VDD    0.20%,       3%, 54.0 mV      2.80%, 50.35 mV
       3.65 mV
VSS    0.23%,       3%, 54.0 mV      2.77%, 49.80 mV
       4.20 mV
=====  ===========  ===============  ===============

The block uses at most 0.23% (VSS), so the chip's grid, bumps and package
may drop at most 2.77% (49.80 mV) to the block's feed points on either
rail at the block's 301.4 mW.

9. Estimates
============

The figures below are estimates, and chip integration should carry their
margins.

* Every path that touches an SRAM rests on the kit's typical-only view
  (TT, 1.8 V, 25 C), which the slow and fast corners use with a 10% cell
  derate on the macros against 5% on the cells
  (constraints/touba_demod_common.sdc, the specification, section 15). The
  sign-off run notes that every such path is an estimate, and the timing
  model inherits them. The crossing paths of section 4.2 pass through no
  SRAM.
* SRAM power is the Liberty view's figure with 10 mW assumed for each
  macro, so the power of section 8.3 and the drop of section 8.4 are
  estimates.
* The activity comes from a run without cell delays, so glitch power is
  not included.
* The offset that the layout allows (section 4.2) is measured on the
  layout's own extraction. The extraction of run ``signoff_r14_record``
  leaves up to 0.023 ns less beyond the chip's bound on the worst crossing
  paths, and the bound holds on both.
