# ============================================================================
# touba_demod.toml : sign-off configuration of the block
# ============================================================================

include  = "signoff/touba_demod.limits.toml"
design   = "design.json"
patience = 3

# cfg_clk comes from the chip clock generator at half the core_clk rate, with
# rising edges aligned, and paths between the two are timed as synchronous
related_clocks = [["cfg_clk", "core_clk"]]

# The layout's folder; another build of the flow is judged with
# -D flow=FOLDER
[vars]
flow = "build/flow"

# The ECO's database is the last routed one
[files]
synth = "build/synth/touba_demod.v"
def   = "$flow/7_eco.def"
gds   = "$flow/7_eco.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/touba_demod_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/touba_demod_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The layout is made with run-time copies of the SRAM views: the LEF gains a
# gate area on each input pin for antenna repair, and in the Liberty the
# 0.04 ns slew limit on address and mask pins becomes the views' default of
# 0.5 ns, which the electrical check then holds pin by pin. The kit has a
# typical view only, which serves at every corner with the derates of the
# constraints.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
gds  = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds"

[macro.lib]
slow    = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib"
typical = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib"
fast    = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef  = "build/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
gds  = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds"

[macro.lib]
slow    = "build/kit/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib"
typical = "build/kit/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib"
fast    = "build/kit/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The chip feeds the block from a flip-chip bump array of 190.4 um pitch (seven
# met5 strap pitches), VDD and VSS in alternate columns, each bump on the met5
# strap of its net nearest to its row. make power-sources writes the list from
# the grid's DEF.
[power]
# power sources: begin (written by scripts/power_sources.py from the grid's DEF)
sources.VDD = [
    ["met5", 95.2, 92.48], ["met5", 95.2, 282.88], ["met5", 95.2, 473.28], ["met5", 95.2, 663.68],
    ["met5", 95.2, 854.08], ["met5", 95.2, 1044.48], ["met5", 95.2, 1234.88], ["met5", 95.2, 1425.28],
    ["met5", 95.2, 1615.68], ["met5", 95.2, 1806.08], ["met5", 95.2, 1996.48], ["met5", 95.2, 2186.88],
    ["met5", 476.0, 92.48], ["met5", 476.0, 282.88], ["met5", 476.0, 473.28], ["met5", 476.0, 663.68],
    ["met5", 476.0, 854.08], ["met5", 476.0, 1044.48], ["met5", 476.0, 1234.88], ["met5", 476.0, 1425.28],
    ["met5", 476.0, 1615.68], ["met5", 476.0, 1806.08], ["met5", 476.0, 1996.48], ["met5", 476.0, 2186.88],
    ["met5", 856.8, 92.48], ["met5", 856.8, 282.88], ["met5", 856.8, 473.28], ["met5", 856.8, 663.68],
    ["met5", 856.8, 854.08], ["met5", 856.8, 1044.48], ["met5", 856.8, 1234.88], ["met5", 856.8, 1425.28],
    ["met5", 856.8, 1615.68], ["met5", 856.8, 1806.08], ["met5", 856.8, 1996.48], ["met5", 856.8, 2186.88],
    ["met5", 1237.6, 92.48], ["met5", 1237.6, 282.88], ["met5", 1237.6, 473.28], ["met5", 1237.6, 663.68],
    ["met5", 1237.6, 854.08], ["met5", 1237.6, 1044.48], ["met5", 1237.6, 1234.88], ["met5", 1237.6, 1425.28],
    ["met5", 1237.6, 1615.68], ["met5", 1237.6, 1806.08], ["met5", 1237.6, 1996.48], ["met5", 1237.6, 2186.88],
    ["met5", 1618.4, 92.48], ["met5", 1618.4, 282.88], ["met5", 1618.4, 473.28], ["met5", 1618.4, 663.68],
    ["met5", 1618.4, 854.08], ["met5", 1618.4, 1044.48], ["met5", 1618.4, 1234.88], ["met5", 1618.4, 1425.28],
    ["met5", 1618.4, 1615.68], ["met5", 1618.4, 1806.08], ["met5", 1618.4, 1996.48], ["met5", 1618.4, 2186.88],
    ["met5", 1999.2, 92.48], ["met5", 1999.2, 282.88], ["met5", 1999.2, 473.28], ["met5", 1999.2, 663.68],
    ["met5", 1999.2, 854.08], ["met5", 1999.2, 1044.48], ["met5", 1999.2, 1234.88], ["met5", 1999.2, 1425.28],
    ["met5", 1999.2, 1615.68], ["met5", 1999.2, 1806.08], ["met5", 1999.2, 1996.48], ["met5", 1999.2, 2186.88],
    ["met5", 2380.0, 92.48], ["met5", 2380.0, 282.88], ["met5", 2380.0, 473.28], ["met5", 2380.0, 663.68],
    ["met5", 2380.0, 854.08], ["met5", 2380.0, 1044.48], ["met5", 2380.0, 1234.88], ["met5", 2380.0, 1425.28],
    ["met5", 2380.0, 1615.68], ["met5", 2380.0, 1806.08], ["met5", 2380.0, 1996.48], ["met5", 2380.0, 2186.88],
    ["met5", 2760.8, 92.48], ["met5", 2760.8, 282.88], ["met5", 2760.8, 473.28], ["met5", 2760.8, 663.68],
    ["met5", 2760.8, 854.08], ["met5", 2760.8, 1044.48], ["met5", 2760.8, 1234.88], ["met5", 2760.8, 1425.28],
    ["met5", 2760.8, 1615.68], ["met5", 2760.8, 1806.08], ["met5", 2760.8, 1996.48], ["met5", 2760.8, 2186.88],
    ["met5", 3141.6, 92.48], ["met5", 3141.6, 282.88], ["met5", 3141.6, 473.28], ["met5", 3141.6, 663.68],
    ["met5", 3141.6, 854.08], ["met5", 3141.6, 1044.48], ["met5", 3141.6, 1234.88], ["met5", 3141.6, 1425.28],
    ["met5", 3141.6, 1615.68], ["met5", 3141.6, 1806.08], ["met5", 3141.6, 1996.48], ["met5", 3141.6, 2186.88],
    ["met5", 3522.4, 92.48], ["met5", 3522.4, 282.88], ["met5", 3522.4, 473.28], ["met5", 3522.4, 663.68],
    ["met5", 3522.4, 854.08], ["met5", 3522.4, 1044.48], ["met5", 3522.4, 1234.88], ["met5", 3522.4, 1425.28],
    ["met5", 3522.4, 1615.68], ["met5", 3522.4, 1806.08], ["met5", 3522.4, 1996.48], ["met5", 3522.4, 2186.88]
]

