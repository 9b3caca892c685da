# ==============================================================================
# sim.mk  Scan shift and four-state checks of the gate-level netlist
# ==============================================================================

WMP_ROOT    ?= $(CURDIR)
WMP_BUILD   ?= $(WMP_ROOT)/build/flow
WMP_NETLIST ?= $(WMP_BUILD)/6_final.v
WMP_SIM     ?= $(WMP_ROOT)/build/sim
PYTHON      ?= python3

WMP_SIM_KIT     = $(PDK_ROOT)/sky130A/libs.ref
WMP_SIM_CELLS   = $(WMP_SIM_KIT)/sky130_fd_sc_hd/verilog/primitives.v \
                  $(WMP_SIM_KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
WMP_SIM_SRAM    = $(WMP_SIM_KIT)/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
WMP_SIM_TIMEOUT = 3600

# Flops get a unit clock-to-Q delay, so that flops behind a clock gate or the
# clock tree's buffers see the data of the edge before, as on silicon.
WMP_IVERILOG = iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=\#1

.PHONY: scan_shift scan_shift_fault four_state four_state_fault

# ------------------------------------------------------------------------------
# Run-time SRAM model
# ------------------------------------------------------------------------------

# The kit's model reads its memory in a $display before declaring it, which
# Icarus cannot elaborate, and prints every access. The simulation's copy
# declares the memory first and prints nothing.
$(WMP_SIM)/sram_model.v: $(WMP_SIM_SRAM)
	@mkdir -p $(dir $@)
	sed -e '/^reg \[DATA_WIDTH-1:0\] *mem \[/d' \
	    -e '/^  reg  csb0_reg;/i\  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];' \
	    -e 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' $< > $@.new
	grep -q '^  reg \[DATA_WIDTH-1:0\] mem ' $@.new
	mv $@.new $@

# ------------------------------------------------------------------------------
# Shared steps
# ------------------------------------------------------------------------------

# $(call wmp_sim_run,NAME,NETLIST,FOLDER,TOP,DEFINES,ARGUMENTS) compiles the
# netlist with a testbench and runs it. The testbench prints a PASS or FAIL
# line, and a run that cannot finish gets a FAIL line of its own.
define wmp_sim_run
	test -f $(2) || { echo "$(1) FAIL: netlist $(2) not found"; exit 1; }; \
	mkdir -p $(3); \
	$(WMP_IVERILOG) $(5) -s $(4) -o $(3)/sim.vvp $(WMP_SIM_CELLS) $(WMP_SIM)/sram_model.v $(2) \
	    $(WMP_ROOT)/tb/$(4).sv > $(3)/compile.log 2>&1 \
	    || { tail -5 $(3)/compile.log; echo "$(1) FAIL: compile error, see $(3)/compile.log"; exit 1; }; \
	start=$$(date +%s); \
	timeout $(WMP_SIM_TIMEOUT) vvp -n $(3)/sim.vvp $(6) > $(3)/sim.log 2>&1; \
	status=$$?; \
	grep -Ev "^($(1) (PASS|FAIL)|FATAL|  +Time:)|finish called" $(3)/sim.log | tail -12; \
	echo "$(1): $$(( $$(date +%s) - start )) s of simulation"; \
	[ $$status -ne 124 ] || { echo "$(1) FAIL: no result after $(WMP_SIM_TIMEOUT) s"; exit 1; }; \
	result=$$(grep -E "^$(1) (PASS|FAIL)" $(3)/sim.log | tail -1); \
	echo "$${result:-$(1) FAIL: the simulation ended without a result, status $$status}"; \
	[ $$status -eq 0 ] && [ "$$result" = "$(1) PASS" ]
endef

# $(call wmp_expect_fail,NAME,FOLDER,TARGET) runs the check's own target on a
# bad input and succeeds only if the check fails in simulation.
define wmp_expect_fail
	$(MAKE) --no-print-directory -f $(WMP_SIM_MAKEFILE) $(3) > $(2)/check.log 2>&1 \
	    && { cat $(2)/check.log; echo "$(1) passed on the bad input"; exit 1; }; \
	grep -E "^(fault: |$(1) FAIL: (chain|[0-9]+ unknown))" $(2)/check.log \
	    || { tail -5 $(2)/check.log; echo "$(1) failed for another reason"; exit 1; }
endef

WMP_SIM_MAKEFILE := $(abspath $(lastword $(MAKEFILE_LIST)))

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------

WMP_SCAN_RUN ?= $(WMP_SIM)/scan_shift

scan_shift: $(WMP_SIM)/sram_model.v
	@mkdir -p $(WMP_SCAN_RUN)
	@test -f $(WMP_NETLIST) || { echo "SCAN SHIFT FAIL: netlist $(WMP_NETLIST) not found"; exit 1; }
	@$(PYTHON) $(WMP_ROOT)/scripts/scan_chains.py $(WMP_NETLIST) $(WMP_SIM_CELLS) $(WMP_SIM_SRAM) \
	    --args $(WMP_SCAN_RUN)/chains.args
	@$(call wmp_sim_run,SCAN SHIFT,$(WMP_NETLIST),$(WMP_SCAN_RUN),wmp_scan_tb,,$$(cat $(WMP_SCAN_RUN)/chains.args))

# The bad netlist has one scan flop with its scan enable tied low. The chain
# still traces, so only the simulation can find it.
scan_shift_fault: $(WMP_SIM)/sram_model.v
	@mkdir -p $(WMP_SIM)/scan_shift_fault
	@test -f $(WMP_NETLIST) || { echo "SCAN SHIFT FAIL: netlist $(WMP_NETLIST) not found"; exit 1; }
	@awk '/^ *sky130_fd_sc_hd__sdf/ && ++count == 2000 { cut = 1; name = $$2 } \
	    cut && sub(/\.SCE\([^)]*\)/, ".SCE(1\047b0)") { cut = 0; planted = 1 } { print } \
	    END { if (planted) print "fault: scan enable of " name " tied low" > "/dev/stderr"; exit !planted }' \
	    $(WMP_NETLIST) > $(WMP_SIM)/scan_shift_fault/netlist.v
	@$(call wmp_expect_fail,SCAN SHIFT,$(WMP_SIM)/scan_shift_fault,scan_shift \
	    WMP_NETLIST=$(WMP_SIM)/scan_shift_fault/netlist.v WMP_SCAN_RUN=$(WMP_SIM)/scan_shift_fault WMP_ROOT=$(WMP_ROOT))

# ------------------------------------------------------------------------------
# Four-state reset
# ------------------------------------------------------------------------------

WMP_XPROP_RUN     ?= $(WMP_SIM)/four_state
WMP_XPROP_DEFINES ?=

four_state: $(WMP_SIM)/sram_model.v
	@$(call wmp_sim_run,FOUR STATE,$(WMP_NETLIST),$(WMP_XPROP_RUN),wmp_xprop_tb,$(WMP_XPROP_DEFINES),)

# The bad input holds rst_core_n high, so the core is never reset.
four_state_fault: $(WMP_SIM)/sram_model.v
	@mkdir -p $(WMP_SIM)/four_state_fault
	@$(call wmp_expect_fail,FOUR STATE,$(WMP_SIM)/four_state_fault,four_state \
	    WMP_XPROP_DEFINES=-DWMP_FAULT_CORE_RESET WMP_XPROP_RUN=$(WMP_SIM)/four_state_fault WMP_ROOT=$(WMP_ROOT))
