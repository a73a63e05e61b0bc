# ------------------------------------------------------------------------------
# Makefile : synthesis and layout of touba_demod
# ------------------------------------------------------------------------------

NUM_LANES     ?= 1
THREADS       ?= 8

DESIGN_TOP    := touba_demod
RTL_FILE_LIST ?= rtl/files.f
BUILD         := build
SYNTH_DIR     := $(BUILD)/synth
FLOW_DIR      := $(BUILD)/flow
KIT_DIR       := $(BUILD)/kit

include tools/tools.mk

.PHONY: all synth floorplan pdn scan place cts route gds eco views picture check-floorplan slew-census sram-slew-probe power-sources layout-picture clean
.DELETE_ON_ERROR:

all: place

# ==============================================================================
# Kit views
# ==============================================================================

PLATFORM      := $(FLOW_HOME)/platforms/sky130hd
CELL_LIB_DIR  := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_DIR      := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_NAMES    := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8

TECH_LEF      := $(PLATFORM)/lef/sky130_fd_sc_hd.tlef
CELL_LEF      := $(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef
RC_SETTINGS   := $(PLATFORM)/setRC.tcl
LIB_SLOW      := $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
LIB_FAST      := $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
SRAM_LIBS     := $(foreach name,$(SRAM_NAMES),$(KIT_DIR)/$(name)_TT_1p8V_25C.lib)
SRAM_LEFS     := $(foreach name,$(SRAM_NAMES),$(KIT_DIR)/$(name).lef)

# Run-time copies of the SRAM views. In the Liberty, the 0.04 ns slew limit
# on address and mask pins, which no driver meets, becomes the views' own
# default of 0.5 ns, so that repair and sign-off hold those pins to it pin by
# pin (a deleted limit would leave them unchecked). The LEF gains a gate area
# on each input pin, so that antenna repair protects the nets into the macros.
$(KIT_DIR)/%_TT_1p8V_25C.lib: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed 's/max_transition *: *0\.04 *;/max_transition : 0.5 ;/' $< > $@
	@if grep -q 'max_transition *: *0\.04' $@ || ! grep -q 'max_transition : 0.5 ;' $@; then \
	    rm -f $@; echo "kit: address and mask slew limits not rewritten in $@"; exit 1; fi

$(KIT_DIR)/%.lef: $(SRAM_DIR)/lef/%.lef
	@mkdir -p $(@D)
	sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

# ==============================================================================
# Content stamps
# ==============================================================================

# A stamp changes only when the content of its inputs or settings changes,
# so a stage is redone on new content and never on a new date alone.
# $(call stamp,file,inputs,settings)
define stamp
	@mkdir -p $(dir $(1))
	@{ echo '$(3)'; sha256sum $(2); } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

.PHONY: FORCE
FORCE:

# ==============================================================================
# Synthesis
# ==============================================================================

RTL_FILES     = $(shell sed -e 's|//.*||' -e '/^[[:space:]]*[-+]/d' -e '/^[[:space:]]*$$/d' $(RTL_FILE_LIST))
SDC_FUNC      := constraints/touba_demod_func.sdc
SDC_SHIFT     := constraints/touba_demod_shift.sdc
SDC_FILES     := $(SDC_FUNC) $(SDC_SHIFT) constraints/touba_demod_common.sdc
NETLIST       := $(SYNTH_DIR)/$(DESIGN_TOP).v

synth: $(NETLIST)

$(SYNTH_DIR)/synth.sum: FORCE | $(SRAM_LIBS)
	$(call stamp,$@,$(RTL_FILE_LIST) $(RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT) $(SRAM_LIBS),NUM_LANES=$(NUM_LANES) $(RTL_FILE_LIST))

$(NETLIST): $(SYNTH_DIR)/synth.sum $(SRAM_LIBS)
	DESIGN_TOP=$(DESIGN_TOP) RTL_FILE_LIST=$(RTL_FILE_LIST) SYNTH_SDC=$(SDC_FUNC) SYNTH_DIR=$(SYNTH_DIR) \
	NUM_LANES=$(NUM_LANES) THREADS=$(THREADS) LIB_SLOW=$(LIB_SLOW) SRAM_LIBS="$(SRAM_LIBS)" TECH_LEF=$(TECH_LEF) \
	DONT_USE_CELLS="sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*" \
	SDC_READ_DIR=$(SYNTH_SDC_DIR) \
	$(synthesize) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	python3 scripts/unit_cells.py $@ > $(SYNTH_DIR)/unit_cells.txt
	cat $(SYNTH_DIR)/unit_cells.txt

# ==============================================================================
# Layout stages
# ==============================================================================

RC_RULES_DIR  := $(PDK_ROOT)/sky130A/libs.tech/openlane
RC_RULES_MAX  := $(RC_RULES_DIR)/rules.openrcx.sky130A.max.calibre
RC_RULES_MIN  := $(RC_RULES_DIR)/rules.openrcx.sky130A.min.calibre

export TECH_LEF CELL_LEF RC_SETTINGS LIB_SLOW LIB_FAST SDC_FUNC SDC_SHIFT FLOW_DIR RC_RULES_MAX RC_RULES_MIN

STAGE_COMMON  := flow/settings.tcl flow/load.tcl $(LAYOUT_HOOKS) $(SDC_FILES) $(SRAM_LIBS) $(SRAM_LEFS)

# $(call layout,stage,script,input)
define layout
	@mkdir -p $(FLOW_DIR)
	SRAM_LIBS="$(SRAM_LIBS)" SRAM_LEFS="$(SRAM_LEFS)" NETLIST=$(NETLIST) $(if $(3),STAGE_INPUT=$(3)) \
	$(call layout_stage,$(2),$(FLOW_DIR)/$(1).log) > /dev/null 2>&1 || { tail -30 $(FLOW_DIR)/$(1).log; exit 1; }
endef

# Timing of a routed stage on its extracted wires, in a session of its own
# $(call stage_report,stage)
define stage_report
	SRAM_LIBS="$(SRAM_LIBS)" SRAM_LEFS="$(SRAM_LEFS)" REPORT_STAGE=$(1) STAGE_INPUT=$(FLOW_DIR)/$(1).odb \
	$(call layout_stage,flow/report.tcl,$(FLOW_DIR)/$(1)_report.log) > /dev/null 2>&1 || { tail -30 $(FLOW_DIR)/$(1)_report.log; exit 1; }
	cat $(FLOW_DIR)/reports/$(1)_summary.txt
endef

floorplan: $(FLOW_DIR)/1_floorplan.odb
pdn:       $(FLOW_DIR)/2_pdn.odb
scan:      $(FLOW_DIR)/3_scan.odb
place:     $(FLOW_DIR)/4_place.odb
cts:       $(FLOW_DIR)/5_cts.odb
route:     $(FLOW_DIR)/6_final.odb
eco:       $(FLOW_DIR)/7_eco.odb

$(FLOW_DIR)/1_floorplan.sum: FORCE | $(NETLIST) $(SRAM_LIBS) $(SRAM_LEFS)
	$(call stamp,$@,$(NETLIST) $(STAGE_COMMON) flow/floorplan.tcl)
$(FLOW_DIR)/1_floorplan.odb: $(FLOW_DIR)/1_floorplan.sum
	$(call layout,1_floorplan,flow/floorplan.tcl)

$(FLOW_DIR)/2_pdn.sum: FORCE | $(FLOW_DIR)/1_floorplan.odb
	$(call stamp,$@,$(FLOW_DIR)/1_floorplan.odb $(STAGE_COMMON) flow/pdn.tcl)
$(FLOW_DIR)/2_pdn.odb: $(FLOW_DIR)/2_pdn.sum
	$(call layout,2_pdn,flow/pdn.tcl,$(FLOW_DIR)/1_floorplan.odb)

$(FLOW_DIR)/3_scan.sum: FORCE | $(FLOW_DIR)/2_pdn.odb
	$(call stamp,$@,$(FLOW_DIR)/2_pdn.odb $(STAGE_COMMON) flow/scan_swap.tcl)
$(FLOW_DIR)/3_scan.odb: $(FLOW_DIR)/3_scan.sum
	$(call layout,3_scan,flow/scan_swap.tcl,$(FLOW_DIR)/2_pdn.odb)

$(FLOW_DIR)/4_place.sum: FORCE | $(FLOW_DIR)/3_scan.odb
	$(call stamp,$@,$(FLOW_DIR)/3_scan.odb $(STAGE_COMMON) flow/place.tcl flow/scan_stitch.tcl)
$(FLOW_DIR)/4_place.odb: $(FLOW_DIR)/4_place.sum
	$(call layout,4_place,flow/place.tcl,$(FLOW_DIR)/3_scan.odb)

# The core_clk tree is built by design (flow/clock_trunk.tcl); CTS_TRUNK=0
# leaves it to the tree builder
CTS_TRUNK ?= 1
export CTS_TRUNK

$(FLOW_DIR)/5_cts.sum: FORCE | $(FLOW_DIR)/4_place.odb
	$(call stamp,$@,$(FLOW_DIR)/4_place.odb $(STAGE_COMMON) flow/cts.tcl flow/clock_trunk.tcl flow/clock_trunk_balance.tcl,CTS_TRUNK=$(CTS_TRUNK))
$(FLOW_DIR)/5_cts.odb: $(FLOW_DIR)/5_cts.sum
	$(call layout,5_cts,flow/cts.tcl,$(FLOW_DIR)/4_place.odb)

$(FLOW_DIR)/6_final.sum: FORCE | $(FLOW_DIR)/5_cts.odb
	$(call stamp,$@,$(FLOW_DIR)/5_cts.odb $(STAGE_COMMON) flow/route.tcl flow/report.tcl)
$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/6_final.sum
	$(call layout,6_final,flow/route.tcl,$(FLOW_DIR)/5_cts.odb)
	$(call stage_report,6_final)

# The ECO evens the core_clk tree (flow/clock_balance.tcl); CLOCK_BALANCE=0
# leaves it as the repairs made it
CLOCK_BALANCE ?= 1
export CLOCK_BALANCE

$(FLOW_DIR)/7_eco.sum: FORCE | $(FLOW_DIR)/6_final.odb
	$(call stamp,$@,$(FLOW_DIR)/6_final.odb $(STAGE_COMMON) flow/eco.tcl flow/clock_balance.tcl flow/report.tcl,CLOCK_BALANCE=$(CLOCK_BALANCE))
$(FLOW_DIR)/7_eco.odb: $(FLOW_DIR)/7_eco.sum
	$(call layout,7_eco,flow/eco.tcl,$(FLOW_DIR)/6_final.odb)
	$(call stage_report,7_eco)

# ==============================================================================
# GDS
# ==============================================================================

PYTHON_EXE    ?= python3
KLAYOUT_TECH  := $(PLATFORM)/sky130hd.lyt
CELL_GDS      := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
SRAM_GDS      := $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/gds/$(name).gds)

