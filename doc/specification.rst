..
   ==========================================================================
   specification.rst : Touba-DEMOD block specification
   ==========================================================================

===========================================
Touba-DEMOD burst demodulator specification
===========================================

1. Design
=========

Touba-DEMOD is the forward-link burst demodulator of a vehicular satellite
terminal chip. It receives timing-recovered 16QAM and 32APSK symbols from the
RF front-end chip over a source-synchronous DDR interface, estimates the
channel from the pilot block that opens every slot, interpolates the estimates
with a Wiener filter, equalizes and demaps every data symbol to 6-bit LLRs for
the decoder, and reports a per-burst SNR for adaptive coding. The block is one
flat hardened level, ``touba_demod``, in sky130hd at 104 MHz, with 13 SRAM
macros of the kit.

Up to four carriers are time-multiplexed on the interface, symbol by symbol,
each symbol tagged with its carrier. A burst of a carrier is a whole number of
slots. Every slot is 128 symbols long and opens with a block of 4 pilot
symbols, followed by 124 data symbols.

The data flow, west to east, is:

1. ``rx_capture`` samples the 28 receive lanes on both edges of ``rx_fclk`` and
   pairs two symbols into one word.
2. ``rx_fifo`` carries the words into the ``core_clk`` domain through an
   8-entry FIFO with Gray-coded pointers.
3. ``slot_framer`` unpacks one symbol a cycle, counts slot positions per
   carrier, sends pilots to the estimator and stores data symbols in the
   carrier's ring in the symbol buffer.
4. ``pilot_estimator`` derotates and averages each pilot block to one channel
   estimate, tracks the noise variance and its reciprocal, and closes the
   interpolation window of the slot eight slots back.
5. ``wiener_interp`` computes 16 anchors per slot from the 16 estimates of its
   window, interpolates one channel value per data symbol, reads the symbols
   back from the ring, and issues them to the lanes.
6. ``eq_lane`` (one or two) demaps a symbol to five LLRs in two cycles.
7. ``llr_output`` queues the LLR words for the decoder.
8. ``snr_reporter`` reports the SNR of every finished burst.
9. ``axi_regs`` is the host's AXI4-Lite slave on ``cfg_clk``.

2. Parameters and sizes
=======================

The fixed sizes of the design are listed below.

=====================================  ===========
Quantity                               Value
=====================================  ===========
Carriers                               4
Symbols per slot                       128
Pilot symbols per slot                 4
Data symbols per slot                  124
Anchors per slot (one every 8 data)    16
Taps per anchor                        16
Coefficient classes                    5
Slots per burst                        1 to 256
Symbol buffer entries                  4,096
Pilot estimates kept per carrier       128
Crossing FIFO entries (2 symbols)      8
LLR output queue words                 32
=====================================  ===========

``NUM_LANES`` sets the number of equalizer lanes (1 or 2). It is the sizing
parameter of the block and is read by the host from the capability register.
It is set to the value whose synthesized cell count comes nearest 90,000
cells: the first synthesis of the full RTL gave 180,387 cells with two lanes
and 139,138 with one (runs/place_first_rtl.rst), so the block is built with
one lane. With one lane the block demaps at most 52 Msym/s, and the interface
is then limited to two carriers and 50 Msym/s in total, which means at most
128 valid symbols in any 256 consecutive rx_fclk edges (2.56 us). Within that
window the symbols may come on consecutive edges. The window is one slot at
50 Msym/s, so bunched symbols never run further ahead of an even rate than
the spare slot of section 6.4.

The plan sized the block at about 88,000 cells with two lanes (plan column
of runs/place_first_rtl.rst). The planned size is now the synthesized count
of the current RTL (commit 2d6cfe7), the RTL of release 1.2, at
``NUM_LANES`` = 1, 120,196 cells, which is the netlist of its layout
(``make synth``, build/synth/unit_cells.txt). Release 1.0's RTL gave
120,870. The total counts the standard cells and the 13 SRAM macros, and it
includes the registers that synthesis keeps by name for the sign-off
comparison with the RTL. The counts by unit are given below beside the
plan.

=================================  ==================  ===========  ========
Unit                               Plan                Synthesized  Flops
=================================  ==================  ===========  ========
rx_capture                         1,000               56           56
rx_fifo                            1,000               1,591        590
slot_framer                        1,000               1,518        302
pilot_estimator                    6,000               11,075       2,352
wiener_interp                      12,000              35,067       6,949
symbol_buffer (8 macros)           2,500               2,066        559
eq_lane                            27,000 each         49,466       4,476
llr_output                         1,500               3,356        1,073
snr_reporter                       3,000               2,609        529
axi_regs                           5,000               4,240        1,235
core_config                        (in axi_regs)       6,808        2,781
pilot and coef stores (5 macros)   none                937          456
top, resets and clock muxes        500                 1,407        10
Total                              88,000 (2 lanes)    120,196      21,368
=================================  ==================  ===========  ========

