# ==============================================================================
# handoff.mk  Hand-off views of a revision for chip integration
# ==============================================================================

HANDOFF_BUILD   ?= $(WMP_BUILD)
HANDOFF_OUT     ?= $(WMP_ROOT)/build/handoff/wmp
HANDOFF_JOBS    ?= 2
HANDOFF_TIMEOUT ?= 3600

HANDOFF_IN      = $(abspath $(HANDOFF_BUILD))
HANDOFF_DIR     = $(abspath $(HANDOFF_OUT))
HANDOFF_WORK    = $(HANDOFF_DIR)/work
HANDOFF_STAMPS  = $(HANDOFF_DIR)/stamps
HANDOFF_ODB     = $(HANDOFF_IN)/6_final.odb
HANDOFF_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES   = func shift

HANDOFF_SC_LIBS  = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
HANDOFF_SRAM_LIB = $(HANDOFF_IN)/views/$(WMP_SRAM)_TT_1p8V_25C.lib

HANDOFF_VIEWS = $(HANDOFF_DIR)/gds/wmp.gds $(HANDOFF_DIR)/lef/wmp.lef $(HANDOFF_DIR)/verilog/wmp.v \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/lib/wmp_$(corner).lib $(HANDOFF_DIR)/spef/wmp_$(corner).spef) \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/sdc/wmp_$(mode).sdc)

.PHONY: handoff handoff_lag2 handoff_views handoff_fault handoff_lag2_fault pin_table

# Some stamps are named only in pattern rules, and make would delete them
# after each build as intermediates.
.SECONDARY: $(addprefix $(HANDOFF_STAMPS)/,copies lef spef lib)

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# Each group of views has a stamp of its inputs, rewritten only when their
# content changes (flow.mk). The final database is read where it lies and
# never rebuilt from here, so a missing input stops the target.
handoff_inputs_copies = $(HANDOFF_IN)/6_final.gds $(HANDOFF_IN)/6_final.v \
    $(foreach mode,$(HANDOFF_MODES),$(WMP_ROOT)/constraints/wmp_$(mode).sdc)
handoff_inputs_lef    = $(HANDOFF_ODB) $(WMP_ROOT)/scripts/handoff_lef.tcl
handoff_inputs_spef   = $(HANDOFF_ODB) $(WMP_ROOT)/scripts/extract.tcl $(WMP_ROOT)/scripts/clock_slew.mk
handoff_inputs_lib    = $(HANDOFF_ODB) $(HANDOFF_SRAM_LIB) $(WMP_ROOT)/constraints/wmp_func.sdc \
    $(WMP_ROOT)/scripts/handoff_lib.tcl $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SC_LIBS)/sky130_fd_sc_hd__$(corner).lib)

$(HANDOFF_STAMPS)/%: wmp_always
	@for file in $(handoff_inputs_$*); do \
	    test -s $$file || { echo "handoff FAIL: $$file not found"; exit 1; }; done
	@mkdir -p $(dir $@)
	$(call wmp_stamp,$(handoff_inputs_$*),)

# ------------------------------------------------------------------------------
# Copies: GDS, netlist and the signed-off SDC of each mode
# ------------------------------------------------------------------------------

$(HANDOFF_DIR)/gds/wmp.gds: $(HANDOFF_STAMPS)/copies
	@mkdir -p $(dir $@)
	cp $(HANDOFF_IN)/6_final.gds $@.new && mv $@.new $@

# The flow writes 6_final.v without physical-only cells (fill, taps, diodes).
$(HANDOFF_DIR)/verilog/wmp.v: $(HANDOFF_STAMPS)/copies
	@mkdir -p $(dir $@)
	cp $(HANDOFF_IN)/6_final.v $@.new && mv $@.new $@

$(HANDOFF_DIR)/sdc/wmp_%.sdc: $(HANDOFF_STAMPS)/copies
	@mkdir -p $(dir $@)
	cp $(WMP_ROOT)/constraints/wmp_$*.sdc $@.new && mv $@.new $@

# ------------------------------------------------------------------------------
# Abstract LEF
# ------------------------------------------------------------------------------

$(HANDOFF_DIR)/lef/wmp.lef: $(HANDOFF_STAMPS)/lef
	@mkdir -p $(dir $@) $(HANDOFF_WORK)
	@start=$$(date +%s); \
	WMP_ODB=$(HANDOFF_ODB) WMP_LEF=$@ \
	    timeout $(HANDOFF_TIMEOUT) openroad -no_splash -no_init -threads 1 -exit $(WMP_ROOT)/scripts/handoff_lef.tcl \
	    > $(HANDOFF_WORK)/lef.log 2>&1 \
	    || { tail -5 $(HANDOFF_WORK)/lef.log; echo "handoff FAIL: lef, see $(HANDOFF_WORK)/lef.log"; exit 1; }; \
	echo "handoff: lef $$(( $$(date +%s) - start )) s"

