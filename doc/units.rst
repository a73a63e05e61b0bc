..
   ==========================================================================
   units.rst : unit boundaries and internal interfaces
   ==========================================================================

===========================
Touba-DEMOD unit interfaces
===========================

1. Conventions
==============

Every unit is one SystemVerilog module in rtl/, in a file of its name, with
its own submodules in files of their own. The units below are instantiated
once by ``touba_demod``, except ``eq_lane`` (NUM_LANES copies). Per-carrier
signals are packed arrays indexed by carrier, such as
``logic [3:0][12:0] ring_free``. All signed values are two's complement.

Cycle numbering: a signal "in cycle t" is the value between rising edges t
and t+1, sampled by the receiver at edge t+1. A "pulse" is high for one
cycle of the unit's clock. A latency of N means that a request in cycle t
gives its data in cycle t+N.

Clocks and resets reach a unit as ``clk`` and ``rst_n``; ``rst_n`` is the
domain's reset from ``reset_sync`` and acts asynchronously. ``srst_n``, where
present, is the domain's reset through ``sync_2ff`` and acts synchronously,
for boundary registers and the flip-flops that feed them (specification,
section 3.3). Units with clock
gates or SRAMs also take ``scan_en``.

2. Wrappers
===========

The wrappers hold the only kit cells and macros of the RTL.

=============  =====================================================================
Wrapper        Ports
=============  =====================================================================
clock_mux      input clk_func, input clk_scan, input test_mode, output clk_out.
               One sky130_fd_sc_hd__mux2_4 (A0 = clk_func, A1 = clk_scan, S =
               test_mode), instance u_mux.
clock_gate     input clk, input enable, input scan_en, output gclk. One
               sky130_fd_sc_hd__sdlclkp_4 (CLK, GATE = enable, SCE = scan_en, GCLK),
               instance u_icg.
sync_2ff       parameter WIDTH = 1, parameter RESET_VALUE = 0; input clk, input rst_n,
               input [WIDTH-1:0] d, output [WIDTH-1:0] q. Two flip-flops per bit,
               named stage1 and stage2, asynchronous reset to RESET_VALUE. For a
               synchronous reset copy, d is the raw reset input and rst_n is tied
               high.
reset_sync     input clk, input rst_n_in, input test_mode, output rst_n_out. Two
               flip-flops (stage1, stage2) reset asynchronously by rst_n_in, D of
               stage1 tied high; rst_n_out = test_mode ? rst_n_in : stage2.
sram_512x32    input clk0, csb0, web0, [3:0] wmask0, [8:0] addr0, [31:0] din0,
               output [31:0] dout0, input clk1, csb1, [8:0] addr1, output [31:0]
               dout1. One sky130_sram_2kbyte_1rw1r_32x512_8, instance u_macro.
sram_256x32    the same with [7:0] addresses, one sky130_sram_1kbyte_1rw1r_32x256_8,
               instance u_macro.
=============  =====================================================================

The SRAM wrappers pass the pins straight through. csb and web are active low.
Read data appears after the falling edge of the cycle in which the macro's
clock rises with csb low, and holds until the port's next clock edge.

3. Top-level instances
======================

The top instantiates, by these names: u_core_clk_mux, u_cfg_clk_mux,
u_rx_clk_mux (clock_mux); u_core_rst, u_cfg_rst, u_rx_rst (reset_sync);
u_core_srst, u_cfg_srst (sync_2ff); u_rx_capture; u_rx_fifo; u_slot_framer;
u_symbol_buffer; u_pilot_estimator; u_pilot_store; u_coef_store;
u_wiener_interp; gen_lane[i].u_eq_lane; u_llr_output; u_snr_reporter;
u_core_config; u_axi_regs.

4. Receive side
===============

4.1 rx_capture (rx_fclk)
------------------------

==================  ===  =====  =====================================================
Port                Dir  Width  Meaning
==================  ===  =====  =====================================================
clk, rst_n          in   1      receive clock (after its mux) and reset
rx_i, rx_q          in   12     pins
rx_valid, rx_start  in   1      pins
rx_tag              in   2      pins
word_valid          out  1      either half valid; combinational from the capture
                                flip-flops
word_data           out  56     {falling-edge symbol, rising-edge symbol}, each
                                {tag[1:0], start, valid, q[11:0], i[11:0]}
==================  ===  =====  =====================================================

The 28 rising-edge flip-flops are named rise_q and the 28 falling-edge ones
fall_q, all reset to 0. The FIFO writes word_data at the rising edge after
the falling-edge capture.

