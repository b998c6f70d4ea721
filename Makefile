# msc_slice implementation
SHELL := /bin/bash
.DELETE_ON_ERROR:

DESIGN  := msc_slice
CONFIG  := signoff/$(DESIGN).toml
BUILD   := build
SIGNOFF := signoff
JOBS    ?= 4

.PHONY: all test ci-function ci-flow bench mutants coverage model xcheck xcheck-bad early clean

all: place

include flow/flow.mk

# function checks on the sources
bench:
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --only lock,design,bench,mutants --out $(BUILD)/signoff/mutants

coverage:
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --only design,bench,coverage --out $(BUILD)/signoff/coverage

# four-state reset check, and the bad input that it must reject
xcheck:
	scripts/reset_xcheck.sh > /dev/null
	@echo "xcheck: no control output unknown after reset"

xcheck-bad:
	@if scripts/reset_xcheck.sh +no_reset > /dev/null; then echo "xcheck-bad: a run without reset passed"; exit 1; fi
	@echo "xcheck-bad: a run without reset fails, as it must"

# protocol models, outside CI
model:
	$(MAKE) -C model/murphi

# constraints and taps on the placed database
early: $(BLOCK_BUILD)/3_place.odb
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --early $< --out $(BUILD)/signoff/early

# what CI runs: the function checks beside the flow through placement
test:
	$(MAKE) -j 2 ci-function ci-flow
	@echo "ci: 2 passed, 0 failed"

ci-function:
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --only lock,design,bench,mutants --out $(BUILD)/signoff/ci
	$(MAKE) xcheck xcheck-bad

ci-flow:
	$(MAKE) place
	$(MAKE) early
	$(MAKE) check_floorplan check_floorplan_bad place_checks

clean:
	rm -rf $(BLOCK_BUILD) $(BUILD)/signoff $(BUILD)/xcheck
