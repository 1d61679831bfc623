# bpu hand-off views: abstract check and a test top

VIEWS_OPENROAD := openroad -no_init -no_splash -threads 4 -exit
TOP_DIR        := build/top

.PHONY: views-check views-check-negative top-place top-timing top-timing-937 top-timing-1066

# Abstract against the die and the pin plan
# and the fast Liberty view against the slow one (flow/checks/lib_corners.py)
views-check: $(VIEWS_DIR)/bpu.lef $(FLOW_DIR)/$(FINAL).odb $(VIEWS_DIR)/bpu_ss.lib $(VIEWS_DIR)/bpu_ff.lib
	$(VIEWS_OPENROAD) -python flow/checks/views_check.py $(VIEWS_DIR)/bpu.lef $(FLOW_DIR)/$(FINAL).odb
	$(PYTHON) flow/checks/lib_corners.py $(VIEWS_DIR)/bpu_ss.lib $(VIEWS_DIR)/bpu_ff.lib

# The spoiled copy carries three planted faults, and views_check.py must exit
# with an error and name every one of them in its FAIL lines. The spoiled
# fast view carries one slow arc, which lib_corners.py must name.
views-check-negative: $(VIEWS_DIR)/bpu.lef $(FLOW_DIR)/$(FINAL).odb $(VIEWS_DIR)/bpu_ss.lib $(VIEWS_DIR)/bpu_ff.lib
	@mkdir -p $(NEGATIVE_DIR)
	$(PYTHON) flow/checks/spoil_views.py $< $(NEGATIVE_DIR)/bpu.lef $(NEGATIVE_DIR)/views_faults.txt
	@status=0; \
	$(VIEWS_OPENROAD) -python flow/checks/views_check.py $(NEGATIVE_DIR)/bpu.lef $(FLOW_DIR)/$(FINAL).odb \
	  > $(NEGATIVE_DIR)/views_check.log 2>&1 || status=$$?; \
	grep '^views_check:' $(NEGATIVE_DIR)/views_check.log; \
	missing=0; \
	while IFS= read -r fault; do \
	  grep -qF "views_check: FAIL $$fault" $(NEGATIVE_DIR)/views_check.log || { echo "not reported: $$fault"; missing=1; }; \
	done < $(NEGATIVE_DIR)/views_faults.txt; \
	verdict=$$(grep '^views_check:' $(NEGATIVE_DIR)/views_check.log | tail -n 1); \
	if [ $$status -ne 0 ] && [ $$missing -eq 0 ] && [ -s $(NEGATIVE_DIR)/views_faults.txt ] \
	    && echo "$$verdict" | grep -qE '^views_check: FAIL [0-9]+ failures$$'; then \
	  echo "views-check-negative: PASS views_check.py failed the spoiled abstract and named all $$(wc -l < $(NEGATIVE_DIR)/views_faults.txt) faults"; \
	else \
	  echo "views-check-negative: FAIL views_check.py exited with $$status on the spoiled abstract, see $(NEGATIVE_DIR)/views_check.log"; \
	  exit 1; \
	fi
	$(PYTHON) flow/checks/spoil_lib.py $(VIEWS_DIR)/bpu_ss.lib $(VIEWS_DIR)/bpu_ff.lib \
	  $(NEGATIVE_DIR)/bpu_ff.lib $(NEGATIVE_DIR)/lib_faults.txt
	@status=0; \
	$(PYTHON) flow/checks/lib_corners.py $(VIEWS_DIR)/bpu_ss.lib $(NEGATIVE_DIR)/bpu_ff.lib \
	  > $(NEGATIVE_DIR)/lib_corners.log 2>&1 || status=$$?; \
	cat $(NEGATIVE_DIR)/lib_corners.log; \
	fault=$$(cat $(NEGATIVE_DIR)/lib_faults.txt); \
	if [ $$status -ne 0 ] && [ -n "$$fault" ] && grep -qF "lib_corners: FAIL $$fault:" $(NEGATIVE_DIR)/lib_corners.log \
	    && tail -n 1 $(NEGATIVE_DIR)/lib_corners.log | grep -qE '^lib_corners: FAIL [0-9]+ failures$$'; then \
	  echo "views-check-negative: PASS lib_corners.py failed the spoiled fast view and named its slow arc"; \
	else \
	  echo "views-check-negative: FAIL lib_corners.py exited with $$status on the spoiled fast view, see $(NEGATIVE_DIR)/lib_corners.log"; \
	  exit 1; \
	fi