# ------------------------------------------------------------------------------
# Parasitics at each corner
# ------------------------------------------------------------------------------

# clock_slew.mk's extraction, pointed at this revision's database and run in
# the hand-off's own folder.
$(HANDOFF_DIR)/spef/wmp_%.spef: $(HANDOFF_STAMPS)/spef
	@mkdir -p $(dir $@) $(HANDOFF_WORK)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory wmp_cs_extract_$* WMP_CS=$(HANDOFF_WORK) WMP_CS_ODB=$(HANDOFF_ODB) \
	    || { echo "handoff FAIL: spef $*"; exit 1; }; \
	test -s $(HANDOFF_WORK)/$*.spef || { echo "handoff FAIL: spef $*, no output"; exit 1; }; \
	mv $(HANDOFF_WORK)/$*.spef $@; \
	echo "handoff: spef $* $$(( $$(date +%s) - start )) s"

# ------------------------------------------------------------------------------
# Liberty timing models
# ------------------------------------------------------------------------------

# write_timing_model counts the port's driving cell into every arc: the buf_4
# of the SDC adds 0.64 ns to clk_core's insertion delay at ss. The models are
# written from the functional SDC without it, so the top adds its own driver.
$(HANDOFF_WORK)/wmp_func.model.sdc: $(HANDOFF_STAMPS)/lib
	@mkdir -p $(dir $@)
	grep -c '^set_driving_cell ' $(WMP_ROOT)/constraints/wmp_func.sdc | grep -qx 1 \
	    || { echo "handoff FAIL: the functional SDC has not exactly one set_driving_cell line"; exit 1; }
	sed '/^set_driving_cell /d' $(WMP_ROOT)/constraints/wmp_func.sdc > $@.new
	! grep -q 'set_driving_cell' $@.new
	mv $@.new $@

$(HANDOFF_DIR)/lib/wmp_%.lib: $(HANDOFF_DIR)/spef/wmp_%.spef $(HANDOFF_WORK)/wmp_func.model.sdc $(HANDOFF_STAMPS)/lib
	@mkdir -p $(dir $@)
	@start=$$(date +%s); \
	WMP_ODB=$(HANDOFF_ODB) WMP_SPEF=$(HANDOFF_DIR)/spef/wmp_$*.spef WMP_SDC=$(HANDOFF_WORK)/wmp_func.model.sdc \
	WMP_LIBS="$(HANDOFF_SC_LIBS)/sky130_fd_sc_hd__$*.lib $(HANDOFF_SRAM_LIB)" WMP_CORNER=$* WMP_LIB=$@ \
	    timeout $(HANDOFF_TIMEOUT) openroad -no_splash -no_init -threads 1 -exit $(WMP_ROOT)/scripts/handoff_lib.tcl \
	    > $(HANDOFF_WORK)/lib_$*.log 2>&1 \
	    || { tail -5 $(HANDOFF_WORK)/lib_$*.log; echo "handoff FAIL: lib $*, see $(HANDOFF_WORK)/lib_$*.log"; exit 1; }; \
	echo "handoff: lib $* $$(( $$(date +%s) - start )) s"

# ------------------------------------------------------------------------------
# Hand-off
# ------------------------------------------------------------------------------

handoff_views: $(HANDOFF_VIEWS)

# The views are built in a make of their own at HANDOFF_JOBS single-thread
# sessions, then every view is read back and listed with its size and hash.
handoff:
	@rm -f $(HANDOFF_DIR)/MANIFEST
	@$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) handoff_views HANDOFF_BUILD=$(HANDOFF_IN) HANDOFF_OUT=$(HANDOFF_DIR)
	@for view in $(HANDOFF_VIEWS); do \
	    test -s $$view || { echo "handoff FAIL: $$view missing"; exit 1; }; done
	@WMP_ODB=$(HANDOFF_ODB) WMP_HANDOFF=$(HANDOFF_DIR) WMP_CORNERS="$(HANDOFF_CORNERS)" \
	    timeout $(HANDOFF_TIMEOUT) openroad -no_splash -no_init -threads 1 -exit $(WMP_ROOT)/scripts/handoff_check.tcl \
	    > $(HANDOFF_WORK)/check.log 2>&1; \
	status=$$?; \
	grep '^handoff_check' $(HANDOFF_WORK)/check.log; \
	grep -q '^handoff_check PASS' $(HANDOFF_WORK)/check.log && [ $$status -eq 0 ] \
	    || { echo "handoff FAIL: read-back, see $(HANDOFF_WORK)/check.log"; exit 1; }
	@cd $(HANDOFF_DIR) && for view in $(patsubst $(HANDOFF_DIR)/%,%,$(HANDOFF_VIEWS)); do \
	    printf '%-28s %12d  %s\n' $$view $$(stat -c %s $$view) $$(sha256sum < $$view | cut -c1-64); \
	done > MANIFEST.new && mv MANIFEST.new MANIFEST
	@cat $(HANDOFF_DIR)/MANIFEST
	@echo "handoff PASS: $(words $(HANDOFF_VIEWS)) views of $(HANDOFF_IN) in $(HANDOFF_DIR)"

