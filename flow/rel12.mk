# Release 1.2: the path-bits change as a metal-only ECO on release 1.1
# The released design (rtl/, model/, tb/, tests/) stays as it is, so that make
# rebuilds release 1.1's database. The change is a set of patches in
# eco/rel12/ that make applies to a copy in build/rel12/src; the copy's
# synthesis gives the reference for equivalence, and the metal ECO
# (flow/metal_eco.tcl) edits release 1.1's final database in a flow folder
# of its own, build/rel12/flow.

REL12_DIR      := build/rel12
REL12_SRC      := $(REL12_DIR)/src
REL12_FLOW     := $(REL12_DIR)/flow
REL12_VIEWS    := $(REL12_DIR)/views
REL12_PATCHES  := $(sort $(wildcard eco/rel12/*.patch))
REL12_COPIED   := rtl model tb tests
REL12_RTL      := $(shell $(PYTHON) -c "import json; print(' '.join('$(REL12_SRC)/' + f for f in json.load(open('design.json'))['files']))")

.PHONY: rel12-src rel12-synth

rel12-src:   $(REL12_SRC)/design.json
rel12-synth: $(REL12_FLOW)/1_synth.v

# The patched copy
$(REL12_DIR)/src.md5: FORCE
	$(call stamp,$(shell git ls-files $(REL12_COPIED) 2>/dev/null || find $(REL12_COPIED) -type f | sort) design.json eco/copy_design.py $(REL12_PATCHES),$(REL12_COPIED))

$(REL12_SRC)/design.json: $(REL12_DIR)/src.md5
	rm -rf $(REL12_SRC)
	mkdir -p $(REL12_SRC)
	cp -r $(REL12_COPIED) $(REL12_SRC)/
	@for patch in $(REL12_PATCHES); do \
	  echo "patch -p1 -d $(REL12_SRC) < $$patch"; \
	  patch -p1 --quiet --forward --no-backup-if-mismatch -d $(REL12_SRC) < $$patch || exit 1; \
	done
	$(PYTHON) eco/copy_design.py design.json $(REL12_SRC) > $@.new
	mv -f $@.new $@

# Synthesis of the patched copy, the reference of equivalence and of the
# netlist comparison; the flow's own synthesis rule, run with the copy's RTL
ifneq ($(FLOW_DIR),$(REL12_FLOW))
$(REL12_FLOW)/1_synth.v: $(REL12_SRC)/design.json FORCE
	@$(MAKE) --no-print-directory FLOW_DIR=$(REL12_FLOW) RTL_FILES="$(REL12_RTL)" synth
endif

# Metal ECO on release 1.1's final database
# The recipe clears the stage files of an earlier ECO but keeps its stamp,
# 7_eco.md5: without it the next make would stamp again and redo the ECO.
# The timing ECO's route and finish scripts run unchanged with FLOW_DIR
# pointed at release 1.2's flow folder, so release 1.1's files stay as built.
REL12_LIBS := $(SLOW_LIBS) $(MACRO_LIB)
METAL_NDR_MIN_UM  := 50
METAL_NDR_SPACING := *2
export METAL_NDR_MIN_UM METAL_NDR_SPACING
REL12_ENV  := env FLOW_DIR=$(REL12_FLOW) LOG_DIR=$(REL12_FLOW)/logs METAL_BASE=$(FLOW_DIR)/$(FINAL).odb \
  METAL_BASE_SPEF=$(FLOW_DIR)/7_eco_after.spef

.PHONY: rel12-eco rel12-views rel12-checks rel12-picture rel12-diff-negative rel12-views-check rel12-top-timing

rel12-eco: $(REL12_FLOW)/7_eco.odb

ifneq ($(FLOW_DIR),$(REL12_FLOW))
$(REL12_FLOW)/7_eco.md5: $(REL12_FLOW)/1_synth.v $(FLOW_DIR)/$(FINAL).odb FORCE
	$(call stamp,$(REL12_FLOW)/1_synth.v $(addprefix $(FLOW_DIR)/$(FINAL),.odb .v) $(FLOW_DIR)/7_eco_after.spef \
	  flow/netlist_diff.py flow/metal_eco.tcl flow/eco.tcl flow/eco_route.sh flow/finish.tcl $(SDC_FILES) $(SETRC_TCL) $(KIT_SETRC_TCL),$(SIGNAL_LAYERS) $(DROUTE_END_ITER) $(FILL_CELLS) $(ECO_MAX_SLEW) $(METAL_NDR_MIN_UM) $(METAL_NDR_SPACING))

$(addprefix $(REL12_FLOW)/7_eco,.odb .def .v .gds): LOG_DIR := $(REL12_FLOW)/logs
$(addprefix $(REL12_FLOW)/7_eco,.odb .def .v .gds) &: $(REL12_FLOW)/7_eco.md5 | $(KIT_LIBS)
	@mkdir -p $(REL12_FLOW)/logs
	@find $(REL12_FLOW) -maxdepth 1 -name '7_*' ! -name 7_eco.md5 -delete
	$(call run_tool,12_0_netlist_diff,$(PYTHON) flow/netlist_diff.py $(REL12_FLOW)/metal_eco_plan.txt \
	  $(REL12_FLOW)/netlist_diff.rpt $(FLOW_DIR)/$(FINAL).v $(REL12_FLOW)/1_synth.v $(REL12_LIBS))
	@cat $(REL12_FLOW)/netlist_diff.rpt
	$(call run_tool,12_1_metal_eco,$(REL12_ENV) METAL_STEP=edit $(OPENROAD) flow/metal_eco.tcl)
	$(call run_tool,12_2_eco_route,$(REL12_ENV) flow/eco_route.sh $(OPENROAD))
	$(call run_tool,12_3_metal_report,$(REL12_ENV) METAL_STEP=report $(OPENROAD) flow/metal_eco.tcl)
	@cat $(REL12_FLOW)/7_eco.rpt
	$(call run_tool,12_4_eco_finish,$(REL12_ENV) FINISH_FROM=7_2_eco_route FINISH_TO=$(FINAL) $(OPENROAD) flow/finish.tcl)
	cp $(FLOW_DIR)/4_cts_scan_chains.txt $(REL12_FLOW)/4_cts_scan_chains.txt
endif

# Views, own checks and picture of release 1.2, from its flow folder with
# the flow's own rules; -o keeps the sub-make from rebuilding the database
# that the ECO wrote there. The floorplan database for the utilization check
# is release 1.1's, which the ECO leaves as it was.
REL12_MAKE := $(MAKE) --no-print-directory FLOW_DIR=$(REL12_FLOW) VIEWS_DIR=$(REL12_VIEWS) \
  SIGNOFF_DIR=build/signoff/bpu_rel12 CHECK_FLOORPLAN_ODB=$(FLOW_DIR)/2_1_floorplan.odb \
  $(addprefix -o $(REL12_FLOW)/7_eco,.odb .def .v .gds)

# -o also stops the sub-make from seeing a newer database, so views older
# than it are removed first
rel12-views: $(REL12_FLOW)/7_eco.odb
	@mkdir -p $(REL12_VIEWS)
	find $(REL12_VIEWS) -type f ! -newer $(REL12_FLOW)/7_eco.odb -delete
	$(REL12_MAKE) views

rel12-checks: $(REL12_FLOW)/7_eco.odb
	$(REL12_MAKE) checks

rel12-picture: $(REL12_FLOW)/7_eco.odb
	$(REL12_MAKE) picture

rel12-views-check: rel12-views
	$(REL12_MAKE) views-check

rel12-top-timing: rel12-views
	$(REL12_MAKE) TOP_DIR=$(REL12_DIR)/top PORT_SLACK_DIRS=build/signoff/bpu_rel12 top-timing port-slack

# The netlist comparison must fail a changed netlist that no spare gate on
# a register can make: release 1.1's own synthesis with the inverter on
# pred_taken[3] turned into a buffer
rel12-diff-negative: $(FLOW_DIR)/1_synth.v $(FLOW_DIR)/$(FINAL).v | $(KIT_LIBS)
	@mkdir -p $(NEGATIVE_DIR)/netlist_diff
	$(PYTHON) flow/checks/spoil_netlist.py $(FLOW_DIR)/1_synth.v 'pred_taken[3]' $(NEGATIVE_DIR)/netlist_diff/spoiled.v
	@status=0; $(PYTHON) flow/netlist_diff.py $(NEGATIVE_DIR)/netlist_diff/plan.txt $(NEGATIVE_DIR)/netlist_diff/report.txt \
	  $(FLOW_DIR)/$(FINAL).v $(NEGATIVE_DIR)/netlist_diff/spoiled.v $(REL12_LIBS) > $(NEGATIVE_DIR)/netlist_diff/log.txt 2>&1 || status=$$?; \
	grep '^FAIL' $(NEGATIVE_DIR)/netlist_diff/log.txt; \
	if [ $$status -eq 1 ] && grep -q '^FAIL output pred_taken\[3\]: differs' $(NEGATIVE_DIR)/netlist_diff/log.txt; then \
	  echo "rel12-diff-negative: PASS netlist_diff.py failed the spoiled netlist on pred_taken[3]"; \
	else \
	  echo "rel12-diff-negative: FAIL netlist_diff.py exited with $$status, see $(NEGATIVE_DIR)/netlist_diff/log.txt"; exit 1; \
	fi
