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
include flow/rel12.mk

# Landing checks
# The RTL checks of the sign-off tool on release 1.1 and on release 1.2's
# patched copy, beside the flow through global placement with its floorplan
# and constraint checks, then the negative runs of the bench, the
# floorplan check and make signoff's verdict step.
CI_CHECKS       := lock,design,bench
CI_REL12_CHECKS := lock,design,bench,coverage,mutants

ci:
	$(MAKE) -j 2 ci-rtl ci-flow
	$(MAKE) bench-negative check-floorplan-negative signoff-verdict-negative

define signoff_partial
	@mkdir -p build/signoff
	signoff run signoff/$(1).toml -j $(NUM_THREADS) --only $(2) --out build/signoff/ci_$(1) \
	  > build/signoff/ci_$(1).log 2>&1; status=$$?; cat build/signoff/ci_$(1).log; \
	  test $$status -eq 0 && tail -n 1 build/signoff/ci_$(1).log | grep -q '^SIGNOFF PARTIAL'
endef

ci-rtl: rel12-src
	$(call signoff_partial,bpu,$(CI_CHECKS))
	$(call signoff_partial,bpu_rel12,$(CI_REL12_CHECKS))
