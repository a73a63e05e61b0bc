# ------------------------------------------------------------------------------
# tools.mk : the tools that run each step, and their options
# ------------------------------------------------------------------------------

# ==============================================================================
# Synthesis
# ==============================================================================

SYNTH_TOOL      := gatesyn
SYNTH_SCRIPT    := tools/synth.tcl
# The constraints source the sign-off command's port-budget procedures
SYNTH_SDC_DIR   := /opt/signoff
synthesize       = $(SYNTH_TOOL) $(SYNTH_SCRIPT)

# ==============================================================================
# Layout
# ==============================================================================

LAYOUT_TOOL     := laypnr
LAYOUT_HOOKS    := tools/layout_hooks.tcl
# $(call layout_stage,script,log)
layout_stage     = LAYOUT_HOOKS="$(LAYOUT_HOOKS)" \
                   $(LAYOUT_TOOL) -exit -no_init -no_splash -threads $(THREADS) -log $(2) $(1)

# ==============================================================================
# Pictures and checks on the layout
# ==============================================================================

VIEW_TOOL       := openroad
# $(call view_script,script,log)
view_script      = $(VIEW_TOOL) -exit -no_init -no_splash -threads $(THREADS) -log $(2) $(1)

# ==============================================================================
# Simulation and equivalence
# ==============================================================================

SIM_TOOL        := poppy
EQUIV_TOOL      := eqcheck

# Kit models, functional. Each flop and latch takes one time unit, so a
# clock tree without delays never races the flops behind it.
SIM_KIT_MODELS  := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
                   $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
                   $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v \
                   $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
SIM_OPTIONS     := -DFUNCTIONAL -DUNIT_DELAY=\#1 -nospecify $(addprefix -v ,$(SIM_KIT_MODELS))
# $(call simulate,top,sources and plusargs,log)
simulate         = $(SIM_TOOL) sim --top $(1) $(SIM_OPTIONS) $(2) > $(3) 2>&1

# Reference from the RTL, netlist copy, job file and proof
check_equivalence = tools/equiv.sh

# ==============================================================================
# Reports and netlists from a finished layout
# ==============================================================================

# $(call layout_script,script,log)
layout_script    = $(LAYOUT_TOOL) -exit -no_init -no_splash -threads $(THREADS) -log $(2) $(1)
