# ==============================================================================
# clock_slew.mk  Clock-path slew of the final layout at every corner and mode
# ==============================================================================
#
# The SDC limits the slew on every pin, clock paths included (constraints,
# section Slew), so the final layout's clock pins are measured at each corner
# and mode: extraction with the kit's OpenRCX rules of the corner, then one
# timer run a corner and mode (scripts/clock_slew.tcl). The target fails if a
# pin is over or any run fails.
#
# clock_slew_fault runs the same measurement at the slow corner with an SDC
# that adds a clock-path limit of 0.05 ns, which the tree cannot meet, to show
# that the check fails.

WMP_CS        ?= $(WMP_ROOT)/build/checks/clock_slew
WMP_CS_ODB    ?= $(WMP_BUILD)/6_final.odb
WMP_CS_KIT     = $(PDK_ROOT)/sky130A/libs.ref
WMP_CS_RULES   = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
WMP_CS_SRAM    = $(WMP_CS_KIT)/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
WMP_CS_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
WMP_CS_MODES   = func shift

# Each corner's extraction rules: maximum at the slow, minimum at the fast.
wmp_cs_rules_ss_100C_1v60 = max
wmp_cs_rules_tt_025C_1v80 = nom
wmp_cs_rules_ff_n40C_1v95 = min

.PHONY: clock_slew clock_slew_fault

# $(call wmp_cs_extract,CORNER)
define wmp_cs_extract
	WMP_ODB=$(WMP_CS_ODB) WMP_RULES=$(WMP_CS_RULES).$(wmp_cs_rules_$(1)).calibre \
	WMP_SPEF=$(WMP_CS)/$(1).spef \
	    openroad -no_splash -no_init -threads 1 -exit $(WMP_ROOT)/scripts/extract.tcl \
	    > $(WMP_CS)/$(1).extract.log 2>&1 \
	    || { tail -5 $(WMP_CS)/$(1).extract.log; echo "clock_slew FAIL $(1): extraction failed"; exit 1; }
endef

# $(call wmp_cs_measure,CORNER,MODE,SDC,NAME)
define wmp_cs_measure
	WMP_ODB=$(WMP_CS_ODB) WMP_SPEF=$(WMP_CS)/$(1).spef WMP_SDC=$(3) WMP_NAME=$(4) \
	WMP_LIBS="$(WMP_CS_KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(1).lib $(WMP_CS_SRAM)" \
	WMP_REPORT=$(WMP_CS)/$(4).pins \
	    timeout 1800 openroad -no_splash -no_init -threads 1 -exit $(WMP_ROOT)/scripts/clock_slew.tcl \
	    > $(WMP_CS)/$(4).log 2>&1; \
	status=$$?; \
	result=$$(grep -E '^clock_slew (PASS|FAIL)' $(WMP_CS)/$(4).log | tail -1); \
	echo "$${result:-clock_slew FAIL $(4): the run ended without a result, status $$status}"; \
	[ $$status -eq 0 ] && echo "$$result" | grep -q '^clock_slew PASS'
endef

clock_slew:
	@test -f $(WMP_CS_ODB) || { echo "clock_slew FAIL: $(WMP_CS_ODB) not found"; exit 1; }
	@rm -rf $(WMP_CS) && mkdir -p $(WMP_CS)
	@pids=""; for corner in $(WMP_CS_CORNERS); do \
	    $(MAKE) --no-print-directory wmp_cs_extract_$$corner & pids="$$pids $$!"; done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	[ $$failed -eq 0 ] || exit 1; \
	pids=""; for corner in $(WMP_CS_CORNERS); do for mode in $(WMP_CS_MODES); do \
	    $(MAKE) --no-print-directory wmp_cs_measure_$$corner.$$mode & pids="$$pids $$!"; done; done; \
	for pid in $$pids; do wait $$pid || failed=1; done; \
	echo "clock_slew: $$( [ $$failed -eq 0 ] && echo PASS || echo FAIL ) at $(words $(WMP_CS_CORNERS)) corners and $(words $(WMP_CS_MODES)) modes"; \
	exit $$failed

wmp_cs_extract_%:
	@$(call wmp_cs_extract,$*)

# wmp_cs_measure_CORNER.MODE
wmp_cs_measure_%:
	@mkdir -p $(WMP_CS)/$(subst .,,$(suffix $*))
	@$(call wmp_cs_measure,$(basename $*),$(subst .,,$(suffix $*)),$(WMP_ROOT)/constraints/wmp_$(subst .,,$(suffix $*)).sdc,$(subst .,,$(suffix $*))/$(basename $*))

clock_slew_fault:
	@test -f $(WMP_CS_ODB) || { echo "clock_slew_fault FAIL: $(WMP_CS_ODB) not found"; exit 1; }
	@rm -rf $(WMP_CS)_fault && mkdir -p $(WMP_CS)_fault
	@{ cat $(WMP_ROOT)/constraints/wmp_func.sdc; \
	   echo 'set_max_transition -clock_path 0.05 [all_clocks]'; } > $(WMP_CS)_fault/fault.sdc
	@$(MAKE) --no-print-directory WMP_CS=$(WMP_CS)_fault wmp_cs_extract_ss_100C_1v60
	@if $(MAKE) --no-print-directory WMP_CS=$(WMP_CS)_fault wmp_cs_measure_fault; then \
	    echo "clock_slew_fault FAIL: the check passed a 0.05 ns clock-path limit"; exit 1; \
	else echo "clock_slew_fault PASS: the check failed, as it should"; fi

wmp_cs_measure_fault:
	@$(call wmp_cs_measure,ss_100C_1v60,func,$(WMP_CS)/fault.sdc,fault)