The plan was short in three places. The interpolator holds 6,949 flops for
its anchor ring, window and queue and came to 2.9 times its share. One
lane, with its metric cross products and minimum search, is 83% over the
27,000 planned for each lane, so two lanes no longer fit the budget. The
core configuration (the core-clock shadows of the host settings, the point
energies and the host's window accesses), which the plan counted inside the
5,000 of the register slave, takes 6,808 cells of its own.

3. Clocks, modes and resets
===========================

3.1 Clocks
----------

The block has four clock inputs. The clock names are the SDC clock names.

=========  =========  ===============================  =============================
Clock      Period     Relation                         Logic
=========  =========  ===============================  =============================
core_clk   9.615 ns   main                             framer to LLR output, SNR,
                                                       all SRAMs, FIFO read side
cfg_clk    19.23 ns   2:1 with core_clk, rising edges  AXI4-Lite slave and register
                      aligned, timed synchronously     file
rx_fclk    20.0 ns    asynchronous, both edges used    capture, FIFO write side
scan_clk   40.0 ns    scan shift only                  every flip-flop in shift
=========  =========  ===============================  =============================

Setup uncertainty is 0.3 ns on core_clk, rx_fclk and scan_clk and 0.4 ns on
cfg_clk. Hold uncertainty is 0.05 ns. The chip may deliver the cfg_clk edge
up to 0.25 ns after or 0.15 ns before the core_clk edge at the pins, so the
paths between the two clocks carry that offset in addition: 0.55 ns of setup
uncertainty in both directions, and 0.30 ns of hold uncertainty from
core_clk to cfg_clk and 0.20 ns from cfg_clk to core_clk.

3.2 Modes
---------

Two modes are signed off. In ``func``, test_mode and scan_en are low. In
``shift``, test_mode and scan_en are high, and each functional clock is
replaced by scan_clk through the clock mux in the ``clock_mux`` wrapper
(instances ``u_core_clk_mux``, ``u_cfg_clk_mux`` and ``u_rx_clk_mux``). The
clock gates (``clock_gate`` wrapper around sky130_fd_sc_hd__sdlclkp) pass the
clock while scan_en is high. Capture mode is used on the tester but is not a
signed-off mode.

3.3 Resets
----------

Each clock domain has its own active-low asynchronous reset input:
core_rst_n, cfg_rst_n and rx_rst_n. The ``reset_sync`` wrapper asserts its
output with the input and releases it on the second rising edge of the
domain's clock after the input rises. It passes the input straight through
while test_mode is high. A domain is said to be in reset from the fall of its
input to that release.

Signals that one of the synchronous pair core_clk and cfg_clk samples from
the other come straight from boundary registers. Boundary registers are
reset synchronously, by a copy of their own domain's reset passed through a
``sync_2ff`` synchronizer. A reset of one domain therefore changes what the
other domain samples only at a clock edge, two cycles after the reset input
falls. The boundary registers are listed in section 13.

No flip-flop with an asynchronous reset lies in the combinational fan-in of
a boundary register. The AXI channel flags and state, the core's window
access flag and the done flags of the two stores take the same synchronous
copy as the boundary registers they feed. The core's status sources, which
reset with core_rst_n, pass through a register without reset before their
boundary copy. Only the AXI ready and response outputs keep the
asynchronous reset, so that they fall with the reset input, and the readies
rise only once the synchronous copy has released as well.

The effect of a reset of one domain alone is given in section 12.

4. Receive capture
==================

Each symbol is 28 bits wide on the pins: rx_i[11:0], rx_q[11:0] (two's
complement), rx_valid, rx_start and rx_tag[1:0]. The front end launches one
symbol on every edge of rx_fclk, and it is valid at the block pins from 2.0 ns
before to 2.0 ns after the following edge. The block samples it on that
following edge: a symbol launched on a falling edge is captured on the next
rising edge, and a symbol launched on a rising edge on the next falling edge.

``rx_capture`` holds 28 rising-edge and 28 falling-edge capture flip-flops.
A symbol captured on a rising edge and the symbol captured on the falling edge
that follows form one FIFO word, and the word is offered to the FIFO at the
next rising edge. The word holds the earlier symbol in bits 27:0 and the
later in bits 55:28. Within each half, bits 11:0 are I, bits 23:12 are Q,
bit 24 is valid, bit 25 is start and bits 27:26 are the carrier tag. A word
is written when either of its symbols has valid set.

5. Crossing FIFO
================

5.1 Structure
-------------

``rx_fifo`` stores 8 words in flip-flops written on rx_fclk. The write and
read pointers are 4-bit binary counters (3 address bits and a wrap bit) with
registered Gray copies. Each Gray pointer crosses through a ``sync_2ff``
synchronizer, followed on the receiving side by one more register before it
is compared, so that the synchronized pointer always lags a live flag (5.3) by
at least one cycle. The FIFO is full on the write side when the write pointer
and the synchronized read pointer differ by 8. The read side holds one output
register, which loads the oldest word when it is empty or taken.

A word written on rx_fclk rising edge W reaches the output register on the
fourth core_clk rising edge after W (the first edge after W counts as one).
The framer takes one word every two cycles, so the read pointer advances at
most once every 19.23 ns, and the write pointer at most once every 20.0 ns.

A word offered while the FIFO is full is dropped, and an 8-bit drop counter in
the rx_fclk domain counts it. The counter is kept in Gray code and crosses to
core_clk through ``sync_2ff``, where it is decoded for the host (RX_DROPS).

5.2 Depth
---------

The front end cannot be stalled and the framer never stalls the FIFO, so the
FIFO depth only has to cover the pointer round trip. From a write to the
moment the write side sees that word's slot free again:

=========================================================  ============
Step                                                        Time
=========================================================  ============
write pointer to the first stage (delay bound, 5.4)         9.3 ns
three core_clk stages and the read (worst phase)            38.5 ns
read pointer to the first stage (delay bound, 5.4)          19.7 ns
three rx_fclk stages (worst phase)                          60.0 ns
total                                                       127.5 ns
=========================================================  ============

In 127.5 ns the writer fills at most 7 words (one per 20.0 ns, rounded up),
so 8 entries never fill while the reader keeps pace. The reader drains a word
every 19.23 ns against one written every 20.0 ns.

5.3 Pair reset
--------------

Each side of the FIFO is reset asynchronously only by its own domain's reset,
and learns of the other side's reset through a live flag. The rule is that a
live flag always changes no later than the pointer it guards, because the
flag crosses through two stages and the pointer through three.

The write side keeps a flag ``rx_live``. It is cleared by the receive reset,
and set four rx_fclk cycles after the receive domain leaves reset. The write
side writes only while rx_live is set and the synchronized ``core_live`` flag
is set. While core_live is clear the write pointer holds and symbols are
discarded without counting.

The read side has two states. In ALIGN, entered at core reset and whenever
the synchronized rx_live is clear, the read pointer is loaded with the
synchronized write pointer every cycle, the output register is emptied, and
``core_live`` is clear. The read side moves to ACTIVE when it has spent at
least 12 cycles in ALIGN and the synchronized rx_live is set. In ACTIVE,
core_live is set and words are read. A move from ACTIVE to ALIGN pulses
``rx_restart`` to the framer. The read side learns of a receive reset
through the synchronizer, so it may still read one word written before that
reset, in the two core_clk cycles before rx_restart. No other word held in
the FIFO before either reset is read after it.

The live flags cross through synchronizers, so the moment the receive port
starts to accept symbols after a reset is known only within a window. After
rx_rst_n rises, symbols sampled before the 7th rising edge of rx_fclk are
discarded, and symbols sampled from the 12th rising edge on are accepted,
while core_clk runs. After core_rst_n rises, symbols sampled before the 14th
core_clk rising edge are discarded, and symbols sampled from the 3rd rx_fclk
rising edge after the 16th core_clk rising edge on are accepted. A symbol
sampled inside the window is either discarded or accepted, together with the
symbol that shares its FIFO word, and every symbol after the first accepted
one is accepted.

5.4 Crossing bounds
-------------------

Each bit of a Gray pointer may change only once per update interval. The
synchronizer's first stage must never see two successive updates at once, so
the bit-to-bit skew from the launch flip-flops to the first stage must stay
below the update interval less the launch clock's setup uncertainty and the
first stage's capture window, taken as 0.5 ns (setup and hold of the
synchronizer flip-flop at the slow corner, rounded up). The delay bound is
the one that the depth calculation of 5.2 assumes. Each bound is constrained
as a datapath-only maximum delay (set_max_delay -ignore_clock_latency, with
the hold check removed on the same paths), and no false path or clock group
covers the crossing, as the reference document Bounded Delay Constraints
(CDC Signoff Methodology) recommends. The skew is not an SDC check; the
project's Gray-pointer bound report measures it at the slow and fast corners.

