# ==============================================================================
# Makefile  Build, test and sign-off targets of wmp
# ==============================================================================

SHELL      := /bin/bash
PYTHON     ?= python3
THREADS    ?= 8
SIGNOFF    ?= signoff

.PHONY: all cases model bench function check-early ci signoff clean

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
	$(SIGNOFF) run signoff/wmp.toml --only lock,design,bench --out build/signoff/bench

function:
	$(SIGNOFF) run signoff/wmp.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/function

# ------------------------------------------------------------------------------
# Flow stages
# ------------------------------------------------------------------------------

include flow/flow.mk
include eco/lag2.mk

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

check-early: place
	$(SIGNOFF) run signoff/wmp.toml --early $(WMP_BUILD)/3_place.odb --out build/signoff/early

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

ci:
	$(PYTHON) model/test_model.py
	$(MAKE) function
	$(MAKE) place
	$(MAKE) floorplan_check
	$(MAKE) floorplan_check_fault
	$(MAKE) check-early

signoff: final
	$(SIGNOFF) run signoff/wmp.toml -j $(THREADS)

clean:
	rm -rf build/*
