..
   ==========================================================================
   ci.rst : continuous integration and sign-off runs
   ==========================================================================

=======================================
Touba-DEMOD continuous integration
=======================================

1. Landing checks
=================

Every landing of ``touba_demod`` is checked by ``make ci`` from a clean
checkout, through ``.ci/run``. The flow is taken at full size through the
ECO stage, the last routed one, and the steps below run in this order. Every
step runs even when one before it has failed, and the run fails if any step
failed. ``make -n ci`` lists the commands of every step without running them.

================  ==============================================================
Step              What it runs and judges
================  ==============================================================
ci-bench          sign-off command on lock, design, bench, coverage and
                  mutants, into build/signoff_ci_bench
ci-flow           synthesis and every layout stage to build/flow/7_eco.def
                  (``make eco``)
reset-fanin       asynchronously reset flip-flops in the fan-in of the
                  core_clk and cfg_clk boundary registers of the synthesized
                  netlist (specification section 3.3), which fails on any
check-floorplan   outline, utilization, macros, pins and scan chains of the
                  placed DEF
ci-early          sign-off command with ``--early`` on build/flow/4_place.def,
                  which holds the constraints of both modes to their limits
                  and fails on an unconstrained endpoint or an exception that
                  matches nothing, into build/signoff_ci_early
route-check       the routed layout's reports (section 2)
ci-equiv          equivalence of the netlist of build/flow/7_eco.def with the
                  RTL (``make equiv``)
================  ==============================================================

An open item of the sign-off command passes only as a row of tb/pending,
the one list of open items that the command and the project's own checks
read.
The equivalence step is given the ECO's DEF by name, so that a layout that
stopped early fails it instead of leaving an older netlist to be proved.

2. Route check
==============

``make route-check`` runs ``scripts/route_check.py`` on the reports that the
last flow run wrote, and starts no stage. Each item below prints its figure on
one line, and any miss fails the check.

=============  ========================================  =====================
Item           Figure and source                         Passes at
=============  ========================================  =====================
setup          worst setup slack over both modes and     0 ns or more
               corners, reports/7_eco_summary.txt
hold           worst hold slack, same file               0 ns or more
slew           pins over their slew limit,               0
               reports/7_eco_electrical.rpt
capacitance    pins over their load limit, same file     0
fanout         pins over their fanout limit, same file   0
antennas       nets with a violated pin,                 0
               reports/eco_antennas.rpt
route-drc      router markers after detailed routing,    0
               reports/route_drc.rpt
eco-drc        router markers of the ECO's last round,   0
               reports/eco_drc_N.rpt
unrouted       nets of two or more connections with no   0
               routed wiring in 7_eco.def
supply         supply pins of components (LEF USE        0
               POWER or GROUND) on no supply net of
               7_eco.def
=============  ========================================  =====================

The last round N is read from the ``eco: round`` lines of build/flow/7_eco.log,
since reports of earlier runs with more rounds may remain in the folder.
Markers are counted as the flow counts them, one for each ``violation type``
line. A DEF names a supply connection either for one component or for every
component at once (``( * VPWR )``), and both are taken.

A missing report, parasitics file or DEF section, a line that the script does
not recognize and a component master that no LEF gives each fail the check,
and none of them can be pending.

3. Open items of the route check
================================

A miss passes only where tb/pending has a row keyed
``route-check-ITEM`` whose reason states the figure, as the first number in
the text. The miss then passes while its figure is no worse than the stated
one, for example::

    route-check-hold    -0.020 ns at ff, on the rx_fclk capture flops

The check fails on a row whose item has no miss, on a row that names no item
of the check, and on a row that states no figure.

4. Sign-off run
===============

``make signoff`` builds everything from a clean checkout and then judges it.
Its steps run in the order below, every one of them after a failure too, and
the target fails if any failed. The timing reports and the layout netlist are
held to build/flow/7_eco.def, so that none of them falls back on an older
stage.

================  ==============================================================
Step              What it runs
================  ==============================================================
signoff-layout    synthesis, every layout stage and build/flow/7_eco.gds
reset-fanin       section 1
clock-report      clock trees at ss and ff
lane-report       receive lane offsets at ss and ff
gray-report       Gray-pointer delay and skew at ss and ff
clock-offset      the cfg_clk offset against core_clk that the layout allows
                  at ss and ff, at least 0.25 ns later and 0.15 ns earlier,
                  and the port timing at the pins
sram-slew-probe   the SRAM address and mask pins' 0.5 ns slew limit, and a
                  slow edge on one of them
reset-sim         reset simulation of the RTL and the synthesized netlist
scan-sim          scan shift through every chain of the layout netlist
equiv             equivalence of the layout netlist with the RTL
check-floorplan   the placed DEF against the floorplan
route-check       section 2
handoff           the hand-off set in build/handoff, with its manifest and the
                  check of each timing model's minimum periods
signoff-full      the sign-off command in full, into build/signoff_full, with
                  SIGNOFF_FLAGS (--release for the release bars, or --record
                  to renew runs/signoff.csv, never both)
================  ==============================================================