The bounds of every crossing are listed below.

=====================  =========  ========  ========  ====================================
Crossing               Update     Delay     Skew      Reason for the delay bound
                       interval   bound     bound
=====================  =========  ========  ========  ====================================
write pointer,         20.0 ns    9.3 ns    19.2 ns   one core_clk period less its setup
rx_fclk to core_clk                                   uncertainty, as counted in 5.2
read pointer,          19.23 ns   19.7 ns   18.4 ns   one rx_fclk period less its setup
core_clk to rx_fclk                                   uncertainty, as counted in 5.2
drop counter,          20.0 ns    19.2 ns   19.2 ns   the host reads a copy, so only the
rx_fclk to core_clk                                   skew rule binds
rx_live,               per reset  4.5 ns    one bit   half a core_clk period less
rx_fclk to core_clk                                   uncertainty, so the flag leads a
                                                      pointer change made on the same edge
core_live,             per reset  9.7 ns    one bit   half an rx_fclk period less
core_clk to rx_fclk                                   uncertainty, by the same argument
FIFO storage,          20.0 ns    18.9 ns   none      a word is read no earlier than the
rx_fclk to core_clk                                   third core_clk edge after its pointer
                                                      update: two core periods less
                                                      uncertainty
reset inputs           static     5.0 ns    none      asynchronous inputs into the reset
                                                      synchronizers
=====================  =========  ========  ========  ====================================

Gray coding keeps one bit changing per step, including the wrap, because the
pointers count through all 16 codes (Gray Code Across Clock Domains,
Build a Pointer Crossing).

6. Framing and rings
====================

6.1 Positions
-------------

``slot_framer`` takes one FIFO word every two cycles and passes on its valid
symbols one a cycle, earlier symbol first. Symbols with valid clear are
skipped and do not advance any position. For each carrier it keeps a burst
flag, a slot index within the burst (0 to 255) and a position within the slot
(0 to 127).

A symbol with start set, of a carrier that is enabled, begins a burst of that
carrier at slot 0, position 0. A start of a disabled carrier, and every symbol
of a carrier that is not in a burst, is discarded. Positions 0 to 3 are pilot
symbols, 0 to 3 in order, and positions 4 to 127 are data symbols 0 to 123.
After position 127 the slot index advances.

6.2 Burst end
-------------

A burst has the length in slots given by the carrier's BURST_LEN (0 means
256). It ends normally after position 127 of its last slot. It ends early
when a start of the same carrier arrives before that, and when the FIFO
restarts (rx_restart). At an early end, the slot in progress is dropped if
its pilot block was complete, and otherwise forgotten along with its partial
pilot block. The framer then reports the end to the estimator with the number
of complete pilot blocks ``L``, and the burst flag clears. A start that ends
a burst early also begins the next one.

6.3 Rings and admission
-----------------------

The symbol buffer holds one ring per enabled carrier. Rings are allocated in
carrier order among the enabled carriers: one carrier gets 4,096 entries, two
get 2,048 each, three or four get 1,024 each. The allocation changes only
when the global configuration loads (section 11), which happens only while
every carrier is idle, and it then empties every ring.

A slot is admitted at its first data symbol when the carrier has fewer than
10 admitted slots that the interpolator has not finished draining, and when
the pilot store can serve the slot's window (7.4). Each data
symbol of an admitted slot is written to the ring if the ring has a free
entry. If it has none, the slot is aborted: the ring's write pointer returns
to the slot's first entry and the rest of the slot is discarded. A slot that
is not admitted, or aborted, is dropped. Dropping is always of a whole slot.
Each dropped slot increments the carrier's 16-bit SLOT_DROPS counter, which
wraps. The data of a slot is never overwritten before it is read.

The cap of 10 slots equals the depth of the interpolator's queue of closed
slots (8.1). At a burst end every admitted slot of the carrier closes at
once, so a smaller queue could overflow. Without backpressure a carrier
holds 9 admitted slots: the one draining and the eight behind the block that
closed its window.

6.4 Longest llr_ready low time
------------------------------

Slot k of a carrier must leave the drain before the first data symbol of
slot k + 10 reaches the framer, or slot k + 10 is refused at the cap of 10
(6.3). With 1,024-entry rings the ring fills first, and each data symbol
needs a free entry. The table gives the longest time llr_ready may stay low
without a drop, counted from a cycle in which llr_valid is low, with evenly
spaced symbols at the interface peak. It is the time allowed less the
drain's own time for the slot, plus the cycles that the drain keeps running
after llr_ready falls. The figures are derived as follows.

- The window of slot k closes when the framer takes pilot 3 of slot k + 8,
  and the first data symbol of slot k + 10 reaches the framer 257 symbols
  later, which is at least 534 cycles at 50 Msym/s, 267 at 100 Msym/s and
  1,069 at 25 Msym/s.
