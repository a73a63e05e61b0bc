# ------------------------------------------------------------------------------
# integration.mk : figures for chip integration from the signed layout
# ------------------------------------------------------------------------------

.PHONY: clock-offset pin-table interface-slack model-arcs

INTEGRATION_DIR := $(BUILD)/integration

# Commit of the sources that built the layout, which the pin table names
LAYOUT_COMMIT   ?= 54ec6f7

# ==============================================================================
# Clock offset
# ==============================================================================

# Both corners of a routed layout, each with the parasitics extracted beside
# its DEF. A missing SPEF fails the corner rather than falling back on
# estimated wires. Each corner runs even when the one before it fails.
clock-offset: $(SRAM_LIBS) $(SRAM_LEFS)
	@mkdir -p $(INTEGRATION_DIR)
	@status=0; \
	for corner in $(REPORT_CORNERS); do \
	  report=$(INTEGRATION_DIR)/clock_offset_$$corner; \
	  if [ $$corner = ss ]; then suffix=slow; else suffix=fast; fi; \
	  spef=$(dir $(LAYOUT_DEF))$(LAYOUT_STAGE)_$$suffix.spef; \
	  rm -f $$report.txt; \
	  CORNER=$$corner LAYOUT_DEF=$(LAYOUT_DEF) LAYOUT_SPEF=$$spef REPORT=$$report.txt \
	  SRAM_LIBS="$(SRAM_LIBS)" SRAM_LEFS="$(SRAM_LEFS)" \
	  $(call layout_script,scripts/clock_offset.tcl,$$report.log) > /dev/null 2>&1 || status=1; \
	  if [ -f $$report.txt ]; then cat $$report.txt; else tail -5 $$report.log; status=1; fi; \
	done; \
	rm -f $(INTEGRATION_DIR)/clock_offset.txt; \
	for corner in $(REPORT_CORNERS); do \
	  report=$(INTEGRATION_DIR)/clock_offset_$$corner.txt; \
	  if [ -f $$report ]; then cat $$report >> $(INTEGRATION_DIR)/clock_offset.txt; fi; \
	done; \
	exit $$status

# ==============================================================================
# Pin table
# ==============================================================================

# The committed table of the signed layout's pins
pin-table:
	python3 scripts/pin_table.py $(LAYOUT_DEF) doc/pins.csv --commit $(LAYOUT_COMMIT)

# ==============================================================================
# Port and crossing slack of a full sign-off run
# ==============================================================================

# The interface and crossing tables of the integration notes, from the timing
# tables of a full sign-off run (its --out folder) named SIGNOFF_RUN
SIGNOFF_RUN     ?= signoff_release
SIGNOFF_RUN_DIR ?= $(SIGNOFF_OUT)_full

interface-slack:
	@mkdir -p $(INTEGRATION_DIR)
	python3 scripts/interface_slack.py $(SIGNOFF_RUN_DIR) --run $(SIGNOFF_RUN) > $(INTEGRATION_DIR)/interface_slack.rst
	@cat $(INTEGRATION_DIR)/interface_slack.rst

# ==============================================================================
# Hand-off model arcs
# ==============================================================================

# The models' clock tree and port arcs at the transitions of the sign-off
# driver, for the comparison of the integration notes with the block's own
# figures. It reads the hand-off set as it stands.
MODEL_PINS ?= llr_ready llr_data[11] llr_data[9] llr_data[26] snr_ready snr_tag[0] snr_data[14] \
              s_axi_wvalid s_axi_araddr[9] s_axi_rdata[21] s_axi_rvalid

model-arcs:
	@mkdir -p $(INTEGRATION_DIR)
	python3 scripts/model_arcs.py --views $(BUILD)/handoff --kit $(CELL_LIB_DIR) \
	    $(foreach pin,$(MODEL_PINS),'$(pin)') > $(INTEGRATION_DIR)/model_arcs.txt
	@cat $(INTEGRATION_DIR)/model_arcs.txt
