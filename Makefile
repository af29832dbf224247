# ============================================================================
# Makefile - sloe-pxp build, checks and sign-off
# ============================================================================

SHELL := /bin/bash
export PDK_ROOT  ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

SIGNOFF_CONFIG := signoff/sloe_pxp.toml
SIGNOFF_OUT    := build/signoff

.PHONY: all help ci model signoff signoff-function signoff-early distclean
all: flow-final

help:
	@echo "make ci              the landing checks (README test command)"
	@echo "make bench | runs    testbench build and runs, outside sign-off"
	@echo "make extra-runs      colour copy testbench runs; extra-cases its bad RTL"
	@echo "make model           protocol models (rumur)"
	@echo "make flow-synth ... flow-final   implementation stages"
	@echo "make flow-eco        repair rounds on the routed design"
	@echo "make signoff         A and B from a clean checkout to GDS, both sign-offs, checks and views"
	@echo "make handoff         views of FLOW_VARIANT's routed results, read back"
	@echo "make xor-base        base layers of XOR_B against XOR_A; xor-cases its bad inputs"
	@echo "make power           power by class and unit of POWER_SIGNOFF; power-cases its bad inputs"

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

include flow/flow.mk
include flow/handoff.mk
include tb/bench.mk
include tb/gate.mk
include tests/extra/extra.mk
include eco/eco.mk

model:
	$(MAKE) -C model model

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

ci:
	bash scripts/ci.sh

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/function

signoff-early: flow-gp
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_3_place_gp.odb --out $(SIGNOFF_OUT)/early

# The sign-off run on the last repair round, then the project's layout checks
# and gate-level benches. The density fill is streamed into that round's GDS.
signoff: flow-eco
	$(MAKE) --no-print-directory flow-fill flow-settings FLOW_VARIANT=$$(cat $(FLOW_ECO))
	FLOW_VARIANT=$$(cat $(FLOW_ECO)) bash scripts/signoff.sh

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

POWER_SIGNOFF ?= $(SIGNOFF_OUT)/release_a
POWER_DIR     ?= build/power

.PHONY: power power-cases

# The breakdown of one sign-off output, kept beside the others
power:
	@mkdir -p $(POWER_DIR)
	$(PYTHON_EXE) scripts/power_breakdown.py $(POWER_SIGNOFF) >$(POWER_DIR)/$(notdir $(POWER_SIGNOFF)).txt; \
	    status=$$?; tail -1 $(POWER_DIR)/$(notdir $(POWER_SIGNOFF)).txt; exit $$status

# The breakdown passes on the output as it is and fails on its bad copies
power-cases:
	PYTHON_EXE=$(PYTHON_EXE) bash scripts/power_cases.sh $(POWER_SIGNOFF) $(POWER_DIR)/cases

distclean:
	rm -rf build/*