- The drain issues the slot's first item 11 cycles after the framer takes
  that pilot symbol, and the framer's count of admitted slots drops 3 cycles
  after the slot's last item.
- The last of the slot's 124 items follows the first by 248 cycles with one
  lane and 126 with two, because the second symbol waits for the slot's
  second anchor.
- When the windows of two carriers close together, one lane issues the last
  item of the second slot 498 cycles after the first item of the first.
- From a cycle with llr_valid low, the drain issues on its credits (32 less
  the items in the lanes) and resumes 2 cycles after llr_ready rises, so the
  low time exceeds the drain's delay by 49 cycles with one lane and 17 with
  two.
- With 1,024-entry rings the 32 spare entries last 133 cycles at 25 Msym/s,
  and the six symbols that the drain reads ahead of each carrier cover its
  time after the close.

The figures of each case are listed below, in core_clk cycles.

=====  ========  ==========  ==============  =======  =====  =======  ==========================
Lanes  Carriers  Rate each   Ring            Allowed  Drain  Run-on   Longest llr_ready low time
=====  ========  ==========  ==============  =======  =====  =======  ==========================
1      1         50 Msym/s   4,096 (cap 10)  534      262    49       321 cycles (3.09 us)
1      2         25 Msym/s   2,048 (cap 10)  1,069    512    49       606 cycles (5.83 us)
2      1         100 Msym/s  4,096 (cap 10)  267      140    17       144 cycles (1.38 us)
2      4         25 Msym/s   1,024           133      0      17       150 cycles (1.44 us)
=====  ========  ==========  ==============  =======  =====  =======  ==========================

With the one lane that the block is built with, the binding case is one
carrier at 50 Msym/s. Symbols bunched as section 2 allows can bring the
first data symbol of slot k + 10 to 513 rx_fclk edges after pilot 3 of slot
k + 8, one cycle earlier, so the specification's figure is 320 core_clk
cycles. With two lanes and evenly spaced symbols it would be 144 cycles.

7. Pilot estimation
===================

7.1 Estimate
------------

The known pilot pattern is P0 = 1+j, P1 = -1+j, P2 = -1-j, P3 = 1-j. With
Pk = ak + j bk, each pilot symbol yk = (yi, yq) is derotated to

   dk = (yi ak + yq bk) + j (yq ak - yi bk)

and the block estimate is E = d0 + d1 + d2 + d3, kept as two 16-bit signed
values (Ei, Eq). E equals 8 times the channel gain h of that block, because
each Pk has energy 2. No rounding is involved.

7.2 Residual and noise variance
-------------------------------

The residual of each pilot symbol is formed from the block estimate, per
component, with arithmetic shifts:

   ek = (8 yk - E Pk) >>> 3,  where E Pk = (Ei ak - Eq bk) + j (Ei bk + Eq ak)

The block noise power is Nblk = (sum over k of eik^2 + eqk^2) >> 2, a 28-bit
unsigned value. The carrier's noise variance V (28 bits unsigned) is set to
Nblk at the first pilot block of a burst and otherwise updated as

   V = V - (V >> 3) + (Nblk >> 3)

7.3 Reciprocal
--------------

The reciprocal of V is kept as a mantissa and an exponent. With V taken as 1
when it is 0, ``msb`` is the position of the leading one of V (0 to 27), and
``idx`` is the 6 bits below the leading one (filled with zeros on the right
when msb is below 6). Then

   inv = floor(2^19 / (64 + idx))     (14 bits, 4,128 to 8,192)

and 1/V is close to inv x 2^-(13 + msb).

7.4 Window close
----------------

The estimates of a carrier are written to the pilot store in arrival order,
at the carrier's 7-bit write pointer, which a core reset clears and every
pilot block advances by one, so that the blocks of a burst lie in
consecutive rows. At a burst end of L blocks the rows that no admitted slot
needs are taken back. The window of slot n ends at block min(n + 8, L - 1).
If none of slots max(0, L - 8) to L - 1, which close at the end, was
admitted, the next burst's first block is written at the row after the last
block of the burst's newest admitted window, and if the burst admitted no
slot at all, at the burst's own first row. Otherwise it follows the burst's
last block. A burst uses rows only for blocks that its admitted slots need:
with no slot refused or aborted, at most one more than it admitted, and none
if it admitted no slot, as with a burst of one pilot block. With each
burst-end close the estimator names the row where the carrier's next burst
begins, so that the interpolator reads that burst's blocks 0 to 7 from it
while it waits for the burst.

A queued slot whose window is not yet in the interpolator's window registers
reads it from the pilot store later (8.2), however long the drain waits. The
rows from the first block of the oldest such window to the last block of the
newest queued slot are therefore held. A block whose row is held is not
written, but its pointer still advances, so a held window keeps the
estimates of its close whatever follows. A block that is not written is
lost, and no admitted slot may need it. A slot n is therefore admitted (6.3)
only when the last min(n, 7) + 1 blocks that the carrier completed were all
written, and when at least 10 rows from the write pointer on lie outside the
held rows, that is, when the pointer lies at most 118 rows after the first
held row, so that its own block and the 8 after it are written. The count of
written blocks is taken with one to spare, because the slot's own block may
not be written yet when its first data symbol arrives.

While llr_ready stays low no longer than 6.4 allows, the pilot store refuses
no slot, however many pilot blocks arrive. A window is held only until its
slot reaches the interpolator's window registers, before the slot leaves
the drain, and until then at most 9 later slots of the carrier are admitted
(6.4). From the held window's first row, the pointer then passes at most 8
rows of that window up to its own block, a row for each later admitted slot,
one more row for each burst with an admitted slot (at most 10) and the first
row of a burst in progress that has admitted none yet: 28 rows at most,
fewer than 118, and every one of them written.

After a longer stall the cap of 10 refuses the carrier's slots. Bursts that
end in that time give back their rows, but a burst that goes on through the
stall uses a row for each of its blocks. Once such a burst has run 118 rows
past the first held row, its slots are refused by the pilot store too, until
8 written blocks follow the release of the held rows after the stall.

When the block index m within the burst is 8 or more,
the window of slot m - 8 closes with that estimate. At a burst end with L complete pilot blocks, the
windows of slots max(0, L - 8) to L - 1 close in order, one a cycle at most.

