# bpu back half: clock tree to hand-off views

# Clock tree
# SLVT buffers and gates keep the insertion delay under 350 ps.
CLOCK_VT      := SL
CLOCK_GATE_CELL := ICGx2_ASAP7_75t_SL
# Leaf clusters: at most 12 sinks within 30 um. The tree builder's own
# clusters (up to 20 sinks, 50 um) left one BUFx12f leaf with 18 flops over
# 45 x 21 um at 61.9 ps of clock slew at TT after routing.
CTS_CLUSTER_SIZE     := 12
CTS_CLUSTER_DIAMETER := 30

# Routing
# Repair at global route keeps margins for the extraction after detailed
# routing. The router stops after 30 rounds, where the first full route had
# settled.
ROUTE_SETUP_MARGIN := 30
ROUTE_SLEW_MARGIN  := 20
ROUTE_CAP_MARGIN   := 10
DROUTE_END_ITER    := 30

# ECO
# Repair on the routed design with its extraction: buffers, sizing and Vt
# swaps, routed in place, with margins over sign-off's limits for the
# difference between the two extractions.
ECO_SETUP_MARGIN := 20
ECO_HOLD_MARGIN  := 12
ECO_MAX_SLEW     := 300
ECO_HOLD_CELL    := HB4xp67_ASAP7_75t_R

# Metal ECO on spare gates (flow/metal_eco.tcl, flow/netlist_diff.py)
# Legs over 50 um are routed at twice the layer spacing. Release 1.2's ECO
# left a 113 um leg at 323.7 ps of slew against the 320 ps limit without it.
METAL_NDR_MIN_UM  := 50
METAL_NDR_SPACING := *2