sources.VSS = [
    ["met5", 285.6, 106.08], ["met5", 285.6, 296.48], ["met5", 285.6, 486.88], ["met5", 285.6, 677.28],
    ["met5", 285.6, 867.68], ["met5", 285.6, 1058.08], ["met5", 285.6, 1248.48], ["met5", 285.6, 1438.88],
    ["met5", 285.6, 1629.28], ["met5", 285.6, 1819.68], ["met5", 285.6, 2010.08], ["met5", 285.6, 2200.48],
    ["met5", 666.4, 106.08], ["met5", 666.4, 296.48], ["met5", 666.4, 486.88], ["met5", 666.4, 677.28],
    ["met5", 666.4, 867.68], ["met5", 666.4, 1058.08], ["met5", 666.4, 1248.48], ["met5", 666.4, 1438.88],
    ["met5", 666.4, 1629.28], ["met5", 666.4, 1819.68], ["met5", 666.4, 2010.08], ["met5", 666.4, 2200.48],
    ["met5", 1047.2, 106.08], ["met5", 1047.2, 296.48], ["met5", 1047.2, 486.88], ["met5", 1047.2, 677.28],
    ["met5", 1047.2, 867.68], ["met5", 1047.2, 1058.08], ["met5", 1047.2, 1248.48], ["met5", 1047.2, 1438.88],
    ["met5", 1047.2, 1629.28], ["met5", 1047.2, 1819.68], ["met5", 1047.2, 2010.08], ["met5", 1047.2, 2200.48],
    ["met5", 1428.0, 106.08], ["met5", 1428.0, 296.48], ["met5", 1428.0, 486.88], ["met5", 1428.0, 677.28],
    ["met5", 1428.0, 867.68], ["met5", 1428.0, 1058.08], ["met5", 1428.0, 1248.48], ["met5", 1428.0, 1438.88],
    ["met5", 1428.0, 1629.28], ["met5", 1428.0, 1819.68], ["met5", 1428.0, 2010.08], ["met5", 1428.0, 2200.48],
    ["met5", 1808.8, 106.08], ["met5", 1808.8, 296.48], ["met5", 1808.8, 486.88], ["met5", 1808.8, 677.28],
    ["met5", 1808.8, 867.68], ["met5", 1808.8, 1058.08], ["met5", 1808.8, 1248.48], ["met5", 1808.8, 1438.88],
    ["met5", 1808.8, 1629.28], ["met5", 1808.8, 1819.68], ["met5", 1808.8, 2010.08], ["met5", 1808.8, 2200.48],
    ["met5", 2189.6, 106.08], ["met5", 2189.6, 296.48], ["met5", 2189.6, 486.88], ["met5", 2189.6, 677.28],
    ["met5", 2189.6, 867.68], ["met5", 2189.6, 1058.08], ["met5", 2189.6, 1248.48], ["met5", 2189.6, 1438.88],
    ["met5", 2189.6, 1629.28], ["met5", 2189.6, 1819.68], ["met5", 2189.6, 2010.08], ["met5", 2189.6, 2200.48],
    ["met5", 2570.4, 106.08], ["met5", 2570.4, 296.48], ["met5", 2570.4, 486.88], ["met5", 2570.4, 677.28],
    ["met5", 2570.4, 867.68], ["met5", 2570.4, 1058.08], ["met5", 2570.4, 1248.48], ["met5", 2570.4, 1438.88],
    ["met5", 2570.4, 1629.28], ["met5", 2570.4, 1819.68], ["met5", 2570.4, 2010.08], ["met5", 2570.4, 2200.48],
    ["met5", 2951.2, 106.08], ["met5", 2951.2, 296.48], ["met5", 2951.2, 486.88], ["met5", 2951.2, 677.28],
    ["met5", 2951.2, 867.68], ["met5", 2951.2, 1058.08], ["met5", 2951.2, 1248.48], ["met5", 2951.2, 1438.88],
    ["met5", 2951.2, 1629.28], ["met5", 2951.2, 1819.68], ["met5", 2951.2, 2010.08], ["met5", 2951.2, 2200.48],
    ["met5", 3332.0, 106.08], ["met5", 3332.0, 296.48], ["met5", 3332.0, 486.88], ["met5", 3332.0, 677.28],
    ["met5", 3332.0, 867.68], ["met5", 3332.0, 1058.08], ["met5", 3332.0, 1248.48], ["met5", 3332.0, 1438.88],
    ["met5", 3332.0, 1629.28], ["met5", 3332.0, 1819.68], ["met5", 3332.0, 2010.08], ["met5", 3332.0, 2200.48]
]
# power sources: end