At each close the estimator passes to the interpolator: the carrier, the slot
index n, the last usable block index (n + 8 at a normal close, L - 1 at a
burst end), the store pointer of that last block, the newest estimate, whether slot n was dropped, the
reciprocal (inv and msb) of the carrier's V at that moment, and the class
that the carrier's core shadow selects at that moment. These values stay
with the slot until its last symbol is demapped, so LLRs do not depend on
stalls or on later pilot blocks. V at a close is the value after the closing
block's update; at a burst end it is the value after the last block.

8. Interpolation and drain
==========================

8.1 Slot queue
--------------

The interpolator keeps, for each carrier, a queue of up to 10 closed admitted
slots in slot order, and a count of dropped slots that follow the last one
queued. A close of a dropped slot adds to that count. A close of an admitted
slot takes the count as the number of drop markers to emit before it, and
clears it. When the queue is empty, pending drops are emitted at once. The
count and the number of markers owed to each queued slot are 16 bits, like
SLOT_DROPS. They saturate at 65,535, and a dropped slot that finds the count
at 65,535 gives no marker; that takes a stall of at least 5.2 ms at 50 Msym/s,
when every dropped slot is a burst of one pilot block.

8.2 Window
----------

The window of slot n is the 16 estimates W0 to W15 of blocks
bj = clamp(n - 7 + j, 0, last) for j = 0 to 15, where last is the slot's last
usable block index. Block bj lies in the pilot store at pointer
(p_last - (last - bj)) mod 128, where p_last is the pointer of block last.
The newest estimate arrives with the close and is not read back from the
pilot store in the cycle it is written. When slot n follows slot n - 1 of the same
carrier and both closed normally, the window shifts by one estimate.

8.3 Anchors
-----------

The taps of class c, anchor a (0 to 15), tap j (0 to 15) are 16-bit signed
values in Q1.15, two a coefficient word (8.5). Anchor a of slot n is, per
component I and Q,

   Ha = sat16((sum over j of w[c][a][j] Wj + 2^14) >>> 15)

where sat16 saturates to -32,768 .. 32,767. Like E, Ha is 8 times the
channel gain.

8.4 Interpolation
-----------------

Data symbol d (0 to 123) of the slot lies in anchor group a = d >> 3 with
offset f = d & 7. Its channel value is, per component,

   H(d) = Ha + (((Ha+1 - Ha) f) >>> 3)    for a < 15
   H(d) = H15                              for a = 15

No saturation is needed, because H(d) lies between Ha and Ha+1. A symbol with
f = 0 needs only Ha.

8.5 Coefficient store
---------------------

The five classes take 640 words: class c, anchor a and word m (0 to 7) is
word 128 c + 8 a + m of the host's coefficient window, with tap 2m in bits
15:0 and tap 2m + 1 in bits 31:16. Each class is striped across the three
macros, so that three words of one anchor are read in one cycle: word m is in
macro (m mod 3) at row 48 c + 3 a + (m div 3). An anchor takes three reads
(rows 3a, 3a + 1 and 3a + 2 of the class; the third read uses two words).

8.6 Drain
---------

The drain serves the carriers symbol by symbol. In each cycle it may issue
one item to the lanes: a data symbol of the slot at the head of a carrier's
queue, or a drop marker. It picks, among the carriers that have an item ready,
the one whose ring has the fewest free entries, the lowest carrier index on a
tie, so that every carrier drains at least as fast as it fills. A symbol is
ready when its channel value can be formed (anchor a, and anchor a + 1 when
f is not 0 and a < 15). Symbols of one carrier are issued in order, with the
slot's reciprocal and the carrier's modulation. With two lanes, items go to
lane 0 and lane 1 alternately. With one lane, an item is issued at most every
second cycle. The drain issues only while the output queue has a free place
for every item in flight (credits).

When the last symbol of a slot is issued, the slot leaves the queue, its class
stops being busy, and the framer's count of admitted slots drops by one.

9. Equalizer lanes
==================

9.1 Constellations
------------------

The host loads two constellation tables of 32 points: table 0 for 16QAM
(points 0 to 15 used) and table 1 for 32APSK (all 32 used). Point k has an
8-bit signed I and Q coordinate (Sik, Sqk), where 128 stands for 1.0, and
its label is k, with bit b of k giving LLR b. The core computes each point's
energy Ek = Sik^2 + Sqk^2 when the tables load.

9.2 Metrics
-----------

For a data symbol y = (yi, yq) with channel value H = (Hi, Hq), the lane forms

   zi = yi Hi + yq Hq,    zq = yq Hi - yi Hq       (conjugate multiply)
   zsi = zi >>> 12,       zsq = zq >>> 12
   G  = (Hi^2 + Hq^2) >> 16
   Mk = G Ek - 128 (zsi Sik + zsq Sqk)             for every used point k

Mk is 16 times \|y - h xk\|^2 less \|y\|^2, where xk = Sk / 128 and h = H / 8.
Half of the points are taken in each of the symbol's two cycles.

9.3 LLRs
--------

For each label bit b (0 to 3 for 16QAM, 0 to 4 for 32APSK), with min0 and
min1 the smallest Mk over the used points whose bit b is 0 and 1:

   Db   = min1 - min0
   Dt   = Db >>> 8
   LLRb = sat6((Dt inv + 2^(7 + msb)) >>> (8 + msb))

where sat6 saturates to -32 .. 31. LLRb is the max-log LLR in steps of 0.5,
positive when bit b = 0 is the more likely, scaled by the slot's reciprocal
of V (section 7.3). For 16QAM, LLR 4 is 0. The LLR word holds LLR b in bits
6b + 5 to 6b.

A drop marker passes through the lane unchanged and leaves it as a marker.
Each lane finishes one item every two cycles and has a fixed latency. It is
clock-gated when it holds no item.

10. Outputs
===========

10.1 LLR stream
---------------

``llr_output`` merges the lanes' results in issue order into a 32-word queue
and presents the head on llr_data, llr_tag and llr_valid, with the usual
valid/ready rule: a word moves when llr_valid and llr_ready are both high at
a core_clk rising edge, and a presented word does not change until it moves.
llr_tag[1:0] is the carrier and llr_tag[2] marks a drop marker. A data word
holds the five LLRs. A drop marker stands for one whole dropped slot, in that
slot's place in the carrier's stream, and its llr_data is 0. Each admitted
slot gives exactly 124 data words. Words of one carrier are in symbol order.
The order between carriers is free.

