# bpu front half: synthesis to placement

PYTHON ?= python3
include flow/config.mk

LOG_DIR       := $(FLOW_DIR)/logs
SDC_FILES     := $(wildcard constraints/*.sdc)
OPENROAD      := openroad -no_init -no_splash -threads $(NUM_THREADS) -exit
YOSYS         := yosys

export DESIGN_TOP NUM_FEATURES NUM_THREADS FLOW_DIR RTL_FILES FUNC_SDC FUNC_SDC_1066 SHIFT_SDC
export TECH_LEF SC_LEFS MACRO_NAME MACRO_LEF MACRO_LIB SETRC_TCL KIT_SETRC_TCL WIRE_R_SCALE WIRE_C_SCALE SLOW_LIBS FAST_LIBS FLOP_LIB
export DONT_USE SYNTH_PERIOD ABC_DRIVER ABC_LOAD TIEHI_CELL TIELO_CELL ABC_SCRIPT ADDER_MAP
export CORE_SITES CORE_ROWS MAX_START_UTIL CORE_ASPECT CORE_MARGIN MACRO_HALO MIN_CHANNEL PIN_LAYER_HOR PIN_LAYER_VER
export SIGNAL_LAYERS CLOCK_LAYERS SITE TAP_CELL TAP_DISTANCE SCAN_CHAINS PLATFORM_DIR BANK_PATTERN LOCAL_PATTERN SYNC_FIRST_PATTERN
export PLACE_DENSITY PLACE_SLEW_MARGIN PLACE_CAP_MARGIN PLACE_HOLD_MARGIN HOLD_MARGIN SETUP_MARGIN
export SPARE_KINDS SPARE_VT SPARE_LOOP_SETS SPARE_BAND_GROUPS SPARE_INDEX_PATTERN SPARE_HISTORY_PATTERN SPARE_REQUEST_PATTERN

.PHONY: synth floorplan pdn scan gpl place ci-flow signoff-early check-floorplan clean-flow FORCE

synth:     $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_1_floorplan.odb
pdn:       $(FLOW_DIR)/2_2_pdn.odb
scan:      $(FLOW_DIR)/3_1_scan.odb
gpl:       $(FLOW_DIR)/3_2_gpl.odb
place:     $(FLOW_DIR)/3_3_place.odb

ci-flow: gpl signoff-early check-floorplan

# Content stamps
# A stage reruns when the md5 of its inputs and settings changes, not when a
# file is merely touched. The stamp is rewritten only when its text differs.
define stamp
	@mkdir -p $(@D)
	@{ md5sum $(1); printf '%s\n' '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

define run_tool
	@mkdir -p $(LOG_DIR)
	@echo "$(1): $(2)"
	@start=$$(date +%s); \
	if ! $(2) > $(LOG_DIR)/$(1).log 2>&1; then \
	  tail -n 40 $(LOG_DIR)/$(1).log; echo "$(1) failed, see $(LOG_DIR)/$(1).log"; exit 1; \
	fi; \
	echo "$(1): $$(( $$(date +%s) - start )) s" | tee $(LOG_DIR)/$(1).time
endef

# Kit Liberty, uncompressed for Yosys and ABC
$(LIB_DIR)/%.lib: $(LIB_SRC_DIR)/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

$(LIB_DIR)/%.lib: $(LIB_SRC_DIR)/%.lib
	@mkdir -p $(@D)
	cp $< $@

KIT_LIBS := $(sort $(SLOW_LIBS) $(FAST_LIBS))

# Synthesis
SYNTH_VARS = $(DESIGN_TOP) $(NUM_FEATURES) $(DONT_USE) $(SYNTH_PERIOD) $(ABC_DRIVER) $(ABC_LOAD) $(TIEHI_CELL) $(TIELO_CELL) $(RTL_FILES)

$(FLOW_DIR)/1_synth.md5: FORCE | $(KIT_LIBS)
	$(call stamp,$(RTL_FILES) flow/synth.tcl $(ABC_SCRIPT) $(ADDER_MAP) $(SLOW_LIBS) $(MACRO_LIB),$(SYNTH_VARS))

$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/1_synth.md5
	$(call run_tool,1_synth,env TMPDIR=/tmp $(YOSYS) -c flow/synth.tcl)
	@grep -E "Number of cells|Chip area" $(FLOW_DIR)/1_synth.stat | tail -n 2

# Floorplan
FLOORPLAN_VARS = $(BANK_PATTERN) $(LOCAL_PATTERN) $(CORE_SITES) $(CORE_ROWS) $(MAX_START_UTIL) $(CORE_ASPECT) $(CORE_MARGIN) $(MACRO_HALO) $(MIN_CHANNEL) $(PIN_LAYER_HOR) $(PIN_LAYER_VER) $(SITE)

$(FLOW_DIR)/2_1_floorplan.md5: $(FLOW_DIR)/1_synth.v FORCE
	$(call stamp,$< flow/floorplan.tcl flow/common.tcl $(SDC_FILES) $(MACRO_LEF) $(MACRO_LIB),$(FLOORPLAN_VARS) $(SIGNAL_LAYERS) $(CLOCK_LAYERS))

$(FLOW_DIR)/2_1_floorplan.odb: $(FLOW_DIR)/2_1_floorplan.md5
	$(call run_tool,2_1_floorplan,$(OPENROAD) flow/floorplan.tcl)

# Power grid and taps
$(FLOW_DIR)/2_2_pdn.md5: $(FLOW_DIR)/2_1_floorplan.odb FORCE
	$(call stamp,$< flow/pdn.tcl flow/common.tcl,$(TAP_CELL) $(TAP_DISTANCE))

$(FLOW_DIR)/2_2_pdn.odb: $(FLOW_DIR)/2_2_pdn.md5
	$(call run_tool,2_2_pdn,$(OPENROAD) flow/pdn.tcl)

# Scan flops
$(FLOW_DIR)/3_1_scan.md5: $(FLOW_DIR)/2_2_pdn.odb FORCE
	$(call stamp,$< flow/scan_swap.tcl flow/common.tcl,)

$(FLOW_DIR)/3_1_scan.odb: $(FLOW_DIR)/3_1_scan.md5
	$(call run_tool,3_1_scan,$(OPENROAD) flow/scan_swap.tcl)

# Global placement and chains
$(FLOW_DIR)/3_2_gpl.md5: $(FLOW_DIR)/3_1_scan.odb FORCE
	$(call stamp,$< flow/gpl.tcl flow/scan_stitch.tcl flow/common.tcl $(SDC_FILES) $(SETRC_TCL) $(KIT_SETRC_TCL),$(WIRE_R_SCALE) $(WIRE_C_SCALE) $(PLACE_DENSITY) $(SCAN_CHAINS) $(SYNC_FIRST_PATTERN))

$(FLOW_DIR)/3_2_gpl.odb: $(FLOW_DIR)/3_2_gpl.md5
	$(call run_tool,3_2_gpl,$(OPENROAD) flow/gpl.tcl)

# Placement and timing repair
$(FLOW_DIR)/3_3_place.md5: $(FLOW_DIR)/3_2_gpl.odb FORCE
	$(call stamp,$< flow/place.tcl flow/spares.tcl flow/place_report.tcl flow/common.tcl $(SDC_FILES) $(FAST_LIBS) $(SETRC_TCL) $(KIT_SETRC_TCL),$(WIRE_R_SCALE) $(WIRE_C_SCALE) $(PLACE_HOLD_MARGIN) $(SETUP_MARGIN) $(PLACE_SLEW_MARGIN) $(PLACE_CAP_MARGIN) $(SPARE_KINDS) $(SPARE_VT) $(SPARE_LOOP_SETS) $(SPARE_BAND_GROUPS) $(SPARE_INDEX_PATTERN) $(SPARE_HISTORY_PATTERN) $(SPARE_REQUEST_PATTERN))

$(FLOW_DIR)/3_3_place.odb: $(FLOW_DIR)/3_3_place.md5 | $(KIT_LIBS)
	$(call run_tool,3_3_place,env QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/place.tcl)
	@cat $(FLOW_DIR)/3_3_place.rpt

# Checks
signoff-early: $(FLOW_DIR)/3_2_gpl.odb
	signoff run signoff/bpu_1067.toml --early $(FLOW_DIR)/3_2_gpl.odb --out $(FLOW_DIR)/signoff_early

check-floorplan: $(FLOW_DIR)/3_2_gpl.odb
	openroad -no_init -no_splash -exit -python flow/check_floorplan.py \
	  $(FLOW_DIR)/2_1_floorplan.odb $(FLOW_DIR)/3_2_gpl.odb $(FLOW_DIR)/scan_chains.txt

clean-flow:
	rm -rf $(FLOW_DIR)
