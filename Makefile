# ==============================================================================
# Makefile  Build, test and sign-off targets of wmp
# ==============================================================================

SHELL      := /bin/bash
PYTHON     ?= python3
THREADS    ?= 8
SIGNOFF    ?= signoff
SIGNOFF_ARGS ?=

.PHONY: all cases model bench function check-early ci signoff layout_png power_sources clean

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
include scripts/sim.mk
include scripts/clock_slew.mk
include scripts/port_skew.mk
include scripts/handoff.mk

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

# The whole sign-off, then the project's own checks on the final layout. Every
# check runs, and the target fails at the end if any of them failed.
signoff: final
	failed=0; \
	$(SIGNOFF) run signoff/wmp.toml -j $(THREADS) $(SIGNOFF_ARGS) --out build/signoff/wmp || failed=1; \
	$(MAKE) floorplan_check WMP_CHECK_STAGE=6_final || failed=1; \
	$(MAKE) clock_slew || failed=1; \
	$(MAKE) scan_shift || failed=1; \
	$(MAKE) four_state || failed=1; \
	exit $$failed

# Picture of the final layout for the README and runs/.
WMP_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef,$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef,$(WMP_BUILD)/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef

layout_png: final
	klayout -zz -r scripts/layout_png.py -rd def_file=$(WMP_BUILD)/6_final.def -rd lef_files=$(WMP_LEFS) \
	    -rd png_file=runs/routed_layout.png -rd width=800

# Feed points of the IR-drop analysis, from the frozen grid.
power_sources: floorplan
	WMP_ODB=$(WMP_BUILD)/2_floorplan.odb WMP_OUT=signoff/wmp.power.toml \
	    openroad -no_init -exit scripts/power_sources.tcl

clean:
	rm -rf build/*
