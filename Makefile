# Hoddesdonite-BRG: build, benches, flow and checks
# Every result lands under build/. `make` rebuilds all of them from a clean checkout.

ifeq ($(strip $(PDK_ROOT)),)
PDK_ROOT := /opt/pdk
endif
ifeq ($(strip $(FLOW_HOME)),)
FLOW_HOME := /opt/orfs/flow
endif
export PDK_ROOT FLOW_HOME

include tools/tools.mk
include flow.mk
include scripts/checks.mk
include tests/unit.mk
include model/model.mk
include handoff.mk
-include tb/bench.mk

SIGNOFF_CONFIG := signoff/brg.toml
SIGNOFF_CI_GROUPS ?= lock,design,bench,coverage,mutants

.DEFAULT_GOAL := all
.PHONY: all ci signoff-ci signoff-early signoff decap-capacitance

all: unit sim place check-floorplan equivalence signoff-early gds picture-routed

# The specification's checks of the sources: lock, design record, bench and mutants
signoff-ci:
	signoff run $(SIGNOFF_CONFIG) -j 8 --only $(SIGNOFF_CI_GROUPS) --out build/signoff/ci

# Constraints and taps of the placed design
signoff-early: $(BRG_BUILD)/placed.def
	signoff run $(SIGNOFF_CONFIG) -j 8 --early $(BRG_BUILD)/placed.def

# The whole sign-off: the flow to the routed, filled GDS, the sign-off command, then the project's
# own checks on the layout and that run's reports.
# Every step runs even when one before it failed, and the target fails if any of them did.
SIGNOFF_OUT := build/signoff/brg
SIGNOFF_ARGS ?=
signoff_steps := check-floorplan check-scan check-xreset check-clock check-tm2-spacing check-em check-ir check-bist check-eco-spares \
    check-eco-decaps check-trunk-stage equivalence check-equivalence-fault

signoff: route
	@failed=; \
	echo "== signoff run $(SIGNOFF_CONFIG)"; \
	signoff run $(SIGNOFF_CONFIG) -j 8 --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || failed="$$failed sign-off"; \
	for step in $(signoff_steps); do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory $$step SIGNOFF_RUN=$(SIGNOFF_OUT) || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: the sign-off command and every project check passed (see its verdict above)"

# What continuous integration runs, in order; each step stops the run when it fails
ci:
	@passed=0; failed=0; \
	for step in unit signoff-ci place check-floorplan check-flow-faults equivalence signoff-early; do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed+1)); \
	  else failed=$$((failed+1)); echo "ci: step $$step failed"; break; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; test $$failed -eq 0

# Capacitance of the decap cells from the kit's netlists and device models, for the decap budget
decap-capacitance:
	scripts/decap_capacitance.sh