# $(call stream,stage)
define stream
	DEF=$(FLOW_DIR)/$(1).def GDS=$(FLOW_DIR)/$(1).gds TOP=$(DESIGN_TOP) KLAYOUT_TECH=$(KLAYOUT_TECH) \
	SRAM_LEFS="$(SRAM_LEFS)" CELL_GDS="$(CELL_GDS) $(SRAM_GDS)" \
	$(PYTHON_EXE) flow/stream_gds.py > $(FLOW_DIR)/$(1)_gds.log 2>&1 || { tail -20 $(FLOW_DIR)/$(1)_gds.log; exit 1; }
endef

# $(call routed_picture,stage)
define routed_picture
	QT_QPA_PLATFORM=offscreen DEF=$(FLOW_DIR)/$(1).def IMAGE=$(FLOW_DIR)/$(1).png IMAGE_WIDTH=900 \
	SRAM_LEFS="$(SRAM_LEFS)" $(call view_script,scripts/picture.tcl,$(FLOW_DIR)/$(1)_picture.log) \
	> /dev/null 2>&1 || { tail -5 $(FLOW_DIR)/$(1)_picture.log; exit 1; }
endef

gds: $(FLOW_DIR)/6_final.gds $(FLOW_DIR)/6_final.png $(FLOW_DIR)/7_eco.gds

