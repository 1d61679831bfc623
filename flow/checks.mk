# bpu own checks on spoiled inputs

NEGATIVE_DIR      := build/checks_negative
NEGATIVE_OPENROAD := openroad -no_init -no_splash -threads 4 -exit
NEGATIVE_NAMES    := vt_share utilization scan_shift reset_x
ROUTED_NAMES      := clock_tree history_loop

.PHONY: check-floorplan-negative checks-negative checks-negative-routed
.PHONY: $(addprefix negative-,$(NEGATIVE_NAMES) $(ROUTED_NAMES))

# Floorplan check
# The spoiled copies carry the faults listed in floorplan_faults.txt (the
# floorplan copy starts over MAX_START_UTIL, the placed copy has the rest),
# and check_floorplan.py must exit with an error and name every one of them
# in its FAIL lines.
check-floorplan-negative: $(FLOW_DIR)/2_1_floorplan.odb $(FLOW_DIR)/3_2_gpl.odb
	@mkdir -p $(NEGATIVE_DIR)
	$(NEGATIVE_OPENROAD) -python flow/checks/spoil_floorplan.py $^ $(FLOW_DIR)/scan_chains.txt \
	  $(NEGATIVE_DIR)/floorplan_start.odb $(NEGATIVE_DIR)/floorplan.odb $(NEGATIVE_DIR)/floorplan_faults.txt
	@status=0; \
	$(NEGATIVE_OPENROAD) -python flow/check_floorplan.py $(NEGATIVE_DIR)/floorplan_start.odb \
	  $(NEGATIVE_DIR)/floorplan.odb $(FLOW_DIR)/scan_chains.txt > $(NEGATIVE_DIR)/check_floorplan.log 2>&1 || status=$$?; \
	grep -E '^(FAIL |check_floorplan:)' $(NEGATIVE_DIR)/check_floorplan.log; \
	missing=0; \
	while IFS= read -r fault; do \
	  grep -qF "FAIL $$fault" $(NEGATIVE_DIR)/check_floorplan.log || { echo "not reported: $$fault"; missing=1; }; \
	done < $(NEGATIVE_DIR)/floorplan_faults.txt; \
	if [ $$status -ne 0 ] && [ $$missing -eq 0 ] && [ -s $(NEGATIVE_DIR)/floorplan_faults.txt ]; then \
	  echo "check-floorplan-negative: PASS check_floorplan.py failed the spoiled copy and named all $$(wc -l < $(NEGATIVE_DIR)/floorplan_faults.txt) faults"; \
	else \
	  echo "check-floorplan-negative: FAIL check_floorplan.py exited with $$status on the spoiled copy, see $(NEGATIVE_DIR)/check_floorplan.log"; \
	  exit 1; \
	fi

# Spoiled copies
$(NEGATIVE_DIR)/slvt.odb: $(FLOW_DIR)/3_2_gpl.odb flow/checks/spoil.py
	@mkdir -p $(@D)
	$(NEGATIVE_OPENROAD) -python flow/checks/spoil.py slvt $< $@

$(NEGATIVE_DIR)/core.odb: $(FLOW_DIR)/2_1_floorplan.odb flow/checks/spoil.py
	@mkdir -p $(@D)
	$(NEGATIVE_OPENROAD) -python flow/checks/spoil.py core $< $@

$(NEGATIVE_DIR)/scan.odb $(NEGATIVE_DIR)/reset.odb: $(NEGATIVE_DIR)/%.odb: $(FLOW_DIR)/3_2_gpl.odb flow/checks/spoil.py
	@mkdir -p $(@D)
	$(NEGATIVE_OPENROAD) -python flow/checks/spoil.py $* $< $@ $(FLOW_DIR)/scan_chains.txt

$(NEGATIVE_DIR)/clock_tree.odb $(NEGATIVE_DIR)/history_loop.odb: $(NEGATIVE_DIR)/%.odb: $(FLOW_DIR)/$(FINAL).odb flow/checks/spoil_timing.tcl | $(KIT_LIBS)
	@mkdir -p $(@D)
	env SPOIL=$* SPOIL_ODB=$< SPOILED_ODB=$@ $(NEGATIVE_OPENROAD) flow/checks/spoil_timing.tcl

$(NEGATIVE_DIR)/%.v: $(NEGATIVE_DIR)/%.odb flow/checks/write_netlist.tcl
	env NETLIST_ODB=$< NETLIST=$@ $(NEGATIVE_OPENROAD) flow/checks/write_netlist.tcl

