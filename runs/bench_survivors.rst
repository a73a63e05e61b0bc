..
   ==========================================================================
   bench_survivors.rst : testbench answers to four surviving mutants
   ==========================================================================

============================================
Testbench answers to four surviving mutants
============================================

1. Survivors
============

The sign-off command's mutant check on the RTL of commit 854260c met both
bars and left the four survivors below. Each was read for the behaviour it
changes at the ports and held against the specification and the interface
document.

====  ==========================  ========================================  ==============
No.   Place                       Change                                    Outcome
====  ==========================  ========================================  ==============
11    rtl/core_config.sv:97       class strobe no longer edge-detected      left, no rule
26    rtl/rx_capture.sv:23        rise capture register never reset         left, no rule
100   rtl/coef_store.sv:109       coefficient request stage never reset     left, no rule
108   rtl/axi_regs.sv:167         coefficient write not refused while       caught by
                                  core_up is low                            core_reset
====  ==========================  ========================================  ==============

2. Write taken in reset (108)
=============================

The slave refuses a coefficient write while core_up is low. Without that
term it raises the request instead, answers SLVERR one cfg_clk cycle later
when it still sees core_up low, and leaves the request with the core for
the two core_clk edges in between. If the core is out of reset at either
edge, it carries out a write that the host is told has failed.

The rule broken is that of specification section 12: window accesses in
reset end with SLVERR and a core-side window access is refused. A refused
coefficient write is not performed (section 11.2), and the Touba-DEMOD
interface document (section 4.3) gives the same SLVERR. The first testbench
run record (runs/bench_first.rst, section 2) counted this mutant among the
boundary cases. A write whose address and data are taken while core_rst_n
is still low lies inside the reset, so no boundary is involved.

The core_reset run now writes coefficient word 300 (class 2, which no
carrier selects) with its case-file value before the reset. In reset it
writes the complement and waits at the port for the address and data
handshake. core_rst_n then rises one core_clk period and 2.9 ns after that
edge, so the handshake falls on the last cfg_clk edge before the rise and
the slave answers on the next one, before the release. The write must end
with SLVERR, and the word must read back unchanged after the reset. The
window read in the first cfg_clk cycle after the release keeps its timing.

3. Survivors left
=================

No rule of the specification separates the three mutants below from the
design, so they stay survivors.

* 11. The CLASS_SEL strobe lasts one cfg_clk cycle, that is two core_clk
  cycles, and the mutant copies CLASS_SEL into the core shadow in both
  instead of the first. The register file changes only on cfg_clk edges,
  so both copies take the same value. The slave serves a second CLASS_SEL
  write no sooner than three cfg_clk cycles after the first, so the strobes
  never run together. No port can show the second copy.
* 26. The rising-edge capture register goes on sampling while rx_rst_n
  holds the receive domain in reset. The FIFO's write side takes no word
  until its live flag rises four rx_fclk cycles after the release (section
  5.3). The register has been loaded on every rising edge since the
  release by then, so a word that can be written holds only symbols sampled
  after it, and those sampled before the 7th rising edge are discarded
  anyway.
* 100. The coefficient store's request stage is not cleared by a core
  reset, so a host write whose SRAM cycle comes on the first core_clk edge
  after core_rst_n falls is still carried out. Section 12 gives a write cut
  by a core reset SLVERR and does not say whether its word is written. A
  scan of the cut point, made on a scratch copy of the core_reset run and
  not kept, shows that the design itself writes the word with SLVERR when
  the reset falls a little later. A check could separate the two only by
  a cycle that the specification does not give.

The scan counts core_clk edges from the cfg_clk edge on which the slave
takes the cut write's address and data (edge 0). The reset falls 1.3 ns
after the edge named.

==========  ====================  ====================
Edge        Design                Mutant 100
==========  ====================  ====================
0 to 3      SLVERR, unchanged     SLVERR, unchanged
4           SLVERR, unchanged     SLVERR, written
5 and 6     SLVERR, written       SLVERR, written
7 to 12     OKAY, written         OKAY, written
==========  ====================  ====================

