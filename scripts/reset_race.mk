# ==============================================================================
# reset_race.mk  Four-state reset race of the RTL
# ==============================================================================

# Yosys elaborates the RTL, and its flops are mapped onto tb/sim_flops.v with
# the synchronizers' first stages (stage_1_q, hold_1_q) marked to settle an X.

WMP_RACE          ?= $(WMP_ROOT)/build/reset_race
WMP_RACE_DESIGN   ?= $(WMP_ROOT)/design.json
WMP_RACE_SEEDS    ?= 1 2 3 4
WMP_RACE_TRIALS   ?= 8
WMP_RACE_DEFINES  ?=
WMP_RACE_LIB       = $(PDK_ROOT)/sky130A/libs.ref
WMP_RACE_LIBERTY   = $(WMP_RACE_LIB)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
                     $(WMP_RACE_LIB)/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

.PHONY: reset_race reset_race_fault lag2_reset_race

# $(call wmp_race_run,RTL FILES,FOLDER): elaborate, build and run every seed.
define wmp_race_run
	rm -rf $(2) && mkdir -p $(2)
	yosys -q -l $(2)/elaborate.log -p "$(foreach lib,$(WMP_RACE_LIBERTY),read_liberty -lib $(lib);) \
	    read_slang $(1); hierarchy -top wmp; proc; flatten; opt_clean; \
	    setparam -set FIRST_STAGE 1 w:*stage_1_q w:*hold_1_q %u %ci1 t:\$$aldff t:\$$dff %u %i; \
	    chtype -map \$$aldff wmp_sim_aldff; chtype -map \$$dff wmp_sim_dff; \
	    select -assert-none t:\$$* t:\$$mem* t:\$$memrd* t:\$$memwr* %d %d %d t:\$$*dff* t:\$$*dlatch* t:\$$*sr* %u %u %i; \
	    write_verilog -noattr $(2)/wmp_elab.v"
	iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=\#1 $(WMP_RACE_DEFINES) -o $(2)/race.vvp -s wmp_reset_race_tb \
	    $(WMP_ROOT)/tb/wmp_reset_race_tb.sv $(WMP_ROOT)/tb/sim_flops.v $(2)/wmp_elab.v $(WMP_SIM)/sram_model.v \
	    $(WMP_SIM_CELLS) > $(2)/build.log 2>&1 || { tail -20 $(2)/build.log; echo "RESET RACE FAIL: build"; exit 1; }
	failed=0; \
	for seed in $(WMP_RACE_SEEDS); do \
	    timeout 600 vvp -n $(2)/race.vvp +seed=$$seed +trials=$(WMP_RACE_TRIALS) > $(2)/seed_$$seed.log 2>&1; \
	    grep -q '^RESET RACE PASS$$' $(2)/seed_$$seed.log || failed=1; \
	    grep -h '^RESET RACE\|^wmp_reset_race_tb:' $(2)/seed_$$seed.log | head -6; \
	done; \
	if [ $$failed -eq 0 ]; then echo "RESET RACE PASS"; else echo "RESET RACE FAIL"; exit 1; fi
endef

WMP_RACE_FILES = $(addprefix $(WMP_ROOT)/,$(shell python3 -c \
    "import json; print(' '.join(f for f in json.load(open('$(WMP_RACE_DESIGN)'))['files'] if '/rtl/' in '/' + f))"))

reset_race: $(WMP_SIM)/sram_model.v
	$(call wmp_race_run,$(WMP_RACE_FILES),$(WMP_RACE))

lag2_reset_race: $(LAG2_DESIGN) $(WMP_SIM)/sram_model.v
	$(MAKE) --no-print-directory reset_race WMP_RACE_DESIGN=$(LAG2_DESIGN) WMP_RACE=$(LAG2_BUILD)/reset_race

# Each fault is a copy of the RTL with one change that the bench must find:
# the FIFO write side taking rst_core_n's assertion between clk_ring edges, as
# before wmp_reset_bridge, FRAME_ERR read straight from its synchronizer,
# FRAME_ERR passed on only when two samples agree, which stalls in a burst, the
# ring domain entering reset between clk_ring edges through wmp_reset_sync, and
# the standby write taking its target from cfg_table at the pop.
WMP_RACE_FAULTS = bridge frame_err equal_samples ring_async table_target
WMP_RACE_FAULT_bridge    = rtl/wmp_reset_bridge.sv@@assign rst_out_n = hold_2_q | scan_mode;@@assign rst_out_n = (hold_2_q && rst_in_n) | scan_mode;
WMP_RACE_FAULT_frame_err = rtl/wmp_ring_node.sv@@frame_errors[i] = ^(frame_errors_stable >> i);@@frame_errors[i] = ^(frame_errors_seen >> i);
WMP_RACE_FAULT_ring_async = rtl/wmp.sv@@wmp_reset_bridge u_ring_reset_sync (@@wmp_reset_sync u_ring_reset_sync (
WMP_RACE_FAULT_table_target = rtl/wmp.sv@@.standby_table (standby_table),@@.standby_table (!cfg_table),
WMP_RACE_FAULT_equal_samples = rtl/wmp_ring_node.sv@@loaded_steady ? frame_errors_before_q : frame_errors_held_q;@@(frame_errors_seen == frame_errors_before_q) ? frame_errors_seen : frame_errors_held_q;

reset_race_fault: $(WMP_SIM)/sram_model.v
	@failed=0; \
	for fault in $(WMP_RACE_FAULTS); do \
	    copy=$(WMP_RACE)_fault/$$fault; rm -rf $$copy; mkdir -p $$copy; cp -r $(WMP_ROOT)/rtl $$copy/; \
	    case $$fault in \
	        bridge) spec='$(WMP_RACE_FAULT_bridge)';; \
	        frame_err) spec='$(WMP_RACE_FAULT_frame_err)';; \
	        equal_samples) spec='$(WMP_RACE_FAULT_equal_samples)';; \
	        ring_async) spec='$(WMP_RACE_FAULT_ring_async)';; \
        table_target) spec='$(WMP_RACE_FAULT_table_target)';; \
	    esac; \
	    python3 -c "import sys; f, old, new = sys.argv[2].split('@@'); p = sys.argv[1] + '/' + f; t = open(p).read(); \
	        sys.exit(f + ': fault no longer matches') if t.count(old) != 1 else open(p, 'w').write(t.replace(old, new))" \
	        $$copy "$$spec" || { echo "RESET RACE FAULT: $$fault could not be made"; failed=1; continue; }; \
	    files=$$(python3 -c "import json; print(' '.join('$$copy/' + f for f in json.load(open('$(WMP_ROOT)/design.json'))['files'] if f.startswith('rtl/')))"); \
	    if $(MAKE) --no-print-directory reset_race WMP_RACE_FILES="$$files" WMP_RACE=$$copy/run > $$copy/make.log 2>&1; then \
	        echo "RESET RACE FAULT $$fault: the bench passed, so it cannot see this fault"; failed=1; \
	    elif grep -q '^RESET RACE FAIL with' $$copy/run/seed_*.log; then \
	        echo "RESET RACE FAULT $$fault: caught ($$(grep -h -m1 '^RESET RACE FAIL at' $$copy/run/seed_*.log | head -1))"; \
	    else \
	        echo "RESET RACE FAULT $$fault: the run failed without a finding (see $$copy/make.log)"; failed=1; \
	    fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "RESET RACE FAULTS CAUGHT"; else echo "RESET RACE FAULTS MISSED"; exit 1; fi