# Spoiled runs
# A run passes only when the check writes its own FAIL line and the rest of the
# line matches the given pattern, so a check that stops early or fails for some
# other reason does not count. The scan and reset patterns name the planted
# fault alone, because those checks list every failing chain or output.
define expect_fail
	@mkdir -p $(NEGATIVE_DIR)/$(1)
	@rm -f $(NEGATIVE_DIR)/$(1)/$(1).txt
	@env CHECK_DIR=$(abspath $(NEGATIVE_DIR)/$(1)) NUM_THREADS=4 $(2) > $(NEGATIVE_DIR)/$(1)/$(1).log 2>&1 || true
	@test -s $(NEGATIVE_DIR)/$(1)/$(1).txt || { echo "$(1): no verdict, see $(NEGATIVE_DIR)/$(1)/$(1).log"; exit 1; }
	@cat $(NEGATIVE_DIR)/$(1)/$(1).txt
	@grep -q '^$(1): FAIL $(3)' $(NEGATIVE_DIR)/$(1)/$(1).txt || { echo "negative-$(1): FAIL the check did not fail the spoiled copy for its planted fault alone"; exit 1; }
	@echo "negative-$(1): PASS"
endef

checks-negative: $(addprefix negative-,$(NEGATIVE_NAMES))
checks-negative-routed: $(addprefix negative-,$(ROUTED_NAMES))

negative-vt_share: $(NEGATIVE_DIR)/slvt.odb
	$(call expect_fail,vt_share,env CHECK_ODB=$< $(NEGATIVE_OPENROAD) flow/checks/vt_share.tcl,SLVT )

negative-utilization: $(NEGATIVE_DIR)/core.odb
	$(call expect_fail,utilization,env CHECK_FLOORPLAN=$< $(NEGATIVE_OPENROAD) flow/checks/utilization.tcl,[0-9.]*% of the core)

negative-scan_shift: $(NEGATIVE_DIR)/scan.v
	$(call expect_fail,scan_shift,env CHECK_NETLIST=$(abspath $<) SCAN_CHAINS=$(abspath $(FLOW_DIR)/scan_chains.txt) \
	  $(PYTHON) flow/checks/scan_shift.py,chain 5 [0-9]* of [0-9]* bits wrong$$)

negative-reset_x: $(NEGATIVE_DIR)/reset.v
	$(call expect_fail,reset_x,env CHECK_NETLIST=$(abspath $<) $(PYTHON) flow/checks/reset_x.py,req_ready unknown at [0-9]* edges$$)

negative-clock_tree: $(NEGATIVE_DIR)/clock_tree.odb
	$(call expect_fail,clock_tree,env CHECK_ODB=$< CHECK_SPEF_DIR=$(abspath $(SIGNOFF_DIR)/parasitics) $(NEGATIVE_OPENROAD) flow/checks/clock_tree.tcl,core_clk insertion)

negative-history_loop: $(NEGATIVE_DIR)/history_loop.odb
	$(call expect_fail,history_loop,env CHECK_ODB=$< CHECK_SPEF_DIR=$(abspath $(SIGNOFF_DIR)/parasitics) $(NEGATIVE_OPENROAD) flow/checks/history_loop.tcl,worst setup slack)

# Netlist comparison of the metal ECO
# The comparison must fail a changed netlist that no spare gate on a
# register can make: the flow's own synthesis with the inverter on
# pred_taken[3] made a buffer, against the final netlist.
.PHONY: netlist-diff-negative
netlist-diff-negative: $(FLOW_DIR)/1_synth.v $(FLOW_DIR)/$(FINAL).v | $(KIT_LIBS)
	@mkdir -p $(NEGATIVE_DIR)/netlist_diff
	$(PYTHON) flow/checks/spoil_netlist.py $(FLOW_DIR)/1_synth.v 'pred_taken[3]' $(NEGATIVE_DIR)/netlist_diff/spoiled.v
	@status=0; $(PYTHON) flow/netlist_diff.py $(NEGATIVE_DIR)/netlist_diff/plan.txt $(NEGATIVE_DIR)/netlist_diff/report.txt \
	  $(FLOW_DIR)/$(FINAL).v $(NEGATIVE_DIR)/netlist_diff/spoiled.v $(SLOW_LIBS) $(MACRO_LIB) > $(NEGATIVE_DIR)/netlist_diff/log.txt 2>&1 || status=$$?; \
	grep '^FAIL' $(NEGATIVE_DIR)/netlist_diff/log.txt; \
	if [ $$status -eq 1 ] && grep -q '^FAIL output pred_taken\[3\]: differs' $(NEGATIVE_DIR)/netlist_diff/log.txt; then \
	  echo "netlist-diff-negative: PASS netlist_diff.py failed the spoiled netlist on pred_taken[3]"; \
	else \
	  echo "netlist-diff-negative: FAIL netlist_diff.py exited with $$status, see $(NEGATIVE_DIR)/netlist_diff/log.txt"; exit 1; \
	fi