4. Results
==========

The design passes every run through the sign-off command
(``signoff run signoff/touba_demod.toml -j 4 --only design,bench``)::

    PASS  design       14 of 14 items passed, 4 s
    PASS  bench        17 of 17 items passed, 43 s

The eleven runs take 6.3 s together, of which core_reset takes 0.46 s. Each
mutant was applied to a scratch copy of the RTL and the bench built with
Verilator from the file list of tb/files.f. The core_reset run prints, on
the design and with mutant 108::

    54430.515 ns core_rst_n released, first accepted rising edge at 54481.003 ns
    BENCH PASS

    54574.740 ns ERROR read 24b0: ef04edce, expected 10fb1231 (mask ffffffff)
    BENCH FAIL core_reset: 1 errors, first: read 24b0: ef04edce, expected 10fb1231 (mask ffffffff)

The core_reset outcomes are the same with the simulator's state started at
all ones and at random (``+verilator+rand+reset+1`` and ``+2``).

======  =================  ==================================
No.     Before             After
======  =================  ==================================
11      survived           survived, all eleven runs pass
26      survived           survived, all eleven runs pass
100     survived           survived, all eleven runs pass
108     survived           core_reset fails, ten runs pass
======  =================  ==================================

The full mutant check was not run again, so the new count against the bars
is not yet seen. The mutants were applied by hand as the check describes
them, not through the check's own mutated netlist.

5. Draw on the release 1.1 RTL
==============================

The sign-off run ``signoff_r11_record`` (runs/release11.rst, section 6)
drew its mutants from the RTL of commit 34a1a24 and caught 28 of 30 and
18 of 20, above the bars of 26 and 14. The survivors are 11 and 26, as
before, 100, as before, and a new one:

======  ===============================================================
No.     Change
======  ===============================================================
109     rtl/wiener_interp_loader.sv:117, the saturation test
        ``window_age[c] != 7'h7f`` stuck at 0, so a carrier's window
        age stops counting between window closes
======  ===============================================================

The loader's RTL is release 1.0's; the new draw follows from the changed
units elsewhere. By the code, with the age frozen a carrier's window stays
fresh for the anchor poll past its age limit, and no run of the bench
tells the two apart. This reason was read from the code and not shown by a
run. The testbench is locked, so no run was added; the survivor stays
listed here and in the README.

6. Draw on the repaired RTL
===========================

The record run ``signoff_r13_record`` drew its mutants from the RTL of
commit 271a7b8 and passed both bars. Three mutants survived.

======  ===============================================================
No.     Change
======  ===============================================================
11      rtl/core_config.sv:115, the class strobe no longer edge-detected
        (survivor 11 of the earlier draws)
90      rtl/pilot_estimator.sv:537, ``~hold_any[c]`` stuck at 0 in
        store_room, so a carrier with nothing held is still refused
        when its pointer stands 119 to 127 rows past a stale window
        start
102     rtl/coef_store.sv:110, host_valid never reset (survivor 100 of
        the earlier draws, renumbered)
======  ===============================================================

Survivor 90 was answered by long_stall part E (commits a0b24f5 and
88a7f61). Part E sends, on each carrier in turn with nothing queued, 13
groups of 11 one-block bursts and a one-slot burst, and allows no data slot
to drop. The check mutates one carrier index at a time, so the first form
of part E, on carrier 1 alone, left the mutant alive in the record run. A
copy of the mutant on each carrier, built as the check builds the bench,
now fails with ``carrier K burst N slot 0: slot dropped`` for K = 0 to 3.
In the release run ``signoff_r13_release`` the check's own draw caught it:
29 of 30 and 19 of 20, with 11 and 102 left.

Survivor 102 changes nothing that the specification defines. While
core_rst_n is low, h_valid is held low by the same reset, and a reset lasts
at least three clock edges with the clock running, so host_valid clears at
the first edge in reset. A coefficient write cut by the reset may or may
not reach its word (specification section 12), so the one cycle in which
the two designs differ is covered by that rule.

