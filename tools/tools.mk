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
# $(call layout_stage,script,log)
layout_stage     = $(LAYOUT_TOOL) -exit -no_init -no_splash -threads $(THREADS) -log $(2) $(1)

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