$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.odb flow/stream_gds.py
	$(call stream,6_final)
$(FLOW_DIR)/6_final.png: $(FLOW_DIR)/6_final.odb scripts/picture.tcl
	$(call routed_picture,6_final)

$(FLOW_DIR)/7_eco.gds: $(FLOW_DIR)/7_eco.odb flow/stream_gds.py
	$(call stream,7_eco)

# The committed picture of the last routed layout, cut to a small palette
layout-picture: $(FLOW_DIR)/7_eco.odb scripts/picture.tcl
	$(call routed_picture,7_eco)
	convert $(FLOW_DIR)/7_eco.png -resize 720x -colors 48 -strip PNG8:runs/layout.png

# ==============================================================================
# Hand-off views
# ==============================================================================

# Views come from the ECO's database, the last routed one
VIEW_DIR      := $(BUILD)/views
VIEW_STAGE    := 7_eco
VIEW_FILES    := $(VIEW_DIR)/$(DESIGN_TOP).gds $(VIEW_DIR)/$(DESIGN_TOP).lef $(VIEW_DIR)/$(DESIGN_TOP).v \
                 $(VIEW_DIR)/$(DESIGN_TOP)_func.sdc $(VIEW_DIR)/$(DESIGN_TOP)_shift.sdc \
                 $(foreach corner,ss ff,$(VIEW_DIR)/$(DESIGN_TOP)_$(corner).lib $(VIEW_DIR)/$(DESIGN_TOP)_$(corner).spef)

