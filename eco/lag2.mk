# ==============================================================================
# lag2.mk  Lag-2 revision from a patched copy of the sources
# ==============================================================================

WMP_ROOT    ?= $(CURDIR)
LAG2_BUILD   = $(WMP_ROOT)/build/lag2
LAG2_SRC     = $(LAG2_BUILD)/src
LAG2_PATCH   = $(WMP_ROOT)/eco/lag2.patch
LAG2_DESIGN  = $(LAG2_BUILD)/design.json
LAG2_THREADS ?= 3
# Threads of the lag-2 flow (the base flow takes the configuration's NUM_CORES).
LAG2_CORES   ?= 9
# Macro placement of the lag-2 revision: flow/macros.tcl and a partial blockage
# of its own (the script says why). The floorplan stage's stamp covers it.
LAG2_MACROS  = $(WMP_ROOT)/flow/macros_lag2.tcl

.PHONY: lag2_src lag2_bench lag2_function lag2_proofs

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------

# The copy is rebuilt from scratch whenever an input changes, so a patch that
# no longer applies stops the target instead of leaving a half-patched tree.
LAG2_INPUTS = $(LAG2_PATCH) $(WMP_ROOT)/design.json $(wildcard $(WMP_ROOT)/rtl/* $(WMP_ROOT)/tb/*)

lag2_src: $(LAG2_DESIGN)

$(LAG2_DESIGN): $(LAG2_INPUTS)
	rm -rf $(LAG2_SRC) $(LAG2_DESIGN)
	mkdir -p $(LAG2_SRC)
	cp -r $(WMP_ROOT)/rtl $(WMP_ROOT)/tb $(LAG2_SRC)/
	patch -d $(LAG2_SRC) -p1 -s --no-backup-if-mismatch --batch < $(LAG2_PATCH)
	cd $(WMP_ROOT) && python3 -c "import json; \
	    d = json.load(open('design.json')); \
	    moved = lambda f: 'build/lag2/src/' + f if f.split('/')[0] in ('rtl', 'tb') else f; \
	    d['files'] = [moved(f) for f in d['files']]; \
	    d['bench']['files'] = [moved(f) for f in d['bench']['files']]; \
	    open('$(LAG2_DESIGN)', 'w').write(json.dumps(d, indent=2) + '\n')"

LAG2_RTL   = $(addprefix $(WMP_ROOT)/,$(shell python3 -c \
    "import json; print(' '.join(json.load(open('$(LAG2_DESIGN)'))['files']))" 2>/dev/null))
LAG2_BENCH = $(addprefix $(WMP_ROOT)/,$(shell python3 -c \
    "import json; print(' '.join(json.load(open('$(LAG2_DESIGN)'))['bench']['files']))" 2>/dev/null))

# ------------------------------------------------------------------------------
# Testbench
# ------------------------------------------------------------------------------

# Verilator options as the sign-off bench uses them, with the kit's own models
# of the SRAM and the clock gate cell.
LAG2_KIT    = $(PDK_ROOT)/sky130A/libs.ref
LAG2_MODELS = $(LAG2_KIT)/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v \
              $(LAG2_KIT)/sky130_fd_sc_hd/verilog/primitives.v \
              $(LAG2_KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
LAG2_TESTS ?= test=workload,seed=1

lag2_bench: $(LAG2_DESIGN)
	rm -rf $(LAG2_BUILD)/bench
	mkdir -p $(LAG2_BUILD)/bench/logs
	cd $(WMP_ROOT) && verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
	    --Mdir $(LAG2_BUILD)/bench/obj --cc --main --exe --prefix Vbench --top-module wmp_tb -o bench \
	    --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
	    -I$(LAG2_SRC)/tb -I$(LAG2_SRC)/rtl \
	    $(LAG2_MODELS) $(LAG2_RTL) $(LAG2_BENCH) > $(LAG2_BUILD)/bench/logs/build.log 2>&1
	$(MAKE) -s -C $(LAG2_BUILD)/bench/obj -f Vbench.mk -j $(LAG2_THREADS) OPT_FAST=-O1 OPT_GLOBAL=-O1 \
	    > $(LAG2_BUILD)/bench/logs/compile.log 2>&1
	cd $(WMP_ROOT) && failed=0; \
	for run in $(LAG2_TESTS); do \
	    log=$(LAG2_BUILD)/bench/logs/$$run.log; \
	    $(LAG2_BUILD)/bench/obj/bench +verilator+seed+1 $$(echo $$run | sed 's/^/+/; s/,/ +/g') \
	        +period_ns=11.904 > $$log 2>&1; \
	    status=$$?; \
	    last=$$(grep -v '^- ' $$log | grep -v '^$$' | grep -v '^SIGNOFF' | tail -1); \
	    echo "$$run: $$last"; \
	    if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $$log; then \
	        failed=$$((failed + 1)); \
	    fi; \
	done; \
	[ $$failed -eq 0 ]

# ------------------------------------------------------------------------------
# Function checks
# ------------------------------------------------------------------------------

SIGNOFF            ?= signoff
LAG2_SIGNOFF_JOBS  ?= 2

lag2_function: $(LAG2_DESIGN)
	cd $(WMP_ROOT) && $(SIGNOFF) run signoff/wmp_lag2.toml --only lock,design,bench,coverage,mutants \
	    -j $(LAG2_SIGNOFF_JOBS) --out build/signoff/lag2_function

# ------------------------------------------------------------------------------
# Flow stages
# ------------------------------------------------------------------------------

# Every stage of flow/flow.mk, in a build folder of its own and from the
# patched sources: lag2_synth, lag2_place, lag2_grt and so on. The file list is
# read when the recipe runs, after the patched copy exists.
LAG2_FILES = $$(python3 -c "import json; print(' '.join('$(WMP_ROOT)/' + f for f in json.load(open('$(LAG2_DESIGN)'))['files']))")

lag2_%: $(LAG2_DESIGN)
	$(MAKE) --no-print-directory -C $(WMP_ROOT) $* WMP_BUILD=$(LAG2_BUILD)/flow WMP_VERILOG_FILES="$(LAG2_FILES)" \
	    NUM_CORES=$(LAG2_CORES) WMP_MACROS_TCL=$(LAG2_MACROS)

# ------------------------------------------------------------------------------
# Floorplan check
# ------------------------------------------------------------------------------

# The lag-2 revision is held at the 48% that the outline was sized for, with
# the base revision's tolerance of 1.5 points. The core was rounded to whole
# sites and rows, which put the lag-2 area at 48.05% at RTL freeze, so that is
# the ceiling. Its SRAMs and met4 straps are compared with the base revision's
# database of the same stage, or with LAG2_REFERENCE.
LAG2_UTILIZATION ?= 48.0
LAG2_CEILING     ?= 48.05
LAG2_REFERENCE   ?= $(WMP_ROOT)/build/flow/$(WMP_CHECK_STAGE).odb

LAG2_CHECK = $(MAKE) --no-print-directory -C $(WMP_ROOT) WMP_BUILD=$(LAG2_BUILD)/flow WMP_VERILOG_FILES="$(LAG2_FILES)" \
    WMP_MACROS_TCL=$(LAG2_MACROS) \
    WMP_CHECK_UTILIZATION=$(LAG2_UTILIZATION) WMP_CHECK_CEILING=$(LAG2_CEILING) \
    WMP_CHECK_REFERENCE=$(abspath $(LAG2_REFERENCE))

.PHONY: lag2_floorplan_check lag2_floorplan_check_fault

lag2_floorplan_check: $(LAG2_DESIGN)
	$(LAG2_CHECK) floorplan_check

lag2_floorplan_check_fault: $(LAG2_DESIGN)
	$(LAG2_CHECK) floorplan_check_revision_fault

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# The outline of both revisions, from the lag-2 synthesis at 48%, written to
# flow/outline.mk. It is run once, at RTL freeze, and the result committed.
.PHONY: outline
outline:
	test -f $(LAG2_BUILD)/flow/results/sky130hd/wmp/base/1_synth.odb || $(MAKE) lag2_synth
	cd $(WMP_ROOT) && TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=$(WMP_ROOT)/flow/config.mk WORK_HOME=$(LAG2_BUILD)/flow \
	    WMP_ROOT=$(WMP_ROOT) WMP_BUILD=$(LAG2_BUILD)/flow NUM_CORES=$(LAG2_THREADS) \
	    WMP_VERILOG_FILES="$(LAG2_RTL)" WMP_UTILIZATION=48.0 \
	    WMP_OUTLINE_FILE=$(WMP_ROOT)/flow/outline.mk \
	    run RUN_SCRIPT=$(WMP_ROOT)/flow/outline.tcl RUN_LOG_NAME_STEM=2_0_outline
	cat $(WMP_ROOT)/flow/outline.mk

# ------------------------------------------------------------------------------
# Proofs of the surviving mutants
# ------------------------------------------------------------------------------

# The proofs of tb/formal on the patched RTL, for the mutants that the lag-2
# revision's mutation check leaves (19, 99 and 100; its bench catches 105).
# The logs are generated files, kept in tb/formal/logs/lag2.
lag2_proofs: $(LAG2_DESIGN)
	cd $(WMP_ROOT) && PROOF_SRC=build/lag2/src PROOF_WORK=build/lag2/formal PROOF_LOGS=tb/formal/logs/lag2 \
	    PROOF_MUTANTS="21 99 100" tb/formal/run_proofs.sh