# The lag-2 revision keeps the base revision's top name, constraints and
# SRAM views, so only its database and output folder differ.
HANDOFF_LAG2 = HANDOFF_BUILD=$(LAG2_BUILD)/flow HANDOFF_OUT=$(WMP_ROOT)/build/handoff/wmp_lag2

handoff_lag2:
	@$(MAKE) --no-print-directory handoff $(HANDOFF_LAG2)

handoff_lag2_fault:
	@$(MAKE) --no-print-directory handoff_fault $(HANDOFF_LAG2)

# The target must stop on a revision whose final database is missing, and the
# read-back must refuse a Liberty view of the wrong corner (the ff model under
# the ss name, in a copy of the built views).
HANDOFF_FAULT = $(HANDOFF_DIR)_fault

handoff_fault:
	@rm -rf $(HANDOFF_FAULT) && mkdir -p $(HANDOFF_FAULT)/flow/views
	@ln -s $(HANDOFF_IN)/6_final.gds $(HANDOFF_IN)/6_final.v $(HANDOFF_FAULT)/flow/
	@ln -s $(HANDOFF_SRAM_LIB) $(HANDOFF_FAULT)/flow/views/
	@if $(MAKE) --no-print-directory handoff HANDOFF_BUILD=$(HANDOFF_FAULT)/flow HANDOFF_OUT=$(HANDOFF_FAULT)/out \
	        > $(HANDOFF_FAULT)/missing_odb.log 2>&1; then \
	    echo "handoff_fault FAIL: the target passed without 6_final.odb"; exit 1; \
	elif grep -q '^handoff FAIL: .*6_final.odb not found' $(HANDOFF_FAULT)/missing_odb.log; then \
	    grep '^handoff FAIL' $(HANDOFF_FAULT)/missing_odb.log | sort -u; \
	else \
	    tail -5 $(HANDOFF_FAULT)/missing_odb.log; echo "handoff_fault FAIL: the target failed for another reason"; exit 1; \
	fi
	@for view in $(HANDOFF_VIEWS); do \
	    test -s $$view || { echo "handoff_fault FAIL: $$view missing, run make handoff first"; exit 1; }; done
	@mkdir -p $(HANDOFF_FAULT)/corner/lib
	@ln -s $(HANDOFF_DIR)/lef $(HANDOFF_FAULT)/corner/
	@for corner in $(HANDOFF_CORNERS); do ln -s $(HANDOFF_DIR)/lib/wmp_$$corner.lib $(HANDOFF_FAULT)/corner/lib/; done
	@ln -sf $(HANDOFF_DIR)/lib/wmp_ff_n40C_1v95.lib $(HANDOFF_FAULT)/corner/lib/wmp_ss_100C_1v60.lib
	@if WMP_ODB=$(HANDOFF_ODB) WMP_HANDOFF=$(HANDOFF_FAULT)/corner WMP_CORNERS="$(HANDOFF_CORNERS)" \
	        timeout $(HANDOFF_TIMEOUT) openroad -no_splash -no_init -threads 1 -exit $(WMP_ROOT)/scripts/handoff_check.tcl \
	        > $(HANDOFF_FAULT)/wrong_corner.log 2>&1; then \
	    echo "handoff_fault FAIL: the read-back passed an ff model as ss"; exit 1; \
	elif grep -q '^handoff_check FAIL: .*wmp_ss_100C_1v60.lib is at -40.0 C' $(HANDOFF_FAULT)/wrong_corner.log; then \
	    grep '^handoff_check FAIL' $(HANDOFF_FAULT)/wrong_corner.log; \
	else \
	    tail -5 $(HANDOFF_FAULT)/wrong_corner.log; echo "handoff_fault FAIL: the read-back failed for another reason"; exit 1; \
	fi
	@echo "handoff_fault PASS: both bad inputs failed, as they should"

# ------------------------------------------------------------------------------
# Pin table of the integration datasheet
# ------------------------------------------------------------------------------

pin_table:
	@test -s $(HANDOFF_ODB) || { echo "pin_table FAIL: $(HANDOFF_ODB) not found"; exit 1; }
	WMP_ODB=$(HANDOFF_ODB) WMP_OUT=$(WMP_ROOT)/doc/integration_pins.inc \
	    openroad -no_splash -no_init -threads 1 -exit $(WMP_ROOT)/scripts/pin_table.tcl
