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
# The RTL checks of the sign-off tool, the bench's own negative run, and the
# flow through global placement with its floorplan and constraint checks.
CI_CHECKS := lock,design,bench,coverage,mutants

ci: ci-rtl bench-negative ci-flow check-floorplan-negative

ci-rtl:
	@mkdir -p build/signoff
	signoff run signoff/bpu.toml -j $(NUM_THREADS) --only $(CI_CHECKS) --out build/signoff/ci_rtl \
	  > build/signoff/ci_rtl.log 2>&1; status=$$?; cat build/signoff/ci_rtl.log; \
	  test $$status -eq 0 && tail -n 1 build/signoff/ci_rtl.log | grep -q '^SIGNOFF PARTIAL'