10.2 SNR report
---------------

``snr_reporter`` accumulates, per carrier and burst, S = sum of
((Ei^2 + Eq^2) >> 6) and N = sum of Nblk over the burst's pilot blocks, and at
the burst end reports

   SNR = sat16(((log2q(S) - log2q(N)) x 771 + 128) >>> 8)

in dB, Q8.8. log2q(x) is 0 for x = 0 and otherwise 256 msb(x) + T[idx], where
msb(x) is the position of the leading one, idx the 6 bits below it (filled
with zeros on the right when msb is below 6), and T[i] = round(256 log2(1 +
i / 64)). 771 is 10 log10(2) in Q8.8. A burst without a complete pilot block
gives no report.

Each carrier has room for one report. snr_data, snr_tag (the carrier) and
snr_valid follow the same valid/ready rule as the LLR stream. Pending reports
leave in carrier order, lowest first. A report on the port (snr_valid high)
has left its carrier's room and is never replaced, and a newer report of
that carrier waits in the room behind it. A report that arrives while its
carrier's previous report is still waiting in the room replaces it, and the
carrier's SNR_LOST counter increments.

11. Configuration
=================

11.1 Register file and shadows
------------------------------

The register file (cfg_clk) holds the configuration. The datapath does not
use it directly: it uses core shadow registers, reset by core_rst_n only. The
configuration falls into three groups.

========================  ==================================  ===============================
Group                     Registers                           Loaded into the core shadow
========================  ==================================  ===============================
global                    CARRIER_EN, constellation tables    after a write to the group, once
                                                              every carrier is idle and the
                                                              lanes are empty
carrier                   MODULATION, BURST_LEN               after a write to the group, for
                                                              each carrier once it is idle
class selection           CLASS_SEL                           at every write; a carrier's slots
                                                              use it from their next window close
========================  ==================================  ===============================

A carrier is idle when it is not in a burst, the estimator has no window of
it to close, and the interpolator holds no slot of it. After a core reset the
shadows load from the register file as if every group had been written.
After a cfg reset alone, nothing loads until the host writes a group again.
A core_clk copy of cfg_rst_n, taken through a two-stage synchronizer, drops
every load still waiting and blocks new loads and window accesses while it
is low. It falls no later than the cfg domain's own synchronous copy, so a
write whose load still waits when cfg_rst_n falls is lost with the register
file.

Loading the global group empties the rings and restarts the computation of
the point energies, which takes 64 cycles. A carrier's first LLR comes at
least one slot (128 symbols, at least 128 cycles) after its burst starts, so
the energies are always ready.
The point and energy shadows (2,048 flip-flops) run on clock gates of their
own, opened by the global load and by each energy write, since they hold
still between loads.

11.2 Classes
------------

A write to the coefficient window of class c is refused with SLVERR, and not
performed, while c is busy. Class c is busy while CLASS_SEL selects it for any
carrier, while any carrier's core shadow selects it, or while a slot that
latched it at its window close is still held by the interpolator. The five
classes therefore serve four carriers and one spare being loaded.

12. Resets of one domain
========================

The effect of each reset on its own is listed below.

==========  ===============================================================
Reset       Effect
==========  ===============================================================
rx_rst_n    Capture and the FIFO's write side reset at once. The read side
            sees rx_live fall, returns to ALIGN and pulses rx_restart. The
            framer ends every burst in progress early (6.2), so the windows
            of their complete slots still close and their LLRs and SNR
            reports still come out. Each carrier's symbols are then
            discarded until its next start.
core_rst_n  The whole core domain resets: bursts, rings, queued slots, LLRs
            and reports in flight are lost, and the shadows reload from the
            register file. The FIFO's write side sees core_live fall and
            discards symbols until the read side is live again (5.3).
            llr_valid and snr_valid are low in reset. AXI accesses to the
            SRAM windows in reset, and any that were waiting, end with
            SLVERR, and register accesses are served. A window access
            whose store access was complete when core_rst_n fell can still
            be acknowledged, and it ends with OKAY and its data when the
            slave sees the acknowledge at a cfg_clk edge up to the third
            core_clk rising edge after the fall, because the boundary
            registers take the reset at that edge (3.3). The coefficient and pilot stores keep their words,
            and each carrier's pilot pointer restarts at 0. A coefficient
            write that was already on its way to the SRAM when the reset
            fell ends with SLVERR and leaves its word undefined, so the host
            rewrites that class after a core reset.
cfg_rst_n   The AXI slave and the register file reset. An AXI transfer in
            progress gets no response. A register write whose response has
            not come may or may not have reached the core shadows (a
            CLASS_SEL write can be loaded before the reset). The core keeps
            running on its shadows and loads nothing until the host writes a
            group again.
==========  ===============================================================

No port accepts a transfer while the logic behind it is in reset. The AXI
slave drives awready, wready and arready low while the cfg domain is in
reset, and a core-side window access is refused as above. llr_valid and
snr_valid are low while the core is in reset, and llr_ready and snr_ready are
then ignored.

13. Host access
===============

Accesses to the coefficient and pilot windows are carried out in the core
domain by a request and acknowledge handshake between boundary registers: the
cfg side raises a request with address and data, the core side performs the
SRAM access once and raises an acknowledge with the read data and an error
flag, the cfg side lowers the request, and the core side lowers the
acknowledge. The register file, the configuration write strobes, the request
and its data are boundary registers on the cfg side. The acknowledge, its
data, the status copy read by the host and a ``core_up`` flag are boundary
registers on the core side. The cfg side ends a window access with SLVERR
when core_up is low.

Host writes to the pilot window are refused with SLVERR. A pilot read shares
port 0 of the pilot macro with the estimator's writes, and the write goes
first; a read of the word being written in that cycle waits one cycle and
returns the new estimate.

14. Throughput and latency
==========================