7. Draw on the release 1.2 RTL
==============================

The check's draw on the RTL of commit 2d6cfe7 (``make ci-bench`` at commit
a537a0a) passed both bars with 28 of 30 and 17 of 20. Five mutants
survived.

======  ===============================================================
No.     Change
======  ===============================================================
11      rtl/core_config.sv:115, the class strobe no longer edge-detected
        (section 6)
26      rtl/rx_capture.sv:23, the rising-edge capture register never
        reset
90      rtl/pilot_estimator.sv:614, ``~hold_any[c]`` stuck at 0 in
        store_room (survivor 90 of section 6, at its new line)
94      rtl/pilot_estimator.sv:490, the record's next-burst row taken
        from the cut burst's as soon as one follows, rather than once
        the record's last close is out
103     rtl/coef_store.sv:110, host_valid never reset (survivor 102 of
        section 6, renumbered)
======  ===============================================================

Survivor 90 came back because one-block bursts now give their rows back,
so part E no longer moves the pointer 12 rows a group. It is answered by
long_stall part G: a 200-slot burst under llr_ready low for 108 slot
times. The ten held slots drain before the pointer passes 118
rows, and no block is lost, so after the stall only the cap may refuse a
slot. The mutant then judges room from the rows of slot 0's window, which
was already released, and fails with ``carrier 1 burst 1761 slot 119:
dropped with 9 admitted slots outstanding`` (slots 119 to 126 refused).
The check builds the bench with two-state logic. In the four-state
simulator the mutant already failed the earlier bench at 55.7 us, because
it reads held rows from queue entries not yet written, so the stall length
was chosen on a two-state build: the mutant passes at stalls of 96 and 100
slot times and fails at 104, 108 and 112.

Part G first ran on carrier 1 alone (commit e10bfeb), and the first release
run ``signoff_r14_release_a`` still listed the mutant as a survivor,
because the check mutates one carrier index at a time, as in section 6.
Part G now runs on carriers 0 to 3 in turn (commit bd4ea23). A two-state
copy of the mutant on each carrier alone fails as below, and the check's own
draw (``make ci-bench`` at commit 7806a7b) then caught it: 28 of 30 and 18
of 20, with 11, 26, 94 and 103 left.

=======  ======================================================================
Carrier  First failure of long_stall
=======  ======================================================================
0        carrier 0 burst 1761 slot 119: dropped with 9 admitted slots outstanding
1        carrier 1 burst 1762 slot 127: dropped outside the llr_ready low time
2        carrier 2 burst 1763 slot 119: dropped with 9 admitted slots outstanding
3        carrier 3 burst 1764 slot 127: dropped outside the llr_ready low time
=======  ======================================================================

Survivor 94 changes nothing that the specification defines. A burst end
can come while the closes of the one before are still out only when the
burst is cut right after its first pilot block, since a one-slot burst
lasts longer than the closes take. The cut burst's slot is in progress and
dropped (specification 6.3), so the burst admits no slot and the burst
after it begins at the cut burst's own row (specification 7.4), which is
the row that the record already named. The two rows are therefore always
equal. A scratch probe compared them in every cycle in which the mutant
loads the record's row: equal 271 times and different none over the 12
runs, and none over a scratch case in which all four carriers took one to
three cut bursts while their burst-end closes were out.

Survivor 26 changes nothing that the specification defines. The capture
registers and the FIFO's write side share the receive reset. After its
release, the write side's live flag needs four rx_fclk edges and the
core's live flag its own synchronizer before any word is written, and by
then the rising-edge register has been loaded from the pins on every edge.
Every written word therefore holds only symbols sampled after the release,
as specification section 5.3 requires. The rx_reset run now sends carrier 1
symbols, with a start on every rising edge, from the fall of rx_rst_n to
the resume edge (commit b83b438), so a start taken in or just after reset
would open a burst. This is stimulus rather than a check that the old bench
lacked: no fault was found that only it catches.

Survivors 11 and 103 are those of section 6.
