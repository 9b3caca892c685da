# ==============================================================================
# Makefile  Build, test and sign-off targets of wmp
# ==============================================================================

SHELL      := /bin/bash
PYTHON     ?= python3
THREADS    ?= 8
SIGNOFF    ?= signoff
SIGNOFF_ARGS ?=

.PHONY: all cases model bench bench_fault function proofs band_report check-early ci signoff signoff_wmp signoff_wmp_lag2 \
    signoff_checks_wmp signoff_checks_wmp_lag2 layout_png power_sources clean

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

# Copies of the RTL with one fault each, which a named run of the testbench
# must fail (tb/bench_fault.sh; WMP Testbench Test Plan, section 6.3).
bench_fault:
	tb/bench_fault.sh

function:
	$(SIGNOFF) run signoff/wmp.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/function

# Proofs that the mutants the mutation check leaves change no port (tb/formal).
proofs:
	tb/formal/run_proofs.sh

# Fill by 50 um square, global-route demand by region and the places of the
# ring node and the pin strips' cells, from one stage database of a flow folder
# (the lag-2 revision's with BAND_FLOW=build/lag2/flow).
BAND_FLOW ?= $(WMP_BUILD)
BAND_ODB  ?= 3_place.odb

band_report:
	WMP_RESULTS=$(BAND_FLOW)/results/sky130hd/wmp/base WMP_LOGS=$(BAND_FLOW)/logs/sky130hd/wmp/base \
	WMP_ODB=$(BAND_ODB) openroad -no_splash -no_init -threads 1 -exit scripts/band_report.tcl

# ------------------------------------------------------------------------------
# Flow stages
# ------------------------------------------------------------------------------

include flow/flow.mk
include eco/lag2.mk
include scripts/sim.mk
include scripts/clock_slew.mk
include scripts/port_skew.mk
include scripts/handoff.mk
include scripts/reset_race.mk

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

check-early: place
	$(SIGNOFF) run signoff/wmp.toml --early $(WMP_BUILD)/3_place.odb --out build/signoff/early

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# The function checks run beside placement, which leaves most cores idle
# while its steps run one thread; their output follows the flow's.
CI_LOG = build/ci_function.log

ci:
	$(PYTHON) model/test_model.py
	@mkdir -p build
	$(MAKE) function > $(CI_LOG) 2>&1 & function=$$!; \
	flow=0; \
	$(MAKE) place && $(MAKE) floorplan_check && $(MAKE) floorplan_check_fault && $(MAKE) check-early || flow=1; \
	race=0; \
	$(MAKE) reset_race && $(MAKE) reset_race_fault && $(MAKE) lag2_reset_race && $(MAKE) bench_fault || race=1; \
	wait $$function; checks=$$?; \
	cat $(CI_LOG); \
	[ $$flow -eq 0 ] && [ $$race -eq 0 ] && [ $$checks -eq 0 ]

# ------------------------------------------------------------------------------
# Whole sign-off of each revision
# ------------------------------------------------------------------------------

# The whole sign-off, then the project's own checks on the final layout, each
# in the revision's own folders. Every check runs, and the target fails at the
# end if any of them failed.
# $(call wmp_signoff,NAME,FLOORPLAN CHECK,FLOW FOLDER,CHECK FOLDER,SIMULATION FOLDER)
define wmp_signoff
	failed=0; \
	$(SIGNOFF) run signoff/$(1).toml -j $(THREADS) $(SIGNOFF_ARGS) --out build/signoff/$(1) || failed=1; \
	$(MAKE) $(2) WMP_CHECK_STAGE=6_final || failed=1; \
	$(MAKE) clock_slew WMP_CS_ODB=$(3)/6_final.odb WMP_CS=$(4)/clock_slew || failed=1; \
	$(MAKE) scan_shift WMP_NETLIST=$(3)/6_final.v WMP_SIM=$(5) || failed=1; \
	$(MAKE) four_state WMP_NETLIST=$(3)/6_final.v WMP_SIM=$(5) || failed=1; \
	exit $$failed
endef