# Finish and stream
FILL_CELLS    := $(foreach vt,$(VT_TAGS),FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
RCX_RULES     := $(PLATFORM_DIR)/rcx_patterns.rules
KLAYOUT_TECH  := $(PLATFORM_DIR)/KLayout/asap7.lyt
STREAM_SCRIPT := $(FLOW_HOME)/util/def2stream.py
GDS_FILES     := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT       ?= klayout

# Hand-off and checks
VIEWS_DIR     := build/views
SIGNOFF_DIR   := build/signoff/bpu_1067
CHECK_DIR     := $(FLOW_DIR)/checks
FINAL         := 7_eco

export ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_MAX_SLEW ECO_HOLD_CELL METAL_NDR_MIN_UM METAL_NDR_SPACING ROUTE_SETUP_MARGIN ROUTE_SLEW_MARGIN ROUTE_CAP_MARGIN DROUTE_END_ITER
export CLOCK_VT CLOCK_GATE_CELL CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER FILL_CELLS RCX_RULES KLAYOUT_TECH STREAM_SCRIPT GDS_FILES KLAYOUT VIEWS_DIR CHECK_DIR PLATFORM_DIR

.PHONY: picture tree cts grt route final gds eco views checks signoff

tree:  $(FLOW_DIR)/4_1_cts.odb
cts:   $(FLOW_DIR)/4_cts.odb
grt:   $(FLOW_DIR)/5_1_grt.odb
route: $(FLOW_DIR)/5_2_route.odb
final: $(FLOW_DIR)/6_final.odb
gds:   $(FLOW_DIR)/6_final.gds
eco:   $(FLOW_DIR)/$(FINAL).odb

# Clock trees
$(FLOW_DIR)/4_1_cts.md5: $(FLOW_DIR)/3_3_place.odb FORCE
	$(call stamp,$< flow/cts.tcl flow/scan_reorder.tcl $(SDC_FILES) $(SETRC_TCL) $(KIT_SETRC_TCL),$(WIRE_R_SCALE) $(WIRE_C_SCALE) $(CLOCK_VT) $(CLOCK_GATE_CELL) $(CTS_CLUSTER_SIZE) $(CTS_CLUSTER_DIAMETER) $(SCAN_CHAINS) $(SYNC_FIRST_PATTERN))

$(FLOW_DIR)/4_1_cts.odb: $(FLOW_DIR)/4_1_cts.md5 | $(KIT_LIBS)
	$(call run_tool,4_1_cts,$(OPENROAD) flow/cts.tcl)
	@cat $(FLOW_DIR)/4_1_cts.rpt $(FLOW_DIR)/4_1_cts_branches.rpt

# Repair with the trees built
$(FLOW_DIR)/4_cts.md5: $(FLOW_DIR)/4_1_cts.odb FORCE
	$(call stamp,$< flow/cts_repair.tcl $(SDC_FILES) $(SETRC_TCL) $(KIT_SETRC_TCL),$(WIRE_R_SCALE) $(WIRE_C_SCALE) $(HOLD_MARGIN) $(SETUP_MARGIN) $(DONT_USE))

$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/4_cts.md5 | $(KIT_LIBS)
	$(call run_tool,4_2_cts_repair,$(OPENROAD) flow/cts_repair.tcl)
	@cat $(FLOW_DIR)/4_2_cts_repair.rpt

# Global route, repair and antennas
$(FLOW_DIR)/5_1_grt.md5: $(FLOW_DIR)/4_cts.odb FORCE
	$(call stamp,$< flow/route.tcl $(SDC_FILES) $(SETRC_TCL) $(KIT_SETRC_TCL),$(WIRE_R_SCALE) $(WIRE_C_SCALE) $(SIGNAL_LAYERS) $(HOLD_MARGIN) $(ROUTE_SETUP_MARGIN) $(ROUTE_SLEW_MARGIN) $(ROUTE_CAP_MARGIN) $(DONT_USE))

$(FLOW_DIR)/5_1_grt.odb: $(FLOW_DIR)/5_1_grt.md5 | $(KIT_LIBS)
	$(call run_tool,5_1_grt,env ROUTE_STEP=global $(OPENROAD) flow/route.tcl)
	@cat $(FLOW_DIR)/5_1_grt.rpt

# Detailed route
$(FLOW_DIR)/5_2_route.md5: $(FLOW_DIR)/5_1_grt.odb FORCE
	$(call stamp,$< flow/route.tcl,$(SIGNAL_LAYERS) $(DROUTE_END_ITER))

$(FLOW_DIR)/5_2_route.odb: $(FLOW_DIR)/5_2_route.md5 | $(KIT_LIBS)
	$(call run_tool,5_2_route,env ROUTE_STEP=detailed $(OPENROAD) flow/route.tcl)
	@cat $(FLOW_DIR)/5_2_route.rpt

# Filler, final database and GDS
$(FLOW_DIR)/6_final.md5: $(FLOW_DIR)/5_2_route.odb FORCE
	$(call stamp,$< flow/finish.tcl $(GDS_FILES) $(KLAYOUT_TECH),$(FILL_CELLS))

$(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.v $(FLOW_DIR)/6_final.gds &: $(FLOW_DIR)/6_final.md5
	$(call run_tool,6_final,env FINISH_FROM=5_2_route FINISH_TO=6_final $(OPENROAD) flow/finish.tcl)

# Timing ECO on the routed design, then filler and GDS again
$(FLOW_DIR)/$(FINAL).md5: $(FLOW_DIR)/6_final.odb FORCE
	$(call stamp,$< flow/eco.tcl flow/eco_route.sh flow/finish.tcl $(SDC_FILES) $(SETRC_TCL) $(KIT_SETRC_TCL),$(WIRE_R_SCALE) $(WIRE_C_SCALE) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_MAX_SLEW) $(ECO_HOLD_CELL) $(FILL_CELLS) $(SIGNAL_LAYERS) $(DROUTE_END_ITER) $(DONT_USE))

$(addprefix $(FLOW_DIR)/$(FINAL),.odb .def .v .gds) &: $(FLOW_DIR)/$(FINAL).md5 | $(KIT_LIBS)
	$(call run_tool,7_0_eco_extract,env ECO_STEP=extract $(OPENROAD) flow/eco.tcl)
	$(call run_tool,7_1_eco,env ECO_STEP=repair $(OPENROAD) flow/eco.tcl)
	$(call run_tool,7_2_eco_route,env FLOW_DIR=$(FLOW_DIR) LOG_DIR=$(LOG_DIR) flow/eco_route.sh $(OPENROAD))
	@cat $(FLOW_DIR)/7_eco.rpt
	$(call run_tool,7_3_eco_finish,env FINISH_FROM=7_2_eco_route FINISH_TO=$(FINAL) $(OPENROAD) flow/finish.tcl)

# Layout picture, for the run records
picture: $(FLOW_DIR)/$(FINAL).odb
	env PICTURE_SOURCE=$(FINAL) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl

# Hand-off views from the design after the ECO
VIEWS := $(addprefix $(VIEWS_DIR)/bpu,.lef .v .sdc _shift.sdc _model.sdc _ss.spef _ff.spef .gds)

views: $(VIEWS) $(VIEWS_DIR)/bpu_1066.sdc $(VIEWS_DIR)/bpu_ss.lib $(VIEWS_DIR)/bpu_ff.lib $(VIEWS_DIR)/bpu_scan_chains.txt

$(VIEWS_DIR)/bpu_scan_chains.txt: $(FLOW_DIR)/$(FINAL).odb
	@mkdir -p $(@D)
	cp $(FLOW_DIR)/4_cts_scan_chains.txt $@

$(VIEWS) &: $(addprefix $(FLOW_DIR)/$(FINAL),.odb .v .gds) flow/views.tcl | $(KIT_LIBS)
	@mkdir -p $(VIEWS_DIR)
	$(call run_tool,8_views,env VIEW_STEP=abstract VIEW_SOURCE=$(FINAL) $(OPENROAD) flow/views.tcl)

# The same layout at the 1066.6 ps grade needs only its own functional SDC.
$(VIEWS_DIR)/bpu_1066.sdc: $(FLOW_DIR)/$(FINAL).odb $(FUNC_SDC_1066) flow/views.tcl | $(KIT_LIBS)
	@mkdir -p $(@D)
	$(call run_tool,8_views_1066,env VIEW_STEP=1066 VIEW_SOURCE=$(FINAL) $(OPENROAD) flow/views.tcl)

$(VIEWS_DIR)/bpu_%.lib: $(VIEWS_DIR)/bpu_model.sdc $(VIEWS_DIR)/bpu_%.spef flow/views.tcl | $(KIT_LIBS)
	$(call run_tool,8_views_$*,env VIEW_STEP=$* VIEW_SOURCE=$(FINAL) $(OPENROAD) flow/views.tcl)

# Own checks on the final layout
# Each check writes one PASS or FAIL line to CHECK_DIR/NAME.txt. A check that
# stops before it gets there is written down as a failure.
define run_check
	@rm -f $(CHECK_DIR)/$(1).txt
	-@$(2) > $(CHECK_DIR)/$(1).log 2>&1
	@test -s $(CHECK_DIR)/$(1).txt || echo "$(1): FAIL the check did not finish, see $(CHECK_DIR)/$(1).log" > $(CHECK_DIR)/$(1).txt
	@cat $(CHECK_DIR)/$(1).txt
endef

CHECK_NAMES := clock_tree vt_share utilization history_loop scan_shift reset_x
CHECK_FLOORPLAN_ODB ?= $(FLOW_DIR)/2_1_floorplan.odb
CHECK_ENV   := env CHECK_ODB=$(FLOW_DIR)/$(FINAL).odb CHECK_NETLIST=$(abspath $(FLOW_DIR)/$(FINAL).v) \
  CHECK_FLOORPLAN=$(CHECK_FLOORPLAN_ODB) SCAN_CHAINS=$(abspath $(FLOW_DIR)/4_cts_scan_chains.txt) \
  CHECK_DIR=$(abspath $(CHECK_DIR)) CHECK_SPEF_DIR=$(abspath $(SIGNOFF_DIR)/parasitics)

checks: $(addprefix $(FLOW_DIR)/$(FINAL),.odb .v) | $(KIT_LIBS)
	@mkdir -p $(CHECK_DIR)
	$(call run_check,clock_tree,$(CHECK_ENV) $(OPENROAD) flow/checks/clock_tree.tcl)
	$(call run_check,vt_share,$(CHECK_ENV) $(OPENROAD) flow/checks/vt_share.tcl)
	$(call run_check,utilization,$(CHECK_ENV) $(OPENROAD) flow/checks/utilization.tcl)
	$(call run_check,history_loop,$(CHECK_ENV) $(OPENROAD) flow/checks/history_loop.tcl)
	$(call run_check,scan_shift,$(CHECK_ENV) $(PYTHON) flow/checks/scan_shift.py)
	$(call run_check,reset_x,$(CHECK_ENV) $(PYTHON) flow/checks/reset_x.py)
	@! grep -l FAIL $(addprefix $(CHECK_DIR)/,$(addsuffix .txt,$(CHECK_NAMES)))

# Full rebuild, sign-off and own checks
# The build starts from nothing so that no output of an older run is signed
# off. Release 2.0's build is judged at 937.5 ps with signoff/bpu_1067.toml
# and at 1066.6 ps with signoff/bpu.toml, then the own checks run on the
# parasitics of the 937.5 ps run. Every step runs even when one before it
# fails, and the verdicts are collected in build/signoff/results.
# SIGNOFF_ARGS passes --record after a change that moves the recorded figures.
SIGNOFF_ARGS    ?=
SIGNOFF_RESULTS := build/signoff/results
SIGNOFF_NAMES   := bpu_1067 bpu

.PHONY: signoff-runs signoff-release stage-times

signoff:
	rm -rf $(FLOW_DIR) $(VIEWS_DIR) $(SIGNOFF_RESULTS)
	-$(MAKE) -k signoff-runs
	-@$(MAKE) --no-print-directory stage-times
	@$(MAKE) --no-print-directory signoff-verdict

# The two configurations run one after the other, each at the pinned thread
# count. Each run already spreads its tools over those threads, and side by
# side the two would hold two extractions and two LVS runs in memory at once.
define signoff_config
	@mkdir -p $(SIGNOFF_RESULTS)
	signoff run signoff/$(1).toml -j $(NUM_THREADS) $(2) 2>&1 | tee $(SIGNOFF_RESULTS)/$(1)$(3).log; \
	  echo "$(1): $$(tail -n 1 $(SIGNOFF_RESULTS)/$(1)$(3).log)" > $(SIGNOFF_RESULTS)/$(1)$(3).txt
endef

signoff-runs: views
	$(call signoff_config,bpu_1067,$(SIGNOFF_ARGS))
	$(call signoff_config,bpu,$(SIGNOFF_ARGS))
	if $(MAKE) --no-print-directory checks > $(SIGNOFF_RESULTS)/bpu_1067_checks.log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
	  cat $(SIGNOFF_RESULTS)/bpu_1067_checks.log; echo "bpu_1067 own checks: $$verdict" > $(SIGNOFF_RESULTS)/bpu_1067_checks.txt

# Stage times of the build, in the order of the flow
stage-times:
	@test -n "$(wildcard $(LOG_DIR)/*.time)" || { echo "stage-times: no stage times in $(LOG_DIR)"; exit 1; }
	@mkdir -p $(SIGNOFF_RESULTS)
	cat $(sort $(wildcard $(LOG_DIR)/*.time)) \
	  | awk '{ print; total += $$2 } END { print "total: " total " s" }' > $(SIGNOFF_RESULTS)/stage_times.txt
	@cat $(SIGNOFF_RESULTS)/stage_times.txt

# The verdict of make signoff: each configuration's last line must be its
# SIGNOFF PASS (the line goes on with the counts) and the own checks must
# pass. A missing or empty result fails.
.PHONY: signoff-verdict signoff-verdict-negative
signoff-verdict:
	@cat $(addprefix $(SIGNOFF_RESULTS)/,$(addsuffix .txt,$(SIGNOFF_NAMES)) bpu_1067_checks.txt) 2>/dev/null || true
	@for name in $(SIGNOFF_NAMES); do \
	  grep -q "^$$name: SIGNOFF PASS $$name: " $(SIGNOFF_RESULTS)/$$name.txt 2>/dev/null || { echo "make signoff: $$name did not pass sign-off"; exit 1; }; \
	done; \
	grep -qx "bpu_1067 own checks: PASS" $(SIGNOFF_RESULTS)/bpu_1067_checks.txt 2>/dev/null || { echo "make signoff: bpu_1067 own checks did not pass"; exit 1; }; \
	echo "make signoff: bpu_1067 and bpu SIGNOFF PASS, own checks PASS"

# The verdict step on a set of passing results, which it must pass, and on
# copies with one result spoiled each time, which it must fail. In the
# swapped copy bpu.txt carries bpu_1067's line.
VERDICT_NEGATIVE = $(NEGATIVE_DIR)/verdict
signoff-verdict-negative:
	@for spoil in none bpu:fail bpu_1067:open bpu:swapped bpu_1067_checks:fail bpu_1067:missing bpu_1067_checks:missing; do \
	  dir=$(VERDICT_NEGATIVE)/$$(echo $$spoil | tr : _); rm -rf $$dir; mkdir -p $$dir; \
	  echo 'bpu_1067: SIGNOFF PASS bpu_1067: 28 passed' > $$dir/bpu_1067.txt; \
	  echo 'bpu: SIGNOFF PASS bpu: 28 passed' > $$dir/bpu.txt; \
	  echo 'bpu_1067 own checks: PASS' > $$dir/bpu_1067_checks.txt; \
	  case $$spoil in \
	    bpu:fail) echo 'bpu: SIGNOFF FAIL bpu: 27 passed, 1 failed: timing' > $$dir/bpu.txt ;; \
	    bpu_1067:open) echo 'bpu_1067: SIGNOFF OPEN bpu_1067: 27 passed, 1 open: timing' > $$dir/bpu_1067.txt ;; \
	    bpu:swapped) echo 'bpu: SIGNOFF PASS bpu_1067: 28 passed' > $$dir/bpu.txt ;; \
	    bpu_1067_checks:fail) echo 'bpu_1067 own checks: FAIL' > $$dir/bpu_1067_checks.txt ;; \
	    *:missing) rm $$dir/$${spoil%%:*}.txt ;; \
	  esac; \
	  if $(MAKE) --no-print-directory SIGNOFF_RESULTS=$$dir signoff-verdict > $$dir.log 2>&1; then status=pass; else status=fail; fi; \
	  echo "$$spoil: $$status: $$(grep "^make signoff:" $$dir.log)"; \
	  if [ $$spoil = none ] && [ $$status = fail ]; then echo "signoff-verdict-negative: FAIL the unspoiled results failed"; exit 1; fi; \
	  if [ $$spoil != none ] && [ $$status = pass ]; then echo "signoff-verdict-negative: FAIL the verdict passed with $$spoil"; exit 1; fi; \
	done; echo "signoff-verdict-negative: PASS the verdict passed the unspoiled results and failed every spoiled copy"

# Release bars on the build as it stands, nothing rebuilt
signoff-release:
	$(call signoff_config,bpu_1067,--release $(SIGNOFF_ARGS),_release)
	$(call signoff_config,bpu,--release $(SIGNOFF_ARGS),_release)
	@cat $(addprefix $(SIGNOFF_RESULTS)/,$(addsuffix _release.txt,$(SIGNOFF_NAMES)))
	@for name in $(SIGNOFF_NAMES); do \
	  grep -q "^$$name: SIGNOFF PASS $$name: " $(SIGNOFF_RESULTS)/$${name}_release.txt || { echo "make signoff-release: $$name did not pass"; exit 1; }; \
	done; echo "make signoff-release: bpu_1067 and bpu SIGNOFF PASS with the release bars"