views: $(VIEW_FILES)

$(VIEW_DIR)/$(DESIGN_TOP).gds: $(FLOW_DIR)/$(VIEW_STAGE).gds
	@mkdir -p $(@D)
	cp $< $@

# The timing models are made from constraints without the driving cells,
# which name the slow library
$(VIEW_DIR)/model.sdc: $(SDC_FILES)
	@mkdir -p $(@D)
	sed '/set_driving_cell/d' constraints/touba_demod_common.sdc > $(VIEW_DIR)/touba_demod_common.sdc
	cp $(SDC_FUNC) $@

# One session for each corner, so that neither model takes the other's delays
$(VIEW_DIR)/$(DESIGN_TOP)_%.lib $(VIEW_DIR)/$(DESIGN_TOP)_%.spef &: $(FLOW_DIR)/$(VIEW_STAGE).odb $(VIEW_DIR)/model.sdc flow/views.tcl
	VIEW_CORNER=$* VIEW_DIR=$(VIEW_DIR) MODEL_SDC=$(VIEW_DIR)/model.sdc SRAM_LIBS="$(SRAM_LIBS)" SRAM_LEFS="$(SRAM_LEFS)" \
	STAGE_INPUT=$(FLOW_DIR)/$(VIEW_STAGE).odb \
	$(call layout_stage,flow/views.tcl,$(VIEW_DIR)/views_$*.log) > /dev/null 2>&1 || { tail -20 $(VIEW_DIR)/views_$*.log; exit 1; }

$(VIEW_DIR)/$(DESIGN_TOP).lef $(VIEW_DIR)/$(DESIGN_TOP).v $(VIEW_DIR)/$(DESIGN_TOP)_func.sdc $(VIEW_DIR)/$(DESIGN_TOP)_shift.sdc &: \
		$(FLOW_DIR)/$(VIEW_STAGE).odb flow/views.tcl
	@mkdir -p $(VIEW_DIR)
	VIEW_CORNER=layout VIEW_DIR=$(VIEW_DIR) SRAM_LIBS="$(SRAM_LIBS)" SRAM_LEFS="$(SRAM_LEFS)" \
	STAGE_INPUT=$(FLOW_DIR)/$(VIEW_STAGE).odb \
	$(call layout_stage,flow/views.tcl,$(VIEW_DIR)/views_layout.log) > /dev/null 2>&1 || { tail -20 $(VIEW_DIR)/views_layout.log; exit 1; }

# ==============================================================================
# Checks and pictures
# ==============================================================================

# Slews of one timing-driven placement of the scan netlist before its repair,
# and the area that repair to each limit takes (specification section 16.1)
CENSUS_DIR    := $(BUILD)/census
CENSUS_LIMITS := 0.5 0.75 1.0 1.5

