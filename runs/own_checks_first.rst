..
   ==========================================================================
   own_checks_first.rst : first runs of the project's own checks
   ==========================================================================

=========================================
First runs of the project's own checks
=========================================

1. Run
======

The checks that the sign-off command does not make were run on the one-lane
placement of the full file list (``build/flow/4_place.def`` with
``NUM_LANES=1``, 16 chains of 1,497 to 1,498 flops) and on its synthesized
netlist. The flow has no clock tree stage yet, so the clock, lane and
Gray-pointer reports were run on a trial tree. The trial read a copy of that
placement and ran the router's tree builder with a skew bound of 0.3 ns and
hold repair at the slow corner, under ``build/reports_try``. Parasitics are
estimated from placement, and the SRAMs are timed from their typical views
with a 10% derate, so every figure of the trial is an estimate.

The make targets and their scripts are listed below.

.. list-table::
   :header-rows: 1

   * - Target
     - Scripts
     - Layout or design
   * - ``clock-report``
     - ``scripts/clock_report.tcl``, ``scripts/layout_timing.tcl``
     - latest DEF with a clock tree, both corners
   * - ``lane-report``
     - ``scripts/lane_report.tcl``
     - latest DEF with a clock tree, both corners
   * - ``gray-report``
     - ``scripts/gray_report.tcl``
     - latest DEF with a clock tree, both corners
   * - ``check-floorplan``
     - ``scripts/check_floorplan.tcl`` (outline and area figures added)
     - placed DEF
   * - ``reset-sim``
     - ``scripts/reset_sim_tb.sv``
     - RTL and synthesized netlist
   * - ``scan-sim``
     - ``scripts/scan_sim_tb.sv``, ``scripts/scan_sim_args.tcl``
     - netlist of the last DEF
   * - ``equiv``
     - ``tools/equiv.sh``, ``tools/equiv_job.yaml.in``
     - netlist of the last DEF against the RTL

2. Results
==========

The results on the placement and the trial tree follow. Times are in ns.

.. list-table::
   :header-rows: 1

   * - Check
     - Limit
     - ss
     - ff
     - Verdict
   * - core_clk insertion (SRAM clock pins and gated branches included)
     - 4.0
     - 6.425
     - 2.430
     - fail at ss
   * - core_clk skew
     - 0.6
     - 0.477
     - 0.193
     - pass
   * - rx_fclk skew at the 56 capture flops
     - 0.5
     - 0.200
     - 0.064
     - pass
   * - Port registers from their mean (east, SNR, AXI)
     - 0.25
     - 0.099
     - 0.023
     - pass
   * - Lane offset, data less clock
     - -1.0 to +0.7
     - -2.548 to -1.513
     - -0.946 to -0.563
     - fail at ss
   * - Lane hold slack, worst
     - 0
     - -0.280
     - 1.108
     - fail at ss
   * - Gray pointer delay, worst of write, read, drop
     - 9.3, 19.7, 19.2
     - 0.921, 1.189, 0.929
     - 0.289, 0.383, 0.291
     - pass
   * - Gray pointer skew, write, read, drop
     - 19.2, 18.4, 19.2
     - 1.095, 1.320, 1.146
     - 0.395, 0.473, 0.412
     - pass

The trial trees are far too deep. The builder put 16 to 17 levels on
core_clk (5.2 to 5.3 ns by its own count) and 6 levels on rx_fclk (2.3 ns),
so the capture flops see 2.6 to 2.8 ns of insertion at ss against about
1.5 ns in the plan. With data delays of 0.25 to 0.86 ns from the pins, every lane then
sits below the -1.0 ns edge of the window, and 51 of the 56 capture flops miss
hold at ss:

::

   lane         edge    setup    hold  data max  data min clk early  clk late  off max  off min
   rx_i[8]      rise    3.215  -0.280     0.278     0.249     2.530     2.797   -2.252   -2.548
   rx_q[3]      fall    2.751   0.166     0.857     0.540     2.370     2.620   -1.513   -2.080
   offset window -1.0 to +0.7 ns, measured -2.548 (rx_i[8] rise) to -1.513 (rx_q[3] fall)

The clock tree stage must therefore bound the core_clk insertion and keep
the capture flops on the first branch of a short rx_fclk tree. The reports
are to be run again on ``5_cts.def`` and on the routed ``6_final.def`` with
its extracted parasitics.

The other checks on the placement and its netlists gave the results below.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Outline and area
     - 3,920 x 2,450 um, 1.600:1, core 9.473 mm2 (macros 3.230, taps 0.099,
       other cells 1.765), utilization 53.8%, passed
   * - Reset simulation, RTL and synthesized netlist
     - 442 samples of 23 control outputs each, none unknown, passed
   * - Scan shift through the 16 chains
     - every chain shifts its 1,497 or 1,498 flops, passed
   * - Crossings (sign-off command, ``--only crossings`` on the placement)
     - 10 of 10 items passed, 2,776 crossings taken by the listed entries
   * - Equivalence of the placed netlist with the RTL
     - refused on this placement, since ten RTL files have changed since its
       synthesis (see below). On the one-lane placement of the run
       place_first_rtl_layers and the RTL it was built from, equivalent
       (exit 0) in about a minute, with 13 macros compared at their pins

3. Each check on a bad input
============================

