..
   ==========================================================================
   integration.rst : notes for chip integration
   ==========================================================================

================================
Touba-DEMOD integration notes
================================

1. Block
========

``touba_demod`` is one flat hardened block with 13 SRAM macros of the kit,
built with one equalizer lane (NUM_LANES = 1, section 2 of the
specification). Its ports, registers and ordering rules are in
doc/interface.rst. The hand-off views are built by ``make views`` from the
committed sources: GDS, LEF, Liberty at the slow and fast corners, the final
netlist, SPEF at both corners, and the SDC of both modes.

2. Outline
==========

The die is 3,588 um by 2,250 um (8.073 mm2), with its core 3,568 um by
2,228 um and its pins on met2 (north and south) and met3 (east and west).
Signals use met1 to met4 inside the block, and met5 carries only the
supply straps, so the chip may route over the block on met5 only where it
leaves those straps alone.

3. Clocks
=========

The block needs the four clocks below at its south edge, except rx_fclk,
which enters on the west edge among the receive lanes.

=========  ==========  ===========================================================
Clock      Period      Integration rule
=========  ==========  ===========================================================
core_clk   9.615 ns    chip PLL; the block's tree starts at its pin
cfg_clk    19.23 ns    from the chip clock generator, rising edges aligned with
                       core_clk at the block pins; paths between the two are
                       timed, so the chip must deliver them with a skew that the
                       block's 0.3 ns setup uncertainty covers
rx_fclk    20.0 ns     forwarded by the front end; routed from the package pin to
                       the west edge as a clock, matched to the 28 lanes
scan_clk   40.0 ns     test controller, shift only
=========  ==========  ===========================================================

4. Resets and test
==================

core_rst_n, cfg_rst_n and rx_rst_n are asynchronous, active low, and
synchronized inside the block. They may be asserted in any order; the effect
of each alone is given in section 12 of the specification. A reset pulse
should last at least two cycles of its clock. test_mode and scan_en are low
in functional operation. In shift, test_mode and scan_en are high, every
reset is held high, and scan_clk clocks all 16 chains.

5. Receive interface timing
===========================

At the block pins each symbol must be valid from 2.0 ns before to 2.0 ns
after the rx_fclk edge that samples it, for both edges. The package and
chip routing of the lanes and of rx_fclk must be matched so that this holds
at the block pins; the block's own port-to-flip-flop budget is in section 17
of the specification.

6. Power
========

The block's grid uses met4 and met5, with met5 for power only. The chip
feeds it from a bump array of 190.4 um pitch, VDD and VSS in alternate
columns, each bump landing on a met5 strap of its net. The feed points that
the drop analysis takes are listed under [power] in the sign-off
configuration. The static IR drop limit of 3% per rail
applies to the block's own grid, so the chip's drop to the block's pins
comes on top and must be budgeted at chip level.

7. Memories
===========

The SRAM macros have a typical-corner view only. The block's timing at the
slow and fast corners uses that view with a 10% derate, so figures that
involve SRAM pins are estimates.