With two lanes the drain issues one symbol a cycle, 104 Msym/s against the
interface's 100 Msym/s peak. With one lane it issues one symbol every second
cycle, 52 Msym/s against the 50 Msym/s that the interface is then limited
to. The testbench's workload prints
``FIGURE throughput_msym_s X`` (LLR words per microsecond over a window in
which admitted slots are waiting and llr_ready is high), ``FIGURE lanes N``
(read from the capability register) and ``FIGURE pilot_to_llr_cycles N``.
The goal is at least 50 Msym/s per lane.

The latency runs from the core_clk edge at which the word holding a pilot
block's last symbol enters the FIFO's output register (5.1) to the edge at
which llr_valid rises with the first LLR word of the slot whose window that
block closes, without contention from other carriers. It is at most 27
cycles. The planned budget is below.

==============================================  ======
Step                                            Cycles
==============================================  ======
framer (two for the second symbol of a word)    2
derotate and sum the pilot block, close         2
first anchor (three coefficient reads, 16       10
products, adder tree) and interpolation of
the first symbol
lane: conjugate multiply, metrics over the      11
constellation, minimum per bit hypothesis,
noise scaling and saturation
output queue and port register                  1
total                                           26
==============================================  ======

The reciprocal is computed beside the window close and the first anchor. The
first symbol's read from the ring (address, SRAM, read register, bank mux) is
issued as soon as the slot is queued, ahead of its anchor.

15. Memories
============

All 13 memories are sky130 SRAM macros of the kit on core_clk, behind the
``sram_512x32`` and ``sram_256x32`` wrappers. Read data is valid shortly after
the falling edge of the read cycle, so it is registered next to its macro, at
the following rising edge, before any multiplexer. Each port of each macro
has its own clock gate, enabled in the cycles that port is used.

=================  ======================================  =========================  =========================
Memory             Macros                                  Port 0                     Port 1
=================  ======================================  =========================  =========================
symbol buffer      8 x sky130_sram_2kbyte_1rw1r_32x512_8   framer writes              drain reads
pilot store        2 x sky130_sram_1kbyte_1rw1r_32x256_8   estimator writes, host     window loads
                                                           reads
coefficient store  3 x sky130_sram_1kbyte_1rw1r_32x256_8   host writes and reads      anchor reads
=================  ======================================  =========================  =========================

A symbol buffer entry is one 32-bit word: I in bits 11:0, Q in bits 23:12,
bits 31:24 zero. Entry address A (0 to 4,095) is bank A[11:9], row A[8:0].
A pilot store word holds Ei in bits 15:0 and Eq in bits 31:16; the block of
carrier c at store pointer p is in macro c div 2, row 128 (c mod 2) + p.

16. Floorplan
=============

The core is 1.6:1 with the long side east-west, at 58% starting utilization
(cells, taps and macros over the core). The outline was set from the
measured area of the one-lane netlist after scan insertion, in which 13
macros take 3.230 mm2, 120,857 cells take 1.296 mm2 and taps take about
1% of the core. The table gives the outline.

=====================  ==================  ==================
Figure                 Die                 Core
=====================  ==================  ==================
Width (um)             3,588               3,568
Height (um)            2,250               2,228
Area (mm2)             8.073               7.948
=====================  ==================  ==================

Starting utilization on that core is 57.9% (cells 1.296, taps 0.074 and
macros 3.230 mm2). The core's corner stands at (10.12, 10.88) um, on the
placement grid.

The standard cells of the signed layout should take at most 1.55 mm2 (taps,
fill and decap aside). Release 1.0 took 1.707 mm2 (run
``signoff_release2``). With the 0.5 ns slew limit on every net, slew and
load repair on the placed wires added 0.23 to 0.27 mm2 to the synthesized
cells and the best layout took 1.678 mm2; with data nets held to 1.0 ns
(section 16.1) the layout of run ``r12_margin`` takes 1.450 mm2
(runs/release11.rst, section 7).

The eight symbol-buffer banks stand in two rows of four near the south edge,
with a channel of 70 um below the bottom row, their read ports (dout1, top
edge) facing a shared channel in which the read data is registered and
multiplexed. A wider band of logic south of the banks filled with cells that
reached the rest over the banks, and global routing failed there
(runs/outline_58pct.rst). The bottom row stands as drawn (R0)
and the top row is mirrored (MX). Write data and the high read address bits
use the outer channels. The five small macros stand in a row near the north
edge, flipped so that their read ports face the interpolator, with a channel
of at least 60 um between the row and the north edge. Every macro keeps a
channel of at least 60 um on each face. Capture and the FIFO stand in a
fenced region at the west pins, with rx_fclk in the middle of the west lanes
and its clock mux beside them. The lanes and the LLR output stand in the
east.

16.1 Slew limits
----------------

Data nets are held to a slew of at most 1.0 ns at ss, clock nets to 0.5 ns,
and the SRAM address and mask pins to 0.5 ns. Fanout and capacitance limits
are those of the constraints and the libraries, unchanged.

- Characterized range. The standard cells' ss view (100 C, 1.60 V) limits
  each output at 1.5 ns, and its delay tables take input slews of 0.63 and
  1.77 ns as their last points below 5 ns. Sign-off's extraction has read
  slews up to 18% above the layout flow's on the same wires, so the flow
  repairs to 0.84 ns in its last stage and a net signed at 1.0 ns stays a
  third under the library's limit.
- Period. An input slew of 1.0 ns in place of 0.5 ns makes a following
  inverter or buffer 0.11 to 0.14 ns slower at ss, against a core_clk period
  of 9.615 ns; 1.0 ns is about a tenth of that period. Timing repair still
  buffers every net on a path that misses.
- Delay accuracy. Up to 0.63 ns a delay is read between close table points;
  from there to 1.77 ns the tables interpolate linearly over one step, and
  1.0 ns lies in its first third.
- Short-circuit power. In the typical view, at which power is read, the
  internal energy of an inverter or buffer rises 2 to 8% from an input slew
  that is 0.5 ns at ss to one that is 1.0 ns at ss; in the ss view it barely
  changes. Fewer repair buffers save more switching power than that costs,
  and the power goals are read on the layout.
- SRAM pins. The kit's SRAM views limit address and mask slew to 0.04 ns,
  the end of their tables and below what any cell drives. The run-time
  copies of the views rewrite that limit to the views' own default of
  0.5 ns, so that repair and sign-off hold each of those pins to it.