slew-census: $(FLOW_DIR)/3_scan.odb $(SRAM_LIBS) $(SRAM_LEFS)
	@mkdir -p $(CENSUS_DIR)
	CENSUS_DIR=$(CENSUS_DIR) CENSUS_LIMITS="$(CENSUS_LIMITS)" SRAM_LIBS="$(SRAM_LIBS)" SRAM_LEFS="$(SRAM_LEFS)" \
	STAGE_INPUT=$(FLOW_DIR)/3_scan.odb \
	$(call layout_stage,scripts/slew_census.tcl,$(CENSUS_DIR)/census.log) > /dev/null 2>&1 || { tail -20 $(CENSUS_DIR)/census.log; exit 1; }
	for limit in $(CENSUS_LIMITS); do \
	    CENSUS_DIR=$(CENSUS_DIR) CENSUS_LIMIT=$$limit SRAM_LIBS="$(SRAM_LIBS)" SRAM_LEFS="$(SRAM_LEFS)" \
	    STAGE_INPUT=$(CENSUS_DIR)/census_placed.odb \
	    $(call layout_stage,scripts/slew_census_repair.tcl,$(CENSUS_DIR)/census_repair_$$limit.log) > /dev/null 2>&1 || { tail -20 $(CENSUS_DIR)/census_repair_$$limit.log; exit 1; }; \
	done
	cat $(CENSUS_DIR)/census_counts.txt
	for limit in $(CENSUS_LIMITS); do cat $(CENSUS_DIR)/census_repair_$$limit.txt || exit 1; done

# The SRAM address and mask pins' 0.5 ns slew limit on the ECO layout, and a
# deliberately slow edge on the pin with the least slack, which the report
# must name
PROBE_DIR     := $(BUILD)/reports

sram-slew-probe: $(FLOW_DIR)/7_eco.odb $(SRAM_LIBS) $(SRAM_LEFS)
	@mkdir -p $(PROBE_DIR)
	PROBE_DIR=$(PROBE_DIR) PROBE_STAGE=7_eco PROBE_SLEW=0.8 SRAM_LIBS="$(SRAM_LIBS)" SRAM_LEFS="$(SRAM_LEFS)" \
	STAGE_INPUT=$(FLOW_DIR)/7_eco.odb \
	$(call layout_stage,scripts/sram_slew_probe.tcl,$(PROBE_DIR)/sram_slew_probe.log) > /dev/null 2>&1 || { tail -5 $(PROBE_DIR)/sram_slew_probe.log; exit 1; }
	tail -3 $(PROBE_DIR)/sram_slew_probe.txt

check-floorplan: $(FLOW_DIR)/4_place.odb
	DEF=$(FLOW_DIR)/4_place.def SRAM_LEFS="$(SRAM_LEFS)" \
	$(call view_script,scripts/check_floorplan.tcl,$(FLOW_DIR)/check_floorplan.log)

picture: $(FLOW_DIR)/4_place.odb
	QT_QPA_PLATFORM=offscreen DEF=$(FLOW_DIR)/4_place.def IMAGE=$(BUILD)/layout.png SRAM_LEFS="$(SRAM_LEFS)" \
	$(call view_script,scripts/picture.tcl,$(FLOW_DIR)/picture.log)

# Feed points of the sign-off's drop analysis, on the grid's straps
power-sources: $(FLOW_DIR)/2_pdn.odb
	python3 scripts/power_sources.py $(FLOW_DIR)/2_pdn.def signoff/touba_demod.toml

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(KIT_DIR) $(VIEW_DIR)

# ==============================================================================
# Sign-off reports
# ==============================================================================

.PHONY: clock-report lane-report gray-report reset-fanin

REPORT_DIR     := $(BUILD)/reports
REPORT_CORNERS := ss ff
LIB_ss         := $(LIB_SLOW)
LIB_ff         := $(LIB_FAST)
export LIB_ss LIB_ff

# The latest layout with a clock tree, with each corner's parasitics once it
# is routed
LAYOUT_DEF     ?= $(firstword $(wildcard $(FLOW_DIR)/7_eco.def $(FLOW_DIR)/6_final.def) $(FLOW_DIR)/5_cts.def)
LAYOUT_STAGE    = $(basename $(notdir $(LAYOUT_DEF)))
LAYOUT_ROUTED   = $(filter-out 5_cts,$(LAYOUT_STAGE))