signoff_checks_wmp:
	$(call wmp_signoff,wmp,floorplan_check,$(WMP_BUILD),$(WMP_ROOT)/build/checks,$(WMP_ROOT)/build/sim)

signoff_checks_wmp_lag2: $(LAG2_DESIGN)
	$(call wmp_signoff,wmp_lag2,lag2_floorplan_check,$(LAG2_BUILD)/flow,$(LAG2_BUILD)/checks,$(LAG2_BUILD)/sim)

signoff_wmp: final
	$(MAKE) signoff_checks_wmp

# The lag-2 sign-off compares its layout with the base revision's final
# database, which must therefore be built first.
signoff_wmp_lag2: final lag2_final
	$(MAKE) signoff_checks_wmp_lag2

# ------------------------------------------------------------------------------
# Whole sign-off of both revisions
# ------------------------------------------------------------------------------

# The two flows run side by side, the base at the configuration's NUM_CORES
# and the lag-2 revision at LAG2_CORES, with
# their output in build/signoff/logs. The base revision's checks start when its
# flow ends, and the lag-2 checks when both flows have ended. The checks of the
# two revisions may overlap, so each sign-off run gets THREADS_BOTH jobs.
THREADS_BOTH ?= 7
SIGNOFF_LOGS  = $(WMP_ROOT)/build/signoff/logs

# $(call wmp_flow_wait,PID,TARGET) waits for a flow and says how it ended.
define wmp_flow_wait
	if wait $(1); then echo "signoff: $(2) done after $$(( ($$(date +%s) - start) / 60 )) min"; \
	else tail -5 $(SIGNOFF_LOGS)/$(2).log; echo "signoff: $(2) failed, see $(SIGNOFF_LOGS)/$(2).log"; false; fi
endef

# $(call wmp_checks_start,NAME) runs a revision's checks in the background,
# each line of their output marked with the revision's name.
define wmp_checks_start
	( set -o pipefail; $(MAKE) --no-print-directory signoff_checks_$(1) THREADS=$(THREADS_BOTH) 2>&1 \
	    | tee $(SIGNOFF_LOGS)/$(1).log | sed -u 's/^/$(1): /' ) &
endef

signoff:
	@mkdir -p $(SIGNOFF_LOGS) && rm -f $(SIGNOFF_LOGS)/*.log
	@start=$$(date +%s); failed=0; \
	$(MAKE) --no-print-directory final > $(SIGNOFF_LOGS)/final.log 2>&1 & base_flow=$$!; \
	$(MAKE) --no-print-directory lag2_final > $(SIGNOFF_LOGS)/lag2_final.log 2>&1 & lag2_flow=$$!; \
	echo "signoff: final and lag2_final started, logs in $(SIGNOFF_LOGS)"; \
	base_checks=""; lag2_checks=""; \
	if $(call wmp_flow_wait,$$base_flow,final); then \
	    $(call wmp_checks_start,wmp) base_checks=$$!; \
	else \
	    failed=1; echo "signoff: the checks of wmp were not run, because its flow failed"; \
	fi; \
	if $(call wmp_flow_wait,$$lag2_flow,lag2_final) && [ -n "$$base_checks" ]; then \
	    $(call wmp_checks_start,wmp_lag2) lag2_checks=$$!; \
	else \
	    failed=1; echo "signoff: the checks of wmp_lag2 were not run, because its flow or the base flow failed"; \
	fi; \
	for pid in $$base_checks $$lag2_checks; do wait $$pid || failed=1; done; \
	echo "signoff: results of both revisions"; \
	for name in wmp wmp_lag2; do \
	    test -f $(SIGNOFF_LOGS)/$$name.log && grep -E '^(SIGNOFF |floorplan_check: [0-9]+ checks failed|floorplan_check: all|clock_slew: |SCAN SHIFT (PASS|FAIL)|FOUR STATE (PASS|FAIL))' \
	        $(SIGNOFF_LOGS)/$$name.log | sed "s/^/$$name: /"; \
	done; \
	echo "signoff: $$( [ $$failed -eq 0 ] && echo 'every check of both revisions ran and passed' || echo 'a flow or a check failed' )"; \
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
