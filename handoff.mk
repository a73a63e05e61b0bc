# ------------------------------------------------------------------------------
# handoff.mk : views, constraints and reports for chip integration
# ------------------------------------------------------------------------------

.PHONY: handoff handoff-views handoff-reports

HANDOFF_DIR      := $(BUILD)/handoff
HANDOFF_WORK     := $(HANDOFF_DIR)/work
HANDOFF_VIEWS    := $(notdir $(VIEW_FILES)) $(DESIGN_TOP)_pg.v
HANDOFF_REPORTS  := clock_report lane_report gray_report
HANDOFF_MODES    := func shift
HANDOFF_CHECKS   := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(REPORT_CORNERS),sdc_$(mode)_$(corner))) gds \
                    $(foreach corner,$(REPORT_CORNERS),model_$(corner))

# The hand-off takes the ECO's layout as it stands and never starts a stage.
# A fresh checkout leaves the GDS script newer than the ECO's GDS, which
# would otherwise be streamed again into the layout's folder.
HANDOFF_KEEP     := -o $(FLOW_DIR)/$(VIEW_STAGE).sum -o flow/stream_gds.py

# Written by the layout session together with the plain netlist
$(VIEW_DIR)/$(DESIGN_TOP)_pg.v: $(VIEW_DIR)/$(DESIGN_TOP).v ;

# ==============================================================================
# Views and reports
# ==============================================================================

handoff-views:
	$(MAKE) --no-print-directory $(HANDOFF_KEEP) VIEW_DIR=$(HANDOFF_WORK)/views \
	    views $(HANDOFF_WORK)/views/$(DESIGN_TOP)_pg.v

# A report that fails still goes into the hand-off, and its verdict is judged
# with the others when the manifest is written
handoff-reports:
	@mkdir -p $(HANDOFF_WORK)/reports; \
	for report in $(HANDOFF_REPORTS); do \
	  $(MAKE) --no-print-directory REPORT_DIR=$(HANDOFF_WORK)/reports LAYOUT_DEF=$(FLOW_DIR)/$(VIEW_STAGE).def \
	      $$(echo $$report | tr _ -) > $(HANDOFF_WORK)/reports/$$report.out 2>&1; \
	  echo "$$report: make exit $$?"; \
	done

# ==============================================================================
# Hand-off folder
# ==============================================================================

# Each check writes a report with its verdict, and a check that stops
# without one fails. The manifest judges every report and check at the end.
handoff: handoff-views handoff-reports
	@mkdir -p $(HANDOFF_DIR)/reports $(HANDOFF_DIR)/checks
	@for name in $(HANDOFF_VIEWS); do \
	  cmp -s $(HANDOFF_WORK)/views/$$name $(HANDOFF_DIR)/$$name || cp $(HANDOFF_WORK)/views/$$name $(HANDOFF_DIR)/ || exit 1; \
	done
	rm -f $(HANDOFF_DIR)/reports/*.txt $(HANDOFF_DIR)/checks/*.txt
	cp $(addprefix $(HANDOFF_WORK)/reports/,$(addsuffix *.txt,$(HANDOFF_REPORTS))) $(HANDOFF_DIR)/reports/

	@for mode in $(HANDOFF_MODES); do \
	  for corner in $(REPORT_CORNERS); do \
	    check=sdc_$${mode}_$$corner; \
	    CHECK_SDC=$(HANDOFF_DIR)/$(DESIGN_TOP)_$$mode.sdc CHECK_CORNER=$$corner CHECK_LIB=$$(printenv LIB_$$corner) \
	    CHECK_NETLIST=$(HANDOFF_DIR)/$(DESIGN_TOP).v CHECK_SPEF=$(HANDOFF_DIR)/$(DESIGN_TOP)_$$corner.spef \
	    SRAM_LIBS="$(SRAM_LIBS)" DESIGN_TOP=$(DESIGN_TOP) REPORT=$(HANDOFF_DIR)/checks/$$check.txt \
	    $(call layout_script,scripts/check_handoff_sdc.tcl,$(HANDOFF_WORK)/$$check.log) > /dev/null 2>&1 \
	      || tail -3 $(HANDOFF_WORK)/$$check.log; \
	    grep -sE '^(setup|hold|FAIL|PASS)' $(HANDOFF_DIR)/checks/$$check.txt | sed "s/^/$$check: /"; \
	  done; \
	done

	@$(PYTHON_EXE) scripts/check_handoff_gds.py --gds $(HANDOFF_DIR)/$(DESIGN_TOP).gds --netlist $(HANDOFF_DIR)/$(DESIGN_TOP).v \
	    --top $(DESIGN_TOP) $(addprefix --macro ,$(SRAM_NAMES)) > $(HANDOFF_DIR)/checks/gds.txt 2>&1; \
	grep -E '^(macro|FAIL|PASS)' $(HANDOFF_DIR)/checks/gds.txt | sed 's/^/gds: /'

	@for corner in $(REPORT_CORNERS); do \
	  $(PYTHON_EXE) scripts/check_handoff_model.py --lib $(HANDOFF_DIR)/$(DESIGN_TOP)_$$corner.lib \
	      --sdc $(SDC_FUNC) > $(HANDOFF_DIR)/checks/model_$$corner.txt 2>&1; \
	  grep -E '^(core_clk|FAIL|PASS)' $(HANDOFF_DIR)/checks/model_$$corner.txt | sed "s/^/model_$$corner: /"; \
	done

	$(PYTHON_EXE) scripts/handoff_manifest.py --folder $(HANDOFF_DIR) --exclude work \
	    --layout $(FLOW_DIR)/$(VIEW_STAGE).odb --pending $(PENDING_LIST) \
	    --verdicts $(foreach report,$(HANDOFF_REPORTS),$(foreach corner,$(REPORT_CORNERS),$(HANDOFF_DIR)/reports/$(report)_$(corner).txt)) \
	               $(foreach check,$(HANDOFF_CHECKS),$(HANDOFF_DIR)/checks/$(check).txt)