# Abstract against release 1.2's
# Release 2.0 takes release 1.2's place in the chip, so its abstract must
# give the same size, pins and blockages. REFERENCE_LEF names release 1.2's
# LEF and has no default.
.PHONY: abstract-compare abstract-compare-negative
abstract-compare: $(VIEWS_DIR)/bpu.lef
	@test -n "$(REFERENCE_LEF)" || { echo "abstract_compare: FAIL REFERENCE_LEF is not set, give release 1.2's bpu.lef"; exit 1; }
	$(PYTHON) flow/checks/abstract_compare.py $(VIEWS_DIR)/bpu.lef $(REFERENCE_LEF)

# A copy of the abstract with one pin moved and one blockage layer removed,
# compared with the abstract itself. The comparison must fail, name both
# faults and count no other difference.
abstract-compare-negative: $(VIEWS_DIR)/bpu.lef
	@mkdir -p $(NEGATIVE_DIR)/abstract
	$(PYTHON) flow/checks/spoil_abstract.py $< $(NEGATIVE_DIR)/abstract/bpu.lef $(NEGATIVE_DIR)/abstract/faults.txt
	@status=0; \
	$(PYTHON) flow/checks/abstract_compare.py $(NEGATIVE_DIR)/abstract/bpu.lef $< \
	  > $(NEGATIVE_DIR)/abstract/compare.log 2>&1 || status=$$?; \
	cat $(NEGATIVE_DIR)/abstract/compare.log; \
	missing=0; \
	while IFS= read -r fault; do \
	  grep -qxF "abstract_compare: FAIL $$fault" $(NEGATIVE_DIR)/abstract/compare.log || { echo "not reported: $$fault"; missing=1; }; \
	done < $(NEGATIVE_DIR)/abstract/faults.txt; \
	faults=$$(wc -l < $(NEGATIVE_DIR)/abstract/faults.txt); \
	if [ $$status -ne 0 ] && [ $$missing -eq 0 ] && [ $$faults -gt 0 ] \
	    && tail -n 1 $(NEGATIVE_DIR)/abstract/compare.log | grep -qx "abstract_compare: FAIL $$faults differences"; then \
	  echo "abstract-compare-negative: PASS abstract_compare.py failed the spoiled abstract and named all $$faults faults"; \
	else \
	  echo "abstract-compare-negative: FAIL abstract_compare.py exited with $$status on the spoiled abstract, see $(NEGATIVE_DIR)/abstract/compare.log"; \
	  exit 1; \
	fi

# Test top
# The top is elaborated by Yosys against the kit's flops and the block's
# Liberty, so that OpenSTA can read it as a flat netlist.
$(TOP_DIR)/bpu_top.v: flow/top/bpu_top.v $(VIEWS_DIR)/bpu_ss.lib | $(KIT_LIBS)
	@mkdir -p $(@D)
	$(YOSYS) -q -l $(TOP_DIR)/bpu_top_elaborate.log -p "read_liberty -lib $(FLOP_LIB); \
	  read_liberty -lib $(VIEWS_DIR)/bpu_ss.lib; read_verilog flow/top/bpu_top.v; \
	  hierarchy -check -top bpu_top; flatten; opt_clean -purge; write_verilog -noattr $@"

# bpu is placed from its abstract at 20 um from each die edge, and each flop
# beside the pin that it serves.
top-place: $(TOP_DIR)/bpu_top.odb

