=======================================
First full sign-off of the routed block
=======================================

1. Run
======

The sign-off command ran in full (run ``signoff_first_full``, eight cores)
on the ECO layout of run ``rx_trunk``, the first layout of the 58% outline
with the receive capture trunk. It used up to 26 GB. It was stopped after 95
minutes, an hour into the kit's DRC deck (at its li rules), once the second
full run on the fixed layout had started and the two together held 38 of the
47 GB. The DRC, goals, levels and faults checks of this run therefore have
no result. The checks below passed:

::

   PASS  lock, design, bench (17 of 17), size, coverage, crossings (10 of 10)
   PASS  equiv        6 of 6 items passed        note: compared only with scan_en = 0
   PASS  mutants      2 of 2 items passed        4 survivors: 11, 26, 100, 108
   PASS  antenna, grid, parasitics, corners, macros, placement, rtl
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained, sdc, exceptions, routing (6 of 6)

2. Failures and their fixes
===========================

The table gives each failing check, its cause and the fix that the next
layout (run ``lane_delays``, commit b4ff007) carries.

.. list-table::
   :header-rows: 1

   * - Check
     - Lines of the report
     - Cause
     - Fix
   * - structure
     - ``4 unread inputs not listed``: s_axi_araddr[1:0], s_axi_awaddr[1:0]
     - Every register is a 32-bit word, so the byte address bits are ignored.
     - Listed under [[allow]] with that reason.
   * - lvs
     - ``18 cells differ between the GDS and the database:
       u_coef_store.u_coef0.u_macro ... is not at (399.97, 1954.85)``
     - The GDS stream named the SRAM LEFs by relative paths, which the DEF
       reader looked for beside the DEF. It then placed empty stand-ins with
       a warning only, and the macros landed off their places.
     - The stream takes absolute paths, and its log has no warning.
   * - gatesim, power, ir
     - ``BENCH FAIL workload: ... scan_out not low in functional mode``
     - The testbench holds scan_out low with scan_en low, as the RTL ties it,
       but the stitched chains drove scan_out from their last flops. The LLRs
       and reports of the final netlist matched the model.
     - Each scan_out is the last bit of its chain gated by scan_en.
   * - electrical
     - ``slew/func/ss_100C_1v60: 152 pins over; worst clkbuf_0__5836_/A
       1.074 ns (at most 0.5)``
     - The cfg tree's root was driven from the south edge by a delay cell,
       the core root by the mux, and some tree nets were above the limit
       once extracted. Sign-off read slews up to 18% above the flow's own
       timer on the same pins.
     - Roots move towards their drivers, the tree stage and the ECO upsize
       or split a tree net's driver, and the ECO repairs to 0.42 ns.

3. Before the full run
======================

The timing, clock and limit checks alone had run once on the earlier layout
``outline_58pct`` (runs/signoff_timing_first.rst). Their two failures, slew
on the nets that case analysis holds and the clock slew at the capture
flops, were fixed before this run, and the clocks check passed here.
