# bpu block: simulation, flow and hand-off views

PYTHON ?= python3
export TMPDIR := /tmp

.PHONY: all bench ci ci-rtl signoff

all: bench

include tb/tb.mk
include flow/flow.mk
include flow/backend.mk
include flow/checks.mk
include flow/views.mk

# Landing checks
# The RTL checks of the sign-off command at both periods beside the flow
# through global placement, then the traces against their generator and the
# negative runs of the bench, the floorplan check, make signoff's verdict
# step and the trace comparison.
CI_1067_CHECKS := lock,design,bench,coverage,mutants
CI_CHECKS      := lock,design,bench

ci:
	$(MAKE) -j 2 ci-rtl ci-flow
	$(MAKE) cases-check bench-negative check-floorplan-negative signoff-verdict-negative cases-check-negative

define signoff_partial
	@mkdir -p build/signoff
	signoff run signoff/$(1).toml -j $(NUM_THREADS) --only $(2) --out build/signoff/ci_$(1) \
	  > build/signoff/ci_$(1).log 2>&1; status=$$?; cat build/signoff/ci_$(1).log; \
	  test $$status -eq 0 && tail -n 1 build/signoff/ci_$(1).log | grep -q '^SIGNOFF PARTIAL'
endef

ci-rtl:
	$(call signoff_partial,bpu_1067,$(CI_1067_CHECKS))
	$(call signoff_partial,bpu,$(CI_CHECKS))
