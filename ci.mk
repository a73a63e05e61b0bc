# ------------------------------------------------------------------------------
# ci.mk : continuous integration steps
# ------------------------------------------------------------------------------

.PHONY: ci ci-bench ci-flow ci-early ci-equiv route-check

SIGNOFF_CONFIG := signoff/touba_demod.toml
SIGNOFF_OUT    := $(BUILD)/signoff

# The one list of open items, which the sign-off command and the own checks
# read alike
PENDING_LIST   := tb/pending

# The flow runs through the ECO, the last routed stage, and the equivalence
# check takes that stage's netlist
CI_FLOW_TARGET ?= eco
CI_LAYOUT_DEF  ?= $(FLOW_DIR)/7_eco.def
CI_STEPS       ?= ci-bench ci-flow reset-fanin check-floorplan ci-early route-check ci-equiv

# The steps run in make's dry run too, so that 'make -n ci' lists them all
ci:
	CI_STEPS="$(CI_STEPS)" MAKE="$(MAKE)" scripts/ci.sh

# ==============================================================================
# Bench and RTL
# ==============================================================================

# Lock, design, testbench, coverage and mutants; an open item must be pending
ci-bench:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)_ci_bench

# ==============================================================================
# Layout
# ==============================================================================

ci-flow:
	$(MAKE) --no-print-directory $(CI_FLOW_TARGET)

# Constraints and taps on the placed layout, in every mode and corner
ci-early: $(FLOW_DIR)/4_place.odb
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(FLOW_DIR)/4_place.def --out $(SIGNOFF_OUT)_ci_early

# Reads the reports of the last flow run as they stand, and never starts a
# stage, so a missing report fails here
route-check: $(SRAM_LEFS)
	python3 scripts/route_check.py --flow $(FLOW_DIR) --stage $(basename $(notdir $(CI_LAYOUT_DEF))) \
	    --pending $(PENDING_LIST) --lef $(CELL_LEF) $(SRAM_LEFS)

# A stage that is missing fails the proof, rather than leaving an older
# netlist to be proved
ci-equiv:
	$(MAKE) --no-print-directory equiv LAST_DEF=$(CI_LAYOUT_DEF)