4.2 rx_fifo (rx_fclk and core_clk)
----------------------------------

================  ===  =====  =====================================================
Port              Dir  Width  Meaning
================  ===  =====  =====================================================
wr_clk, wr_rst_n  in   1      receive clock and reset
wr_valid          in   1      word_valid
wr_data           in   56     word_data
rd_clk, rd_rst_n  in   1      core clock and reset
rd_valid          out  1      output register holds a word
rd_data           out  56     the word
rd_ready          in   1      the framer takes the word this cycle
rx_restart        out  1      pulse: the read side left ACTIVE
rx_live           out  1      synchronized rx_live (status)
drops             out  8      drop counter, decoded on the core side
================  ===  =====  =====================================================

Register names used by the constraints: mem (storage), wptr_bin, wptr_gray,
rptr_bin, rptr_gray, drop_bin, drop_gray, rx_live, core_live; synchronizers
u_wptr_sync, u_rptr_sync, u_drop_sync, u_rx_live_sync, u_core_live_sync.

5. Core datapath
================

5.1 slot_framer
---------------

=================  ===  ===========  ================================================
Port               Dir  Width        Meaning
=================  ===  ===========  ================================================
in_valid, in_data  in   1,           56       from rx_fifo rd_valid, rd_data
in_ready           out  1            to rx_fifo rd_ready
rx_restart         in   1            end every burst early
sh_carrier_en      in   4            shadow
sh_burst_len       in   [3:0][7:0]   shadow, 0 means 256
ring_free          in   [3:0][12:0]  from symbol_buffer
store_room         in   4            from pilot_estimator: ten rows free ahead
store_clean        in   [3:0][3:0]   from pilot_estimator: last blocks written (to 8)
slot_done_valid    in   1            pulse from wiener_interp: an admitted slot of
slot_done_carrier  in   2            that carrier finished draining
pil_valid          out  1            a pilot symbol (registered)
pil_carrier        out  2
pil_index          out  2            position 0 to 3
pil_slot           out  8            slot index in the burst
pil_i, pil_q       out  12
bend_valid         out  1            burst end (registered)
bend_carrier       out  2
bend_blocks        out  9            L, complete pilot blocks of the burst (0 to 256)
drop_map           out  [3:0][15:0]  bit n mod 16: slot n dropped; set or cleared
                                     when slot n's data ends, no later than the cycle
                                     of bend_valid for an early end
wr_valid           out  1            data symbol to the ring (registered)
wr_begin           out  1            with the first data symbol of an admitted slot
wr_abort           out  1            roll the ring back to the slot's first entry
wr_carrier         out  2            for wr_valid, wr_begin and wr_abort
wr_data            out  24           {q, i}
in_burst           out  4
slot_drops         out  [3:0][15:0]  SLOT_DROPS counters
=================  ===  ===========  ================================================

wr_begin and wr_abort never come in the same cycle; wr_abort comes instead
of a write. The framer counts admitted slots per carrier (up by one at
wr_begin, down at slot_done, and down at wr_abort).

5.2 symbol_buffer
-----------------

===================  ===  ===========  ================================================
Port                 Dir  Width        Meaning
===================  ===  ===========  ================================================
clk, rst_n, scan_en  in   1
sh_carrier_en        in   4            ring allocation (specification, 6.3)
cfg_load             in   1            pulse: global shadow loaded; empty every ring
wr_valid, wr_begin,  in   1            from slot_framer
wr_abort
wr_carrier           in   2
wr_data              in   24
rd_valid             in   1            read the next entry of a carrier's ring
rd_carrier           in   2
rd_data              out  24           latency 4
ring_free            out  [3:0][12:0]  free entries, reflecting every write and read
                                       up to the previous cycle
ring_empty           out  4
===================  ===  ===========  ================================================

The eight banks are instances u_bank0 to u_bank7 (sram_512x32) inside
symbol_buffer, each port with its own clock_gate. Read data is registered
beside each macro, then multiplexed and registered again.

5.3 pilot_estimator
-------------------

