..
   ==========================================================================
   interface.rst : ports, registers and ordering rules
   ==========================================================================

======================
Touba-DEMOD interface
======================

1. Ports
========

The block's ports are listed below by side. Widths are in bits. Timing
budgets are those of the specification, section 3, and the SDC files in
constraints/.

========  =================  =====  ===  ========  ================================================
Side      Port               Width  Dir  Clock     Function
========  =================  =====  ===  ========  ================================================
West      rx_fclk            1      in             forwarded DDR clock, 50 MHz
West      rx_i               12     in   rx_fclk   symbol I, two's complement, both edges
West      rx_q               12     in   rx_fclk   symbol Q, two's complement, both edges
West      rx_valid           1      in   rx_fclk   symbol present
West      rx_start           1      in   rx_fclk   first symbol of a burst (pilot 0 of slot 0)
West      rx_tag             2      in   rx_fclk   carrier of the symbol
East      llr_data           30     out  core_clk  LLR b in bits 6b+5:6b, b = 0 to 4
East      llr_tag            3      out  core_clk  [1:0] carrier, [2] drop marker
East      llr_valid          1      out  core_clk  word present
East      llr_ready          1      in   core_clk  decoder takes the word
North     snr_data           16     out  core_clk  burst SNR in dB, Q8.8, two's complement
North     snr_tag            2      out  core_clk  carrier
North     snr_valid          1      out  core_clk  report present
North     snr_ready          1      in   core_clk  modulator takes the report
North     s_axi_awaddr       14     in   cfg_clk   write address (byte)
North     s_axi_awvalid      1      in   cfg_clk
North     s_axi_awready      1      out  cfg_clk
North     s_axi_wdata        32     in   cfg_clk
North     s_axi_wstrb        4      in   cfg_clk   byte enables
North     s_axi_wvalid       1      in   cfg_clk
North     s_axi_wready       1      out  cfg_clk
North     s_axi_bresp        2      out  cfg_clk   OKAY (0) or SLVERR (2)
North     s_axi_bvalid       1      out  cfg_clk
North     s_axi_bready       1      in   cfg_clk
North     s_axi_araddr       14     in   cfg_clk   read address (byte)
North     s_axi_arvalid      1      in   cfg_clk
North     s_axi_arready      1      out  cfg_clk
North     s_axi_rdata        32     out  cfg_clk
North     s_axi_rresp        2      out  cfg_clk   OKAY (0) or SLVERR (2)
North     s_axi_rvalid       1      out  cfg_clk
North     s_axi_rready       1      in   cfg_clk
South     core_clk           1      in             104 MHz
South     cfg_clk            1      in             52 MHz, rising edges aligned with core_clk
South     scan_clk           1      in             25 MHz, scan shift
South     core_rst_n         1      in   async     core domain reset, active low
South     cfg_rst_n          1      in   async     cfg domain reset, active low
South     rx_rst_n           1      in   async     receive domain reset, active low
South     test_mode          1      in   static    scan clocks and reset bypass
South     scan_en            1      in   scan_clk  scan shift enable
South     scan_in            16     in   scan_clk  chain inputs
South     scan_out           16     out  scan_clk  chain outputs, low while scan_en is low
========  =================  =====  ===  ========  ================================================

2. Receive interface
====================

The front end sends one 28-bit symbol on every edge of rx_fclk. rx_i, rx_q,
rx_valid, rx_start and rx_tag of one symbol change together, and are held
from 2.0 ns before to 2.0 ns after the edge on which the block samples them.
rx_start marks pilot 0 of slot 0 of a burst of the tagged carrier. A burst
carries BURST_LEN slots of 128 symbols, and a start of the same carrier
before they end ends it early (specification, section 6.2). Symbols of
different carriers may be interleaved in any order. Symbols with rx_valid
low are ignored.

After rx_rst_n rises, symbols sampled before the 7th rising edge of rx_fclk
are discarded and symbols sampled from the 12th rising edge on are accepted.
After core_rst_n rises, symbols sampled before the 14th core_clk rising edge
are discarded and symbols sampled from the 3rd rx_fclk rising edge after the
16th core_clk rising edge on are accepted. Between the two bounds a symbol
may go either way, and every symbol after the first accepted one is accepted
(specification, section 5.3).

3. LLR and SNR streams
======================

Both streams follow the valid/ready rule: a word moves at a core_clk rising
edge at which valid and ready are both high, and a presented word, with its
tag, does not change until it moves. Valid may rise without waiting for ready.
Every admitted slot of a carrier gives 124 data words in symbol order, and
every dropped slot gives one drop marker (llr_tag[2] high, llr_data zero) in
its place, unless 65,535 dropped slots of the carrier that follow its last
admitted slot are still waiting for their markers; such a slot gives none.
The order between carriers is free. An SNR report is sent for each burst that
had at least one complete pilot block. Both valid outputs are low
while the core domain is in reset.

4. Register map
===============

The AXI4-Lite address space is 16 KB in four regions of 4 KB. Accesses are
32-bit and word-aligned; the two low address bits are ignored. Write strobes
select bytes in registers, tables and the coefficient window. The map of the
regions is below.

===============  ============================  ======  =========================================
Address          Region                        Access  Contents
===============  ============================  ======  =========================================
0x0000-0x0FFF    registers                     RW/RO   section 4.1
0x1000-0x10FC    constellation tables          RW      table t, point k at 0x1000 + 0x80 t + 4 k
0x2000-0x29FC    coefficient window            RW      word W (0 to 639) at 0x2000 + 4 W
0x3000-0x37FC    pilot window                  RO      word P = 128 c + m at 0x3000 + 4 P
===============  ============================  ======  =========================================