# ----------------------------------------------------------------------------
# Allowed structures
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "Every register and window word is 32 bits and word-aligned, so the two low bits of an AXI4-Lite byte address are ignored, as the interface document's address map gives. Byte lanes are chosen by s_axi_wstrb."

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "Lockup latches between clock domains on a scan chain, inserted when the chains are stitched. Each is transparent while the clock of the flop before it is low, so the next domain takes the bit half a scan period later."

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_rx_fifo.wptr_gray", "u_rx_fifo.rptr_gray"]
reason = "Gray-coded FIFO pointers, each into a sync_2ff. One bit changes per update, at most once per 20.0 ns (write) or 19.23 ns (read). Delay and bit-to-bit skew to the first stage are bounded by the crossing bounds of the specification and measured by the Gray-pointer bound report at both corners."

[[crossing]]
scheme = "synchroniser"
from   = ["u_rx_fifo.drop_gray"]
reason = "Gray-coded drop counter of the rx_fclk domain into a sync_2ff. One bit changes per dropped word, at most once per 20.0 ns, and the host reads the decoded core_clk copy."

[[crossing]]
scheme = "synchroniser"
from   = ["u_rx_fifo.rx_live_wr", "u_rx_fifo.core_live"]
reason = "Live flags of the FIFO pair reset, each into a sync_2ff. A flag changes once per reset and then holds, and its bound makes it arrive no later than the pointer change it guards."

[[crossing]]
scheme = "qualified"
from   = ["u_rx_fifo.mem"]
to     = ["u_rx_fifo.rdata"]
reason = "FIFO words are loaded into rdata only behind the synchronized write pointer, no earlier than the third core_clk edge after the pointer update, and an entry is not written again until the synchronized read pointer has passed it."

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "cfg_rst_n", "rx_rst_n"]
to     = ["u_core_rst.stage1", "u_core_rst.stage2", "u_cfg_rst.stage1", "u_cfg_rst.stage2",
          "u_rx_rst.stage1", "u_rx_rst.stage2"]
reason = "Asynchronous reset inputs into one reset_sync per domain, which asserts with the input and releases on the second rising edge of the domain clock."

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "cfg_rst_n"]
to     = ["u_core_srst.stage1", "u_cfg_srst.stage1", "u_core_config.u_cfg_up_sync.stage1"]
reason = "Synchronous reset copies for the boundary registers, and the core_clk copy of cfg_rst_n that stops the core's group loads while the register file is in reset. The raw reset enters the data input of a sync_2ff, so the copy asserts and releases on a clock edge of the synchronizer's domain."

[[crossing]]
scheme = "static"
from   = ["test_mode", "scan_en"]
reason = "Test controls, held low in functional mode and changed by the tester only while the clocks are stopped. With test_mode high the reset synchronizers pass the reset pins straight through, and the tester holds every reset inactive while the chains shift."

[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["scan_in"]
reason = "In shift every clock root is scan_clk through its clock mux, and the chains change root only through a lockup latch."

# ----------------------------------------------------------------------------
# Logic added after synthesis
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "Scan flops are swapped in after the floorplan and stitched after global placement. The RTL ties scan_out low and leaves scan_in unread. Each stitched scan_out is the chain's last bit gated by scan_en, so with scan_en low, the functional mode, the outputs stay low as in the RTL."

# ----------------------------------------------------------------------------
# Release 1.1 goals
# ----------------------------------------------------------------------------

# Standard-cell area of the signed layout, power at the workload and the
# clock trees' share of it, against release 1.0's 1.707 mm2, 326.8 mW and
# 65.3 mW (specification, sections 16 and 18)
[[goal]]
figure = "cell_area_um2"
max    = 1550000

[[goal]]
figure = "power_mw"
max    = 305.0

[[goal]]
figure = "clock_power_mw"
max    = 55.0