=============  ===  ===========  ================================================
Port           Dir  Width        Meaning
=============  ===  ===========  ================================================
pil_*, bend_*  in                from slot_framer
drop_map       in   [3:0][15:0]  from slot_framer
sh_class       in   [3:0][2:0]   class shadow, latched at each close
pw_valid       out  1            pilot store write (registered)
pw_carrier     out  2
pw_block       out  7            the block's store pointer
pw_data        out  32           {Eq, Ei}
cl_valid       out  1            window close (registered), at most one a cycle
cl_carrier     out  2
cl_slot        out  8            n
cl_last        out  8            last usable block index
cl_last_ptr    out  7            store pointer of block cl_last
cl_next_ptr    out  7            at a burst's last close, the store pointer of
                                 the carrier's next burst's first block
cl_est         out  32           {Eq, Ei} of block cl_last
cl_dropped     out  1            slot n was dropped
cl_class       out  3
rc_valid       out  1            reciprocal for the latest admitted close of
rc_carrier     out  2            rc_carrier; sent no later than the carrier's
rc_inv         out  14           next close and at most 8 cycles after its own
rc_msb         out  5            close (in the same cycle for burst-end closes)
sb_valid       out  1            per pilot block, to snr_reporter
sb_carrier     out  2
sb_first       out  1            first block of the burst
sb_e2          out  24           (Ei^2 + Eq^2) >> 6
sb_nblk        out  28           Nblk
se_valid       out  1            burst end with at least one block
se_carrier     out  2            (after the carrier's last sb_valid)
est_busy       out  4            a block or closes of the carrier are pending
noise_var      out  [3:0][27:0]  V per carrier
pilot_ptr      out  [3:0][6:0]   store pointer of each carrier's next block
hold_any       in   4            from wiener_interp: rows held for queued windows
hold_low       in   [3:0][6:0]   first held row
hold_span      in   [3:0][6:0]   held rows after the first
store_room     out  4            to slot_framer
store_clean    out  [3:0][3:0]   to slot_framer
=============  ===  ===========  ================================================

pw_valid for block m comes no later than the cycle of its cl_valid.

5.4 pilot_store and coef_store
------------------------------

===========  ===  ===========  ================================================
Port         Dir  Width        Meaning
===========  ===  ===========  ================================================
pilot_store
pw_*         in                estimator writes (port 0)
pr_valid     in   1            window read (port 1), latency 3
pr_carrier   in   2
pr_block     in   7
pr_data      out  32
h_valid      in   1            pulse: host read of word h_word (port 0)
h_word       in   9            P = 128 c + m
h_done       out  1            pulse with h_rdata
h_rdata      out  32
coef_store
cr_valid     in   1            anchor read (port 1), latency 3
cr_row       in   8            48 c + 3 a + beat
cr_data      out  [2:0][31:0]  words of macros 0, 1, 2
h_valid      in   1            pulse: host access of word h_word (port 0)
h_we         in   1
h_word       in   10           W (0 to 639)
h_wdata      in   32
h_wstrb      in   4
h_done       out  1            pulse, with h_rdata for a read
h_rdata      out  32
===========  ===  ===========  ================================================

Both stores also take clk, rst_n and scan_en, and instantiate their macros as
u_pilot0, u_pilot1 and u_coef0 to u_coef2 (sram_256x32).

5.5 wiener_interp
-----------------

=================  ======  ===========  ================================================
Port               Dir     Width        Meaning
=================  ======  ===========  ================================================
cl_*, rc_*         in                   from pilot_estimator
sh_mod             in      4            modulation shadow
ring_free          in      [3:0][12:0]  from symbol_buffer
pr_*               out/in               pilot store port 1
cr_*               out/in               coefficient store port 1
sb_rd_valid        out     1            symbol_buffer rd_valid
sb_rd_carrier      out     2
sb_rd_data         in      24           latency 4
credit_return      in      1            pulse: llr_output sent a word
iss_valid          out     1            item to a lane (registered)
iss_lane           out     1
iss_marker         out     1            drop marker
iss_carrier        out     2
iss_mod            out     1
iss_yi, iss_yq     out     12
iss_hi, iss_hq     out     16
iss_inv            out     14
iss_msb            out     5
slot_done_valid    out     1            pulse: an admitted slot's last symbol issued
slot_done_carrier  out     2
busy               out     4            slots or drops of the carrier held
hold_any           out     4            pilot store rows held for queued windows
hold_low           out     [3:0][6:0]   first held row (registered), to
hold_span          out     [3:0][6:0]   pilot_estimator, and held rows after it
class_busy         out     5            classes latched by held slots
pipe_empty         out     1            every credit returned
=================  ======  ===========  ================================================

Parameter NUM_LANES. The output queue has 32 places, so the drain starts with
32 credits.

5.6 eq_lane
-----------

===================  ===  ===========  ================================================
Port                 Dir  Width        Meaning
===================  ===  ===========  ================================================
clk, rst_n, scan_en  in   1
iss_*                in                taken when iss_valid and iss_lane = LANE
sh_point             in   [1:0][31:0]  table t, point k: {Sq[7:0], Si[7:0]}
                                       [15:0]
sh_energy            in   [1:0][31:0]  Ek
                                       [15:0]
res_valid            out  1            result (registered)
res_marker           out  1
res_carrier          out  2
res_llr              out  30
===================  ===  ===========  ================================================

Parameter LANE (0 or 1). Every lane has the same fixed latency, so results
of successive issues leave in issue order, at most one a cycle in total.

5.7 llr_output and snr_reporter
-------------------------------

==================  ===  =============  ================================================
Port                Dir  Width          Meaning
==================  ===  =============  ================================================
llr_output
res_valid           in   [N-1:0]        one per lane (N = NUM_LANES)
res_marker          in   [N-1:0]
res_carrier         in   [N-1:0][1:0]
res_llr             in   [N-1:0][29:0]
llr_data, llr_tag,  out                 ports
llr_valid
llr_ready           in   1              port
credit_return       out  1              pulse per word sent
snr_reporter
sb_*, se_*          in                  from pilot_estimator
snr_data, snr_tag,  out                 ports
snr_valid
snr_ready           in   1              port
snr_lost            out  [3:0][7:0]
==================  ===  =============  ================================================

6. Configuration
================

6.1 axi_regs (cfg_clk)
----------------------

axi_regs takes clk, rst_n (AXI readies and responses) and srst_n (register
file, boundary registers and the channel flags and state behind them), the
AXI ports, parameter NUM_LANES, and the core-side
boundary registers below. Its outputs to the core are all boundary
registers.

==============  ===  ===========  ============================================
Port            Dir  Width        Meaning
==============  ===  ===========  ============================================
reg_carrier_en  out  4            register file
reg_mod         out  4
reg_class       out  [3:0][2:0]
reg_burst_len   out  [3:0][7:0]
reg_points      out  [1:0][31:0]  tables, {Sq, Si}
                                  [15:0]
wr_global       out  1            high for one cfg cycle after a write to
wr_carrier      out  1            the group
wr_class        out  1
host_req        out  1            window access request (level)
host_we         out  1
host_addr       out  14           byte address (region 2 or 3)
host_wdata      out  32
host_wstrb      out  4
host_ack        in   1            core boundary registers
host_rdata      in   32
host_err        in   1
core_up         in   1
st_busy         in   4
st_class_busy   in   5
st_rx_live      in   1
st_rx_drops     in   8
st_slot_drops   in   [3:0][15:0]
st_noise_var    in   [3:0][27:0]
st_snr_lost     in   [3:0][7:0]
st_pilot_ptr    in   [3:0][6:0]
==============  ===  ===========  ============================================

6.2 core_config (core_clk)
--------------------------

core_config takes clk, rst_n, srst_n, cfg_rst_n (synchronized inside to stop
group loads and new window accesses during a cfg reset), the axi_regs
outputs above and returns the core boundary registers. It edge-detects the write strobes, holds the
shadows and their pending flags, computes the point energies after a global
load, checks class busy for coefficient writes, and runs the window accesses
on the stores' host ports.

=============  ======  =================  ============================================
Port           Dir     Width              Meaning
=============  ======  =================  ============================================
in_burst       in      4                  slot_framer
est_busy       in      4                  pilot_estimator
interp_busy    in      4                  wiener_interp busy
pipe_empty     in      1                  wiener_interp
class_busy     in      5                  wiener_interp
rx_live        in      1                  rx_fifo
rx_drops       in      8                  rx_fifo drops
slot_drops     in      [3:0][15:0]        slot_framer
noise_var      in      [3:0][27:0]        pilot_estimator
snr_lost       in      [3:0][7:0]         snr_reporter
pilot_ptr      in      [3:0][6:0]         pilot_estimator
sh_carrier_en  out     4                  shadows
sh_mod         out     4
sh_burst_len   out     [3:0][7:0]
sh_class       out     [3:0][2:0]
sh_point       out     [1:0][31:0][15:0]
sh_energy      out     [1:0][31:0][15:0]
cfg_load       out     1                  pulse at a global load
coef_h_*       out/in                     coef_store host port
pilot_h_*      out/in                     pilot_store host port
=============  ======  =================  ============================================
