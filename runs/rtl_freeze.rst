=============
RTL freeze
=============

RTL freeze was declared at commit 408f561, whose RTL had been synthesized
for every layout up to release 1.0 (unchanged since commit 6e3e0f4). The
placed layout of run ``lane_delays`` measured 1.668 mm2 of cells, 0.074 mm2
of taps and 3.230 mm2 for the 13 macros. At the start of placement, after
the scan swap, its 120,857 cells took 1.296 mm2. At 58% starting
utilization (cells, taps and macros over the core) and 1.6:1, these gave
the outline below, on which the floorplan stands.

=====================  ==================  ==================
Figure                 Die                 Core
=====================  ==================  ==================
Width (um)             3,588               3,568
Height (um)            2,250               2,228
Area (mm2)             8.073               7.948
=====================  ==================  ==================

With the freeze, the die-area goal of at most 8.073 mm2 joined the locked
limits (commit 2ebb401). After freeze, an RTL change needs a reason from a
report, a review or a failing test. The changes since are listed below.

=======  ==============================================================
Commit   Change and reason
=======  ==============================================================
5094c5d  Each of the lane's five scale units multiplies by its own copy
         of the reciprocal mantissa, and the SNR loss count takes a
         registered loss flag. The synthesis report put the worst paths
         on the reciprocal's shared nets and on snr_ready into the loss
         counters; the review of a register stage in its place is in
         doc/design_review.rst (L1 to L5).
34a1a24  The configuration's point and energy shadows run on clock gates
         of their own. The sign-off power report put about 10 mW of the
         workload's power in these 2,048 idle flip-flops (design review
         G1, runs/release11.rst, section 4).
271a7b8  The pilot store holds the rows of queued windows, drop markers
         count to 65,535, a cfg reset drops waiting group loads, and no
         asynchronously reset flip-flop feeds a core_clk or cfg_clk
         boundary register. Bench runs long_stall and cfg_reset and
         the netlist check make reset-fanin failed on the RTL before
         it (runs/rtl_repair.rst).
=======  ==============================================================

The bench passed every item after each change, with the pilot-to-LLR
latency at 26 cycles.
