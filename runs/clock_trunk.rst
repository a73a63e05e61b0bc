=====================================
Designed core_clk tree
=====================================

1. Cause
========

The tree builder's core_clk tree branches in two at every level, so its
18,709 sinks sat behind 12 to 13 inverter stages, and the signed layout
(commit 4f60e44, run signoff_fourth_full) read an insertion of 4.665 ns at
ss against the 4.0 ns limit. Two hand-built trunks had been tried before
(runs/cts_tree_choice.rst), each with the builder making the trees below a
grid of taps, and both spread the sinks over more than 1.8 ns.

2. Fix
======

The flow option CTS_TRUNK builds the whole core_clk tree from the placed
sinks (flow/clock_trunk.tcl, flow/clock_trunk_balance.tcl, specification
section 17). Recursive bisection by count gives groups of equal load. A
root beside the mux and clkinv_16 cells at the group centroids form the
trunk, and bounded taps and leaves replace the builder's local trees. The
lane's one clock gate, which stood ahead of a tree of 4,409 flops, became
one copy for each set of at most 18 gated flops. A balance step on the
estimated wires then pads or downsizes the branches that end early.

3. Runs
=======

Each row below is one run of the tree stage from the placement of the
signed layout, in a scratch folder, followed where shown by routing and the
ECO. Figures are from make clock-report at ss, on the placement estimate
for the tree stage and on extracted wires after routing.

=====  =================================================  ===========  =========  ============
Run    Change                                             Stage        Insertion  Skew
                                                                       (ns)       (ns)
=====  =================================================  ===========  =========  ============
1      trunk to 229 taps, builder's trees below them      tree         4.969      1.345
2      no builder inverters ahead of the mux, cells of    tree         4.151      1.359
       long nets split
3      own taps and leaves below depth 6, no builder      tree         4.064      1.137
4      leaves and taps bounded by spread                  tree         3.851      0.992
5      first balance                                      ECO          3.573      0.758
6      balance over every sink, gate copies on buffer     routed       3.751      0.454
       taps
7      clkinv_8 taps, fanout of 6                         ECO          3.772      0.545
8      gate copies of at most 8 flops, leaf slew held     ECO          3.718      0.498
       to 0.20 ns at ss (make eco, commit 727d0e3)
=====  =================================================  ===========  =========  ============

In run 1 the builder still put a tree of up to seven levels below the taps,
and two inverters on the pin's net ahead of the mux. In run 3 the leaves of
sparse groups spread over up to 600 um of wire (0.73 ns slew at a flop). The
first balance judged the gated flops at their gate's clock pin, and kept
buffers whose input net had lost its estimated wire, so run 5 still spread
over 0.758 ns. Run 6 met the clock report but left the nets from the
depth-6 cells to eight clkinv_16 taps at 0.45 ns of slew, over the ECO's
0.42 ns, on nets that the repairs may not touch. Run 7 met both, and the
sign-off command's checks of its layout passed but for one (structure,
equiv, crossings, antenna, placement, rtl, parasitics, electrical, slack,
corners, exceptions, constrained, sdc; routing was stopped after 50
minutes). Its clocks check read a slew of 196 ps at the typical corner, over
150 ps, at 1,825 of 20,473 clock pins, all behind copies of the lane's gate:

.. code-block:: text

   fail slew/func/tt_025C_1v80: 195.95 ps (at most 150),
        gen_lane[0].u_eq_lane.gen_metric[5].u_metric.gain_high[0]$_DFF_P_/CLK; 1825 of 20473 pins over

A sdlclkp_4 drives 0.41 ns of slew into 0.09 pF at ss, against 0.27 ns for
a clkinv_8 into 0.16 pF, so a copy drove up to 16 flops too slowly. Run 8
gives each copy at most 8 flops within 60 um, and keeps the balance from
downsizing a leaf or copy past 0.20 ns of slew at ss.

A balance on the extracted wires inside the ECO was also tried on run 6.
It took four to five minutes a round and judged a mixture of both modes'
arrivals, so it was taken out; the ECO's own clock balance stays.

4. Result
=========

Run 8 is the flow's default and the layout of release 1.0. Its clock report
passes at both corners, as do the lane and Gray reports:

.. code-block:: text

   insertion, latest sink              3.718 ns  u_core_config.sh_energy[259]$_DFFE_PP0P_/CLK
   earliest sink                       3.220 ns  u_wiener_interp.u_window.estimate[520]$_DFFE_PP_/CLK
   skew                                0.498 ns  (limit 0.60)
   insertion (ff)                      1.433 ns, skew 0.219 ns
   port registers from their mean      east 0.097, snr 0.118, axi 0.034 ns

The ECO ended with setup +0.044 ns and hold +0.099 ns in the flow's own
timing, and the design area grew from 4,989,348 to 5,010,637 um2 (0.4%),
mostly the balance's clkbuf_4 cells and hold buffers.

The project's own proof (make equiv) gave no answer on run 7's netlist with
the copies in, in three settings of the checker, so the netlist copy now
takes each copy back into its gate once its enable, test enable and clock
are traced to the gate's own nets (tools/README.rst). The proof of run 7
was then EQUIVALENT in 77 s. The sign-off command's own equiv check proved
run 7's netlist with the copies in.

Runs 1 to 7 ran in scratch folders at four and six threads. make eco at
eight threads rebuilt run 7's ECO layout byte for byte, and built run 8.
