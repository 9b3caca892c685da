# ==============================================================================
# Makefile  Build, test and sign-off targets of wmp
# ==============================================================================

SHELL      := /bin/bash
PYTHON     ?= python3
THREADS    ?= 8
SIGNOFF    ?= signoff

.PHONY: all cases model bench check-early check-floorplan ci signoff lag2 clean

all: bench

# ------------------------------------------------------------------------------
# Model and test cases
# ------------------------------------------------------------------------------

model:
	$(PYTHON) model/test_model.py

cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

# ------------------------------------------------------------------------------
# Testbench and function checks
# ------------------------------------------------------------------------------

bench:
	$(SIGNOFF) run signoff/wmp.toml --only lock,design,bench --out build/signoff/function

# ------------------------------------------------------------------------------
# Flow stages
# ------------------------------------------------------------------------------

include flow/flow.mk

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

check-early: place
	$(SIGNOFF) run signoff/wmp.toml --early $(FLOW_RESULTS)/3_place.odb --out build/signoff/early

signoff: final
	$(SIGNOFF) run signoff/wmp.toml -j $(THREADS)

clean:
	rm -rf build/*
