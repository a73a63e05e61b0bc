# ============================================================================
# touba_demod.toml : sign-off configuration of the block
# ============================================================================

include  = "signoff/touba_demod.limits.toml"
design   = "design.json"
patience = 3

# cfg_clk comes from the chip clock generator at half the core_clk rate, with
# rising edges aligned, and paths between the two are timed as synchronous
related_clocks = [["cfg_clk", "core_clk"]]

[files]
synth = "build/synth/touba_demod.v"
def   = "build/flow/6_final.def"
gds   = "build/flow/6_final.gds"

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

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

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
to     = ["u_core_srst.stage1", "u_cfg_srst.stage1"]
reason = "Synchronous reset copies for the boundary registers. The raw reset enters the data input of a sync_2ff, so the copy asserts and releases on a clock edge of its own domain."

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
reason = "Scan flops are swapped in after the floorplan and stitched after global placement. The RTL ties scan_out low and leaves scan_in unread, and scan_en low gives the functional mode."