# Each corner runs even when the one before it fails, and the corners are
# joined into one report for hand-off.
# $(call corner_report,name,script)
define corner_report
	@mkdir -p $(REPORT_DIR)
	@status=0; \
	for corner in $(REPORT_CORNERS); do \
	  report=$(REPORT_DIR)/$(1)_$$corner; \
	  spef=; \
	  if [ -n "$(LAYOUT_ROUTED)" ]; then \
	    if [ $$corner = ss ]; then spef=$(FLOW_DIR)/$(LAYOUT_STAGE)_slow.spef; else spef=$(FLOW_DIR)/$(LAYOUT_STAGE)_fast.spef; fi; \
	  fi; \
	  rm -f $$report.txt; \
	  CORNER=$$corner LAYOUT_DEF=$(LAYOUT_DEF) LAYOUT_SPEF=$$spef REPORT=$$report.txt \
	  SRAM_LIBS="$(SRAM_LIBS)" SRAM_LEFS="$(SRAM_LEFS)" \
	  $(call layout_script,$(2),$$report.log) > /dev/null 2>&1 || status=1; \
	  if [ -f $$report.txt ]; then cat $$report.txt; else tail -5 $$report.log; status=1; fi; \
	done; \
	cat $(foreach corner,$(REPORT_CORNERS),$(REPORT_DIR)/$(1)_$(corner).txt) > $(REPORT_DIR)/$(1).txt 2>/dev/null; \
	exit $$status
endef

clock-report: $(SRAM_LIBS) $(SRAM_LEFS)
	$(call corner_report,clock_report,scripts/clock_report.tcl)

lane-report: $(SRAM_LIBS) $(SRAM_LEFS)
	$(call corner_report,lane_report,scripts/lane_report.tcl)

gray-report: $(SRAM_LIBS) $(SRAM_LEFS)
	$(call corner_report,gray_report,scripts/gray_report.tcl)

# Asynchronously reset flops behind the boundary registers of the core_clk
# and cfg_clk pair (specification section 3.3), on the synthesized netlist as
# it stands, so that this never starts synthesis
reset-fanin: $(SRAM_LIBS)
	@mkdir -p $(REPORT_DIR)
	@rm -f $(REPORT_DIR)/reset_fanin.txt
	@NETLIST=$(NETLIST) SRAM_LIBS="$(SRAM_LIBS)" REPORT=$(REPORT_DIR)/reset_fanin.txt \
	$(call layout_script,scripts/reset_fanin.tcl,$(REPORT_DIR)/reset_fanin.log) > /dev/null 2>&1; \
	status=$$?; \
	if [ -f $(REPORT_DIR)/reset_fanin.txt ]; then cat $(REPORT_DIR)/reset_fanin.txt; \
	else tail -5 $(REPORT_DIR)/reset_fanin.log; echo "RESET FANIN FAIL: no report"; status=1; fi; \
	exit $$status

# ==============================================================================
# Netlist of the layout
# ==============================================================================

# The last stage of the layout that exists
LAST_DEF       ?= $(lastword $(wildcard $(FLOW_DIR)/4_place.def $(FLOW_DIR)/5_cts.def $(FLOW_DIR)/6_final.def $(FLOW_DIR)/7_eco.def))
LAYOUT_NETLIST := $(BUILD)/netlist/$(notdir $(patsubst %/,%,$(dir $(LAST_DEF))))_$(basename $(notdir $(LAST_DEF))).v

$(LAYOUT_NETLIST): $(LAST_DEF) | $(SRAM_LEFS)
	@test -n "$(LAST_DEF)" || { echo "no layout DEF in $(FLOW_DIR)"; exit 1; }
	@mkdir -p $(@D)
	LAYOUT_DEF=$(LAST_DEF) NETLIST_OUT=$@ SRAM_LEFS="$(SRAM_LEFS)" \
	$(call layout_script,scripts/layout_netlist.tcl,$(@:.v=.log)) > /dev/null 2>&1 || { tail -5 $(@:.v=.log); exit 1; }

# ==============================================================================
# Simulations and equivalence
# ==============================================================================

.PHONY: reset-sim scan-sim equiv

