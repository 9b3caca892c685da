# ==============================================================================
# port_skew.mk  Port-register clock spread of a stage's database
# ==============================================================================

# The tree and global-route databases are judged before detailed routing, with
# the slow corner and the flow's parasitic estimates. port_skew_fault holds the
# same database to 0.05 ns on every clock, which no tree meets, to show the
# check failing.
WMP_PS_STAGE ?= 4_cts
WMP_PS_LIMIT ?= 0.5
WMP_PS_OUT   ?= $(WMP_BUILD)/checks/port_skew
WMP_PS_LIBS   = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
                $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

# $(call wmp_port_skew,LIMIT,PERCENT,NAME)
wmp_port_skew = WMP_ODB=$(WMP_BUILD)/$(WMP_PS_STAGE).odb WMP_LIBS="$(WMP_PS_LIBS)" \
    WMP_SDC=$(WMP_ROOT)/constraints/wmp_func.sdc WMP_SPEF= WMP_LIMIT=$(1) WMP_PERCENT=$(2) WMP_REPORT=$(WMP_PS_OUT)/$(3).rpt \
    timeout 1200 openroad -no_splash -no_init -threads 1 -exit $(WMP_ROOT)/scripts/port_skew.tcl \
    > $(WMP_PS_OUT)/$(3).log 2>&1; status=$$?; grep '^port_skew' $(WMP_PS_OUT)/$(3).log; \
    [ $$status -eq 0 ] && grep -q '^port_skew PASS' $(WMP_PS_OUT)/$(3).log

.PHONY: port_skew port_skew_fault

port_skew: $(WMP_BUILD)/$(WMP_PS_STAGE).odb
	@mkdir -p $(WMP_PS_OUT)
	$(call wmp_port_skew,$(WMP_PS_LIMIT),3,$(WMP_PS_STAGE))

port_skew_fault: $(WMP_BUILD)/$(WMP_PS_STAGE).odb
	@mkdir -p $(WMP_PS_OUT)
	! { $(call wmp_port_skew,0.05,0,$(WMP_PS_STAGE)_fault); }