$(TOP_DIR)/bpu_top.odb: $(TOP_DIR)/bpu_top.v $(VIEWS_DIR)/bpu.lef flow/top/top_place.tcl
	env TOP_DIR=$(TOP_DIR) $(VIEWS_OPENROAD) flow/top/top_place.tcl > $(TOP_DIR)/top_place.log 2>&1 \
	  || { tail -n 20 $(TOP_DIR)/top_place.log; exit 1; }
	cat $(TOP_DIR)/top_place.txt

# The one block serves both grades, so the top is timed at each core period,
# with its results in top_timing_937*.txt and top_timing_1066*.txt.
top-timing: top-timing-937 top-timing-1066

top-timing-937:  TOP_PERIOD := 937.5
top-timing-1066: TOP_PERIOD := 1066.6

top-timing-937 top-timing-1066: $(TOP_DIR)/bpu_top.odb $(VIEWS_DIR)/bpu_ss.lib $(VIEWS_DIR)/bpu_ff.lib flow/top/bpu_top.sdc flow/top/top_timing.tcl | $(KIT_LIBS)
	rm -f $(TOP_DIR)/$(subst -,_,$@)*.txt
	env TOP_STEP=ss TOP_PERIOD=$(TOP_PERIOD) TOP_DIR=$(TOP_DIR) $(VIEWS_OPENROAD) flow/top/top_timing.tcl \
	  > $(TOP_DIR)/$(subst -,_,$@)_ss.log 2>&1 || { tail -n 20 $(TOP_DIR)/$(subst -,_,$@)_ss.log; exit 1; }
	env TOP_STEP=ff TOP_PERIOD=$(TOP_PERIOD) TOP_DIR=$(TOP_DIR) $(VIEWS_OPENROAD) flow/top/top_timing.tcl \
	  > $(TOP_DIR)/$(subst -,_,$@)_ff.log 2>&1 || { tail -n 20 $(TOP_DIR)/$(subst -,_,$@)_ff.log; exit 1; }
	env TOP_STEP=table TOP_PERIOD=$(TOP_PERIOD) TOP_DIR=$(TOP_DIR) $(VIEWS_OPENROAD) flow/top/top_timing.tcl

# The block's own port slack in sign-off's timing, for the comparison with
# the test top in the integration notes (flow/port_slack.py). Each sign-off
# configuration's out folder gives its own table, port_slack_NAME.txt.
PORT_SLACK_DIRS ?= $(addprefix build/signoff/,$(SIGNOFF_NAMES))

.PHONY: port-slack
port-slack:
	@mkdir -p $(TOP_DIR)
	@status=0; \
	for dir in $(PORT_SLACK_DIRS); do \
	  echo "$(PYTHON) flow/port_slack.py $$dir/timing/func $(TOP_DIR)/port_slack_$$(basename $$dir).txt"; \
	  $(PYTHON) flow/port_slack.py $$dir/timing/func $(TOP_DIR)/port_slack_$$(basename $$dir).txt || status=1; \
	done; \
	exit $$status

# Power and static drop at SS, for the integration notes
# Sign-off's power check runs at TT; this runs its power and ir groups on the
# final layout with the SS corner (signoff/bpu_power_ss.toml).
.PHONY: power-ss power-ss-1066
power-ss: $(addprefix $(FLOW_DIR)/$(FINAL),.odb .gds)
	signoff run signoff/bpu_power_ss.toml --only power,ir --out build/signoff/bpu_power_ss

# The same at 1066.6 ps, the slower grade's workload (signoff/bpu_power_ss_1066.toml)
power-ss-1066: $(addprefix $(FLOW_DIR)/$(FINAL),.odb .gds)
	signoff run signoff/bpu_power_ss_1066.toml --only power,ir --out build/signoff/bpu_power_ss_1066

# Static drop map from the sign-off run's voltage tables (flow/drop_map.py)
.PHONY: drop-map
drop-map:
	$(PYTHON) flow/drop_map.py $(SIGNOFF_DIR)/ir/VDD.voltage.csv $(SIGNOFF_DIR)/ir/VSS.voltage.csv \
	  $(SIGNOFF_DIR)/ir/drop_map.png