# Four-state runs of the RTL and the synthesized netlist. The netlist is
# taken as it stands, so that this never starts synthesis.
reset-sim:
	@test -f $(NETLIST) || { echo "reset-sim: no netlist $(NETLIST)"; exit 1; }
	@mkdir -p $(REPORT_DIR)
	@status=0; \
	for design in rtl netlist; do \
	  log=$(REPORT_DIR)/reset_sim_$$design.log; \
	  if [ $$design = rtl ]; then sources="-DRTL_NUM_LANES=$(NUM_LANES) -f $(RTL_FILE_LIST)"; else sources=$(NETLIST); fi; \
	  $(call simulate,reset_sim_tb,$$sources scripts/reset_sim_tb.sv,$$log) || status=1; \
	  grep -q '^RESET SIM PASS' $$log || status=1; \
	  echo "reset-sim $$design: $$(grep -E '^(reset_sim|RESET SIM)' $$log | tail -3 | tr '\n' ' ')"; \
	done; \
	exit $$status

SCAN_CHAINS    ?= $(FLOW_DIR)/reports/scan_chains.txt

# The stitch report gives each chain's length, the netlist each head's edge
scan-sim: $(LAYOUT_NETLIST)
	@mkdir -p $(REPORT_DIR)
	tclsh scripts/scan_sim_args.tcl $(LAYOUT_NETLIST) $(SCAN_CHAINS) > $(REPORT_DIR)/scan_sim.args
	@$(call simulate,scan_sim_tb,$(LAYOUT_NETLIST) scripts/scan_sim_tb.sv $$(cat $(REPORT_DIR)/scan_sim.args),$(REPORT_DIR)/scan_sim.log); \
	status=$$?; \
	grep -E '^(ERROR|scan_sim|SCAN SIM)' $(REPORT_DIR)/scan_sim.log | tail -20; \
	grep -q '^SCAN SIM PASS' $(REPORT_DIR)/scan_sim.log && [ $$status -eq 0 ]

EQUIV_CLOCKS   := core_clk cfg_clk rx_fclk scan_clk
EQUIV_BUDGET   ?= 3600

# A proof is only worth having against the RTL that was synthesized
equiv: $(LAYOUT_NETLIST) $(SRAM_LIBS)
	@for file in $(RTL_FILE_LIST) $(RTL_FILES); do \
	  grep -q "^$$(sha256sum $$file | cut -d' ' -f1)  $$file$$" $(SYNTH_DIR)/synth.sum \
	    || { echo "equiv: $$file is not the one synthesized in $(SYNTH_DIR)"; exit 1; }; \
	done
	TOP=$(DESIGN_TOP) NUM_LANES=$(NUM_LANES) RTL_FILE_LIST=$(RTL_FILE_LIST) STAGES=$(SYNTH_DIR)/stages \
	EQUIV_LIBS="$(LIB_SLOW) $(SRAM_LIBS)" EQUIV_CLOCKS="$(EQUIV_CLOCKS)" THREADS=$(THREADS) EQUIV_BUDGET=$(EQUIV_BUDGET) \
	$(check_equivalence) $(LAYOUT_NETLIST) $(BUILD)/equiv

# ==============================================================================
# Continuous integration
# ==============================================================================

include ci.mk
include handoff.mk
include integration.mk

# ==============================================================================
# Sign-off
# ==============================================================================

.PHONY: signoff signoff-layout signoff-full

SIGNOFF_STEPS := signoff-layout reset-fanin clock-report lane-report gray-report clock-offset sram-slew-probe reset-sim scan-sim \
                 equiv check-floorplan route-check handoff signoff-full

# Every step runs after a failure too. The reports and the netlist are held to
# the ECO's layout, so that none of them falls back on an older stage when the
# layout stops early.
signoff:
	LAYOUT_DEF=$(CI_LAYOUT_DEF) LAST_DEF=$(CI_LAYOUT_DEF) CI_STEPS="$(SIGNOFF_STEPS)" MAKE="$(MAKE)" scripts/ci.sh

signoff-layout:
	$(MAKE) --no-print-directory $(FLOW_DIR)/7_eco.gds

# SIGNOFF_FLAGS takes --release for the release bars, or --record to renew
# runs/signoff.csv; the command refuses the two together, since a release
# compares its figures with the record
SIGNOFF_FLAGS ?=

signoff-full:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)_full