Addresses in a region beyond its contents read 0 and ignore writes in the
register and table regions, and end with SLVERR in the two windows. Writes
that are ignored, to read-only registers included, end with OKAY.

4.1 Registers
-------------

The registers are listed below. Fields not listed read 0 and ignore writes.

======  ============  ======  ========  ========================================================
Offset  Name          Access  Reset     Fields
======  ============  ======  ========  ========================================================
0x000   CAPABILITY    RO      see text  [3:0] NUM_LANES, [7:4] carriers (4), [11:8] classes (5)
0x004   CARRIER_EN    RW      0         [3:0] carrier c enabled (global group)
0x008   MODULATION    RW      0         [3:0] carrier c: 0 = 16QAM (table 0), 1 = 32APSK (table 1)
0x00C   CLASS_SEL     RW      0         [4c+2:4c] class (0 to 4) of carrier c
0x010   BURST_LEN     RW      0         [8c+7:8c] slots per burst of carrier c, 0 means 256
0x014   STATUS        RO      0         [3:0] carrier c busy (not idle), [4] receive FIFO live,
                                        [5] core up, [12:8] class c busy
0x018   RX_DROPS      RO      0         [7:0] FIFO words dropped on the receive side
0x020   SLOT_DROPS0   RO      0         [15:0] dropped slots of carrier 0 (SLOT_DROPS1 to 3 at
                                        0x024, 0x028, 0x02C)
0x030   NOISE_VAR0    RO      0         [27:0] noise variance V of carrier 0 (1 to 3 at 0x034,
                                        0x038, 0x03C)
0x040   SNR_LOST      RO      0         [8c+7:8c] reports of carrier c replaced before sent
0x044   PILOT_PTR     RO      0         [8c+6:8c] pilot store pointer that carrier c writes next
======  ============  ======  ========  ========================================================

SNR_LOST holds four 8-bit counters, carrier c in bits 8c+7:8c, of reports
replaced before they were sent. All counters wrap. A write to CLASS_SEL that
sets a field above 4 is refused with SLVERR and changes nothing. Only the
fields in bytes that the write strobes select are written and checked, so a
field above 4 in a byte left out by the strobes does not refuse the write.
MODULATION and BURST_LEN form the carrier group and CARRIER_EN and the
tables the global group (specification, section 11). Status registers are copies from the core
domain. RX_DROPS, SLOT_DROPS, NOISE_VAR, SNR_LOST, PILOT_PTR and STATUS bits 3:0 and
12:8 read 0 while the core is in reset.

4.2 Constellation tables
------------------------

Table t (0 for 16QAM, 1 for 32APSK), point k (0 to 31) is at 0x1000 + 0x80 t
+ 4 k, with Si in bits 7:0 and Sq in bits 15:8, each two's complement with
128 standing for 1.0. Bits 31:16 read 0. Both tables reset to 0 with the
cfg domain.

4.3 Coefficient and pilot windows
---------------------------------

Coefficient word W = 128 c + 8 a + m holds taps 2m (bits 15:0) and 2m + 1
(bits 31:16) of class c, anchor a. Pilot word P = 128 c + m holds the newest
estimate that carrier c wrote at store pointer m: Ei in bits 15:0 and Eq in
bits 31:16. Each carrier writes its pilot block estimates in arrival order,
from pointer 0 after a core reset, wrapping after 127, across bursts. At a
burst end the pointer returns to the row after the last block that an
admitted slot of the burst needs, or to the burst's first row if it
admitted no slot, so a burst that admitted no slot leaves its words to be
overwritten by the next burst. A block whose row a queued window still
holds is not written, so the word keeps the older estimate (specification,
section 7.4). PILOT_PTR gives the pointer at which each carrier writes its
next block. Window accesses take a few core_clk
cycles, and end with SLVERR while the core domain is in reset, and for a
coefficient write to a busy class (specification, section 11.2).

5. Requests that meet
=====================

The outcome wherever two requests can meet on one address or resource is
given below.

==================================  =====================================================
Requests                            Outcome
==================================  =====================================================
AXI write and read in one cycle     The slave serves one transfer at a time. A write
                                    whose address and data it holds goes before a read
                                    that it holds. While a write response waits for
                                    bready, awready and wready stay low and arready high,
                                    so a read presented with the next write is accepted
                                    first and served before that write, returning the
                                    old value.
AXI write address before its data   The slave waits for both; either may come first.
coefficient host write against      They never meet on one word: a class that the
anchor read                         interpolator may read is busy, and writes to it are
                                    refused with SLVERR.
coefficient host read against       Different ports; both are served in the same cycle.
anchor read
pilot host read against estimator   One port. The estimator's write goes first; the read
write                               waits one cycle and returns the word as written.
symbol buffer write against drain   Never the same entry: the drain reads only slots
read                                whose window has closed, and the framer never writes
                                    over an entry that has not been read.
configuration write against the     The core uses shadows that load only while the
datapath                            carriers concerned are idle (CLASS_SEL: from the
                                    carrier's next window close).
two SNR reports of one carrier      The newer replaces an older one that still waits,
                                    and SNR_LOST counts it. A report on the port is
                                    never replaced (specification, section 10.2).
==================================  =====================================================