The limit was chosen once, from a census of one timing-driven placement of
the current netlist before its repair (run ``slew_census`` in
runs/release11.rst): 20,229 nets lay above 0.5 ns, 10,390 above 0.75 ns,
6,399 above 1.0 ns and 2,851 above 1.5 ns, and slew, load and fanout repair
to each of those limits added 0.158, 0.087, 0.061 and 0.041 mm2. At 1.0 ns
the repair takes 0.020 mm2 more than the load and fanout limits take alone
(the figure at 1.5 ns) and 0.097 mm2 less than at 0.5 ns; 0.75 ns would
take 0.026 mm2 more again for a slew that lies in the same table step, and
1.5 ns would leave nothing in hand under the library's own limit for the
gap between the flow's extraction and sign-off's.

17. Clock trees and test
========================

The core_clk tree is balanced across flip-flops and SRAM clock pins, with an
insertion delay of at most 4.0 ns and a skew of at most 0.6 ns at the slow
corner. cfg_clk is balanced against core_clk. The registers on each
interface's port paths stay within 0.25 ns of their mean arrival.
After routing, the ECO evens the core_clk tree on the extracted wires by
resizing its inverters and clock gates, towards the latest sinks and away
from the earliest ones, and routes the resized cells again.

The core_clk tree is built by design (CTS_TRUNK). Recursive bisection of
the placed sinks, by count across the longer side, gives 64 groups. A root
inverter beside the mux drives a trunk of clkinv_16 cells at the centroids
of the groups at bisection depths 0, 1, 2, 4 and 6, so that every branch
holds the same number of inverters. Below each depth-6 group, the free
flip-flops hang on clkinv_4 leaves of at most 18 sinks within 120 um, and
the leaves on clkinv_8 taps of at most 72 sinks within 400 um. A set of
sinks larger than that is cut into as few near-equal parts as the size
allows, so that leaves stay nearly full. The gated
flip-flops (the equalizer lane and the configuration's point and energy
shadows) hang in sets of at most 16 within 60 um on copies of their clock
gate, which drives far more weakly than a leaf. A clkbuf_16 tap feeds the
copies, since a gate needs the clock's own polarity. The SRAM port gates hang on the depth-6 cells. A cell whose loads
exceed a fanout of 6, or a wire of 800 um, is split into parts at the same
point. Branches that end early are then slowed on the estimated wires until every
branch ends within 0.3 ns of the latest, with the slew at the sinks held to
0.20 ns. A branch up to 0.45 ns early takes a smaller size, and only a
branch that is earlier still takes a clkbuf_4 ahead of it, since a smaller
cell costs less power than a balance buffer. The
tree's cells and the nets above the leaves are kept from repair.

The table gives the budget of the path from the core_clk pin to the latest
sink at ss with the 5% late derate, and the figures measured on that path
of release 1.0's ECO layout on extracted wires (make clock-report, layout
of commit 727d0e3). On the release 1.1 candidate (commit 280d51f, run
``r12_pads``) the latest sink is a symbol-buffer flip-flop, at 3.664 ns,
and the skew is 0.551 ns (runs/release11.rst, section 7.4).

=====================================  =========  ==========
Stage                                  Budget     Measured
                                       (ns)       (ns)
=====================================  =========  ==========
Pin wire                               0.05       0.04
Clock mux (mux2_8)                     0.40       0.37
Root inverter beside the mux           0.35       0.31
Trunk, depth 0 (centre of the core)    0.50       0.49
Trunk, depth 1                         0.35       0.32
Trunk, depth 2                         0.35       0.33
Trunk, depth 4                         0.30       0.29
Trunk, depth 6                         0.30       0.34
Tap                                    0.25       0.48
Clock gate copy, in place of the leaf  0.45       --
Leaf                                   0.20       0.22
Balance buffers and routing            0.45       0.54
Total to the latest sink               3.50       3.72
=====================================  =========  ==========

Routing and extraction have added 0.3 to 0.6 ns to placement estimates of
earlier trees; in the table each stage's figure holds its own wire. The
latest branch carries one clkbuf_4 of the balance (0.54 ns), and its tap
drives four leaves spread over a sparse group (0.139 pF, 0.48 ns), so the
measured insertion stands 0.22 ns over the 3.5 ns aim and 0.28 ns within the
4.0 ns limit.

The rx_fclk tree is a short local tree at the west edge, with a skew at the
capture flip-flops of at most 0.5 ns. Each lane's data delay from its pin to
its capture flip-flop, less the clock's insertion delay there, stays within
-1.0 to +0.7 ns at both corners. The window is not centred on 0: at the slow
corner the setup side leaves about 0.8 ns (2.0 ns of eye, 0.3 ns uncertainty,
about 0.7 ns setup of a scan flip-flop, and OCV) and the hold side about
1.9 ns.

The block has full scan in 16 chains balanced within 5%, stitched by location
after global placement. Falling-edge flip-flops stand at the head of their
chains, a lockup latch separates clock domains on a chain, and no chain ends
on a synchronizer's first stage. scan_en has a buffer tree.

The layout uses no sky130_fd_sc_hd__and2_0: the kit draws its nitride
poly cut so that abutting cells break the rule npc.2. The ECO puts
sky130_fd_sc_hd__and2_1, of the same outline and pins, in its place.

18. Power grid
==============

Signals use met1 to met4. The grid uses met4 (vertical) and met5
(horizontal), met5 for power only, with met1 rails. The macros' supply pins
(vccd1 and vssd1 on met4) are reached by met5 straps over the macros. The
static IR drop is at most 3% per rail at the workload's power, with 10 mW
taken for each SRAM.

Power at the workload should be at most 305 mW, of which at most 55 mW in
the clock trees, at the typical corner with the SRAMs' power taken from
their typical view and the assumed 10 mW each (133.6 mW in all). The table
gives the measured figures.

=====================  ==============================  ==============================
Figure                 Release 1.0 (signoff_release2)  Release 1.2 (signoff_r14_record)
=====================  ==============================  ==============================
Power                  326.8 mW                        301.4 mW
Clock trees            65.3 mW                         52.9 mW
Static drop VDD, VSS   0.20%, 0.23%                    0.20%, 0.23%
=====================  ==============================  ==============================