Each check was run once on an input that it must refuse. The bad inputs
were copies outside the repository.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - What it printed
   * - ``clock-report``
     - the trial tree above
     - ``FAIL core_clk insertion 6.425 ns is over 4.0 ns``
   * - ``lane-report``
     - the trial tree above
     - ``FAIL rx_i[0] rise: hold slack -0.124 ns`` and 106 more
   * - ``gray-report``
     - functional constraints with a clock group between core_clk and
       rx_fclk
     - ``FAIL read pointer: a clock group separates core_clk from rx_fclk``
       and ``no maximum delay bounds the path`` for every bit
   * - ``check-floorplan``
     - the placed DEF with the die raised to 2,600 um
     - ``FAIL outline is 1.508:1, 1.6:1 expected``
   * - ``reset-sim``
     - synthesized netlist whose s_axi_arready flop holds its own value
       and has lost its reset
     - ``reset_sim: s_axi_arready is x`` and ``RESET SIM FAIL: 442 unknown
       control outputs in 442 samples``
   * - ``scan-sim``
     - layout netlist with one scan input tied low, one with scan_out[3]
       and scan_out[4] exchanged, and chain 0 given as opening on a
       rising-edge flop
     - ``chain 2 of 1497 flops: 38 of 65 bits wrong``, chains 3 and 4
       wrong in the second, and chain 0 wrong in the third
   * - ``equiv``
     - placed netlist of place_first_rtl_layers with the inverter that
       drives s_axi_arready turned into a buffer
     - ``Found difference for PO: s_axi_arready``, ``NOT-EQUIVALENT (exit
       1)``

The first equivalence run on this placement compared its netlist with RTL
that had moved on since synthesis. It ran for twelve minutes and reported a
difference at ``u_pilot_store.u_pilot0.u_macro.addr1[7]``, with suspects in
``u_wiener_interp.u_queue``, one of the changed files. The target now
checks every RTL file against the synthesis stamp first and stops on the
first that differs:

::

   equiv: rtl/axi_regs.sv is not the one synthesized in build/synth

A check also fails when it cannot run. The timing reports stop when the
layout, a library or the constraints cannot be read, when a routed layout
comes without parasitics, and when a pin, a path or a bound that they look
for is missing. The simulations pass only on their final PASS line, and the
equivalence check only on exit 0.

4. Open
=======

* The flow has no clock tree stage yet. The clock, lane and Gray-pointer
  reports have run on the trial tree only.
* No routed layout or extracted parasitics exist, so no report has run on
  them.
* The equivalence of the current placement waits for a synthesis of the
  current RTL.
* The shift-mode entry of the crossings and the static test controls are
  listed with reasons and not verified by the command. The Gray coding
  itself is left to the testbench.

5. Route check
==============

The route check (``make route-check``, ``scripts/route_check.py``) judges the
ECO stage, the last routed one, from its summary, limit, antenna and router
reports, its DEF and log, and signoff/pending. Its items and the rule for
pending rows are given in doc/ci.rst.

It was first run on a bad set of inputs outside the repository, made from a
small block (gcd, the open flow's example) placed and routed by the same
programs in the same kit. The set held the following faults:

* the router's checker run again, as the ECO's round 2, after three nand2_1
  cells had been moved by two sites, which gave 52 markers
* the limit report taken after a 0.2 ns slew, 5 fF load and fanout-of-3
  limit had been set on the design
* the antenna report of the routed DEF read with the kit's antenna ratios
  cut from 400 and 75 to 2 and 1
* a summary with a setup WNS of -0.120 ns and a hold WNS of -0.015 ns
* two nets stripped of their wiring in the DEF, and a clkbufkapwr_1 added
  whose KAPWR pin is on no supply net
* a route-stage report with a line that the check does not know, and no
  fast-corner parasitics
* pending rows for hold at -0.010 ns, for fanout at 33 pins, for slew with
  no figure, and for an item that the check does not have

The check failed, as it must:

::

   setup           -0.120 ns       FAIL  (TNS -3.215 ns, 41 failing ends)
   hold            -0.015 ns       FAIL: worse than the -0.01 of route-check-hold
   slew                34 pins     FAIL: the row route-check-slew states no figure
   fanout              29 pins     pending: 33 pins over the limit of 3, on nets that the ECO leaves alone
   eco-drc             52 markers  FAIL  (ECO round 2)
   unrouted             2 nets     FAIL  (of 369 nets, first _002_)
   supply               1 pins     FAIL  (of 877 components, first clkbuf_keep_0/KAPWR)
   FAIL the row route-check-wirelength names no item of this check
   FAIL /tmp/route_bad/reports/route_drc.rpt:1: unparsed line 'total violations 3'
   FAIL /tmp/route_bad/7_eco_fast.spef is missing or empty
   ROUTE CHECK FAIL: 11 failed, 1 pending

Run in the checkout before the ECO stage existed, it failed on each of the
seven missing files. On the block's own ECO layout (``build/flow/7_eco.def``,
no ECO round needed) it passed in 20 s:

.. list-table::
   :header-rows: 1

   * - Item
     - Bad set
     - touba_demod, 7_eco
   * - Setup WNS (ns)
     - -0.120
     - +0.021
   * - Hold WNS (ns)
     - -0.015
     - +0.091
   * - Slew, load and fanout violators
     - 34, 97, 29
     - 0, 0, 0
   * - Antenna nets
     - 262
     - 0
   * - Router markers, route and ECO
     - unreadable, 52
     - 0, 0
   * - Unrouted nets
     - 2 of 369
     - 0 of 187,518
   * - Supply pins on no supply net
     - 1 of 877 components
     - 0 of 535,108 components
   * - Result
     - FAIL, 11 failed, 1 pending
     - PASS, 10 items

Supply pins are judged as the DEF states them, where ``( * VPWR )`` connects
that pin of every component. The check thus finds a supply pin that no supply
net takes, as in the bad set. Whether each rail reaches its cells is left to
the sign-off command's grid and LVS checks, which CI does not run. The
equivalence of the ECO's netlist with the RTL was not run with these checks.
