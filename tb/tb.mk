# Bench: stimulus, model check and Verilator runs on the RTL

TB_BUILD := build/tb
TB_RUNS := workload redirect reset_core reset_csr queue_full saturation threshold enable \
           clear index_lag seed_reset training
TB_RTL ?= $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
TB_MODELS := tb/models/icg.v tb/models/fakeram_256x128.v
TB_PERIOD_NS := 1.0666
TB_SIM := $(TB_BUILD)/obj/Vbpu_tb
TB_VERILATOR := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 -Irtl \
                --x-assign unique --x-initial unique

CASES_1067_PERIOD_NS := 0.9375

.PHONY: cases model-check bench bench-negative cases-check cases-check-negative

cases:
	$(PYTHON) tests/gen_cases.py
	$(PYTHON) tests/gen_cases.py --period-ns $(CASES_1067_PERIOD_NS)

# Committed cases against a fresh run of the generator, byte for byte. diff -rq
# also reports a file that only one side has.
cases-check:
	@rm -rf build/cases_check && mkdir -p build/cases_check
	$(PYTHON) tests/gen_cases.py --out build/cases_check/cases > build/cases_check/cases.log
	$(PYTHON) tests/gen_cases.py --period-ns $(CASES_1067_PERIOD_NS) --out build/cases_check/cases_1067 \
	  > build/cases_check/cases_1067.log
	diff -rq build/cases_check/cases tests/cases
	diff -rq build/cases_check/cases_1067 tests/cases_1067
	@echo "cases-check: tests/cases and tests/cases_1067 match the generator"

# The comparison must fail on a copy of tests/cases with one expected
# ret_ready flipped in workload.core, and on that file alone
cases-check-negative:
	@rm -rf build/cases_check_negative && mkdir -p build/cases_check_negative
	$(PYTHON) tests/gen_cases.py --out build/cases_check_negative/cases > build/cases_check_negative/cases.log
	cp -r tests/cases build/cases_check_negative/spoiled
	awk 'NR > 2 && $$14 == 1 && !done { $$20 = 1 - $$20; done = 1 } { print }' \
	  tests/cases/workload.core > build/cases_check_negative/spoiled/workload.core
	@cd build/cases_check_negative; \
	diff -rq cases spoiled > diff.txt; status=$$?; cat diff.txt; \
	if [ $$status -eq 1 ] && [ "$$(cat diff.txt)" = "Files cases/workload.core and spoiled/workload.core differ" ]; then \
	  echo "cases-check-negative: the comparison failed on workload.core alone, as it must"; \
	else \
	  echo "cases-check-negative: expected a failure on workload.core alone (diff status $$status)"; exit 1; \
	fi

model-check:
	$(PYTHON) tests/model_check.py

$(TB_SIM): tb/bpu_tb.sv $(TB_MODELS) $(TB_RTL) design.json
	@mkdir -p $(TB_BUILD)/obj
	verilator $(TB_VERILATOR) --top-module bpu_tb -Mdir $(TB_BUILD)/obj -o Vbpu_tb \
	  tb/bpu_tb.sv $(TB_RTL) $(TB_MODELS)

# Every run starts from random register and memory contents
bench: $(TB_SIM)
	@failed=0; for run in $(TB_RUNS); do \
	  start=$$(date +%s%N); \
	  $(TB_SIM) +test=$$run +verilator+rand+reset+2 +period_ns=$(TB_PERIOD_NS) \
	    > $(TB_BUILD)/$$run.log 2>&1; \
	  stop=$$(date +%s%N); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(TB_BUILD)/$$run.log | tail -n 1); \
	  [ "$$verdict" = "BENCH PASS" ] || { failed=1; verdict=$${verdict:-BENCH FAIL (no verdict)}; }; \
	  printf '%-12s %6d ms  %s\n' $$run $$(( (stop - start) / 1000000 )) "$$verdict"; \
	  grep '^FIGURE' $(TB_BUILD)/$$run.log | grep -v 'FIGURE cycles' | sed 's/^/    /'; \
	done; exit $$failed

# The redirect rule must stop a run that names the sixteenth most recent tag
bench-negative: $(TB_SIM)
	@$(TB_SIM) +test=redirect_window +period_ns=$(TB_PERIOD_NS) > $(TB_BUILD)/redirect_window.log 2>&1; \
	grep '^BENCH' $(TB_BUILD)/redirect_window.log; \
	grep -q '^BENCH FAIL.*most recent tags' $(TB_BUILD)/redirect_window.log
