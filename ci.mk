# ------------------------------------------------------------------------------
# ci.mk : continuous integration steps
# ------------------------------------------------------------------------------

.PHONY: ci ci-bench ci-early ci-flow

SIGNOFF_CONFIG := signoff/touba_demod.toml

# The flow runs as far as the layout goes, then its own checks
CI_FLOW_TARGET ?= place
CI_STEPS       ?= ci-bench ci-flow check-floorplan ci-early

ci:
	CI_STEPS="$(CI_STEPS)" scripts/ci.sh

# Lock, design and testbench, with mutants; an open item must be pending
ci-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(BUILD)/signoff_ci

ci-flow:
	$(MAKE) --no-print-directory $(CI_FLOW_TARGET)

# Constraints and taps on the placed layout, in every mode and corner
ci-early: $(FLOW_DIR)/4_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/4_place.def
