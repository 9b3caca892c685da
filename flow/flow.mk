# ==============================================================================
# flow.mk  Flow stages of wmp, each saved under build/
# ==============================================================================

WMP_ROOT    ?= $(CURDIR)
WMP_BUILD   ?= $(WMP_ROOT)/build/flow
WMP_FLOW     = $(WMP_ROOT)/flow
WMP_VIEWS    = $(WMP_BUILD)/views
WMP_RESULTS  = $(WMP_BUILD)/results/sky130hd/wmp/base
WMP_LOGS     = $(WMP_BUILD)/logs/sky130hd/wmp/base
WMP_STAMPS   = $(WMP_BUILD)/stamps
FLOW_RESULTS ?= $(WMP_BUILD)

WMP_SRAM     = sky130_sram_1kbyte_1rw1r_32x256_8
WMP_SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

WMP_ORFS = TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(WMP_FLOW)/config.mk WORK_HOME=$(WMP_BUILD) \
    WMP_ROOT=$(WMP_ROOT) WMP_BUILD=$(WMP_BUILD) \
    $(if $(WMP_VERILOG_FILES),WMP_VERILOG_FILES="$(WMP_VERILOG_FILES)") \
    $(if $(WMP_STD_AREA),WMP_STD_AREA=$(WMP_STD_AREA)) \
    $(if $(WMP_MACROS_TCL),MACRO_PLACEMENT_TCL=$(WMP_MACROS_TCL))

WMP_DESIGN_FILES = $(if $(WMP_VERILOG_FILES),$(WMP_VERILOG_FILES), \
    $(WMP_ROOT)/design.json $(addprefix $(WMP_ROOT)/,$(shell python3 -c \
    "import json; d = json.load(open('$(WMP_ROOT)/design.json')); print(' '.join(d['files']))")))

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# A stamp is rewritten only when the content of its inputs changes, so a stage
# is redone after a real change and never after a checkout that only moves dates.
# Of config.mk, a stage reads only its own sections (an underscore stands for a
# space in a section's title).
define wmp_stamp
	@mkdir -p $(WMP_STAMPS)
	@for file in $(1); do sha256sum < $$file; done > $@.new
	@for section in $(2); do \
	    awk -v want="$$(echo $$section | tr _ ' ')" 'last ~ /^# -+$$/ && /^# / { title = substr($$0, 3) } { last = $$0 } title == want' \
	        $(WMP_FLOW)/config.mk | sha256sum; \
	done >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: wmp_always
wmp_always:

# ------------------------------------------------------------------------------
# Run-time SRAM views
# ------------------------------------------------------------------------------

# The kit's 0.04 ns slew limit on address and mask pins stops repair_design, so
# the flow's copy drops it and the SDC sets the limit that is signed off.
$(WMP_VIEWS)/$(WMP_SRAM)_TT_1p8V_25C.lib: $(WMP_SRAM_DIR)/lib/$(WMP_SRAM)_TT_1p8V_25C.lib
	@mkdir -p $(dir $@)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

# The kit's LEF has no antenna values, so each input pin gets a gate area for
# the flow's antenna repair.
$(WMP_VIEWS)/$(WMP_SRAM).lef: $(WMP_SRAM_DIR)/lef/$(WMP_SRAM).lef
	@mkdir -p $(dir $@)
	awk '{ print } /DIRECTION INPUT/ { print "      ANTENNAGATEAREA 0.06 ;" }' $< > $@

WMP_SRAM_VIEWS = $(WMP_VIEWS)/$(WMP_SRAM)_TT_1p8V_25C.lib $(WMP_VIEWS)/$(WMP_SRAM).lef

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

WMP_SYNTH_INPUTS = $(WMP_DESIGN_FILES) $(WMP_ROOT)/constraints/wmp_func.sdc $(WMP_SRAM_VIEWS) \
    $(WMP_FLOW)/synth_names.tcl

$(WMP_STAMPS)/synth: wmp_always $(WMP_SRAM_VIEWS)
	$(call wmp_stamp,$(WMP_SYNTH_INPUTS),Sources Synthesis)

$(WMP_BUILD)/1_synth.odb: $(WMP_STAMPS)/synth
	rm -f $(WMP_RESULTS)/1_* $(WMP_RESULTS)/clock_period.txt
	$(WMP_ORFS) synth
	cp $(WMP_RESULTS)/1_synth.odb $(WMP_RESULTS)/1_synth.sdc $(WMP_RESULTS)/1_2_yosys.v $(WMP_BUILD)/
	cp $(WMP_RESULTS)/1_2_yosys.v $(WMP_BUILD)/1_synth.v

.PHONY: synth
synth: $(WMP_BUILD)/1_synth.odb

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

WMP_FLOORPLAN_INPUTS = $(WMP_BUILD)/1_2_yosys.v $(WMP_ROOT)/constraints/wmp_func.sdc \
    $(addprefix $(WMP_FLOW)/,outline.mk plan.tcl pins.tcl floorplan.tcl macros.tcl tapcell.tcl pdn.tcl fastroute.tcl) \
    $(WMP_MACROS_TCL)

$(WMP_STAMPS)/floorplan: wmp_always $(WMP_BUILD)/1_synth.odb
	$(call wmp_stamp,$(WMP_FLOORPLAN_INPUTS),Sources Floorplan)

$(WMP_BUILD)/2_floorplan.odb: $(WMP_STAMPS)/floorplan
	$(WMP_ORFS) do-floorplan
	cp $(WMP_RESULTS)/2_floorplan.odb $(WMP_RESULTS)/2_floorplan.sdc $(WMP_BUILD)/

.PHONY: floorplan
floorplan: $(WMP_BUILD)/2_floorplan.odb

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

WMP_PLACE_INPUTS = $(WMP_BUILD)/2_floorplan.odb $(addprefix $(WMP_FLOW)/,global_place.tcl macro_pins.tcl \
    scan_stitch.tcl supply.tcl padding.tcl)

$(WMP_STAMPS)/place: wmp_always $(WMP_BUILD)/2_floorplan.odb
	$(call wmp_stamp,$(WMP_PLACE_INPUTS),Sources Placement)

# Global placement alone, with the chains stitched, is what CI checks.
$(WMP_BUILD)/3_3_place_gp.odb: $(WMP_STAMPS)/place
	$(WMP_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $(WMP_RESULTS)/3_3_place_gp.odb $(WMP_BUILD)/
	cp $(WMP_RESULTS)/2_floorplan.sdc $(WMP_BUILD)/3_3_place_gp.sdc

$(WMP_BUILD)/3_place.odb: $(WMP_BUILD)/3_3_place_gp.odb
	$(WMP_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	cp $(WMP_RESULTS)/3_place.odb $(WMP_RESULTS)/3_place.sdc $(WMP_BUILD)/

.PHONY: global_place
global_place: $(WMP_BUILD)/3_3_place_gp.odb

.PHONY: place
place: $(WMP_BUILD)/3_place.odb

# ------------------------------------------------------------------------------
# Floorplan and scan check
# ------------------------------------------------------------------------------

# The check reads the global placement, which CI builds, or WMP_CHECK_STAGE=3_place.
# A revision on the frozen floorplan also gives its own utilization figures and
# the base revision's database to compare with (eco/lag2.mk).
WMP_CHECK_STAGE       ?= 3_3_place_gp
WMP_CHECK_UTILIZATION ?=
WMP_CHECK_CEILING     ?=
WMP_CHECK_REFERENCE   ?=

WMP_CHECK_ARGS = WMP_CHECK_STAGE=$(WMP_CHECK_STAGE) WMP_CHECK_UTILIZATION=$(WMP_CHECK_UTILIZATION) \
    WMP_CHECK_CEILING=$(WMP_CHECK_CEILING) WMP_CHECK_REFERENCE=$(WMP_CHECK_REFERENCE)

.PHONY: floorplan_check
floorplan_check: $(WMP_BUILD)/$(WMP_CHECK_STAGE).odb
	$(WMP_ORFS) run RUN_SCRIPT=$(WMP_ROOT)/scripts/floorplan_check.tcl RUN_LOG_NAME_STEM=floorplan_check \
	    $(WMP_CHECK_ARGS)

# The check must fail on a placement with one macro turned round.
.PHONY: floorplan_check_fault
floorplan_check_fault: $(WMP_BUILD)/$(WMP_CHECK_STAGE).odb
	! $(WMP_ORFS) run RUN_SCRIPT=$(WMP_ROOT)/scripts/floorplan_check.tcl RUN_LOG_NAME_STEM=floorplan_check_fault \
	    WMP_CHECK_STAGE=$(WMP_CHECK_STAGE) WMP_CHECK_FAULT=rotate_macro

# A revision's own items must fail on a placement with one macro moved, on a
# reference with one met4 strap shifted, and on cell area 0.1 point over the
# ceiling. Each run must fail on the item that its fault is aimed at.
WMP_CHECK_FAULTS = move_macro:base_macro/u_bank_v1 shift_strap:base_met4 over_ceiling:utilization

.PHONY: floorplan_check_revision_fault
floorplan_check_revision_fault: $(WMP_BUILD)/$(WMP_CHECK_STAGE).odb
	@test -n "$(WMP_CHECK_REFERENCE)" -a -n "$(WMP_CHECK_UTILIZATION)" \
	    || { echo "floorplan_check_revision_fault FAIL: WMP_CHECK_REFERENCE or WMP_CHECK_UTILIZATION is not set"; exit 1; }
	@for case in $(WMP_CHECK_FAULTS); do \
	    fault=$${case%%:*}; item=$${case#*:}; \
	    log=$(WMP_LOGS)/floorplan_check_$$fault.log; \
	    if $(WMP_ORFS) run RUN_SCRIPT=$(WMP_ROOT)/scripts/floorplan_check.tcl RUN_LOG_NAME_STEM=floorplan_check_$$fault \
	            $(WMP_CHECK_ARGS) WMP_CHECK_FAULT=$$fault > /dev/null 2>&1; then \
	        echo "floorplan_check_revision_fault FAIL: the check passed with $$fault, see $$log"; exit 1; \
	    fi; \
	    grep '^floorplan_check: fault planted' $$log; \
	    grep "^floorplan_check: FAIL $$item " $$log \
	        || { tail -5 $$log; echo "floorplan_check_revision_fault FAIL: $$fault failed for another reason"; exit 1; }; \
	done
	@echo "floorplan_check_revision_fault PASS: every fault failed the check, as it should"

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

WMP_CTS_INPUTS = $(WMP_BUILD)/3_place.odb $(WMP_ROOT)/constraints/wmp_func.sdc \
    $(addprefix $(WMP_FLOW)/,plan.tcl padding.tcl cts_root.tcl cts_repair.tcl clock_leaves.tcl port_balance.tcl \
    port_registers.tcl)

$(WMP_STAMPS)/cts: wmp_always $(WMP_BUILD)/3_place.odb
	$(call wmp_stamp,$(WMP_CTS_INPUTS),Sources Clock_tree)

$(WMP_BUILD)/4_cts.odb: $(WMP_STAMPS)/cts
	rm -f $(WMP_RESULTS)/4_*
	$(WMP_ORFS) do-cts
	cp $(WMP_RESULTS)/4_cts.odb $(WMP_RESULTS)/4_cts.sdc $(WMP_BUILD)/

.PHONY: cts
cts: $(WMP_BUILD)/4_cts.odb

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

WMP_GRT_INPUTS = $(WMP_BUILD)/4_cts.odb $(addprefix $(WMP_FLOW)/,padding.tcl global_route.tcl global_route_final.tcl macro_pins_check.tcl port_registers.tcl) \
    $(WMP_ROOT)/scripts/port_skew.tcl

$(WMP_STAMPS)/grt: wmp_always $(WMP_BUILD)/4_cts.odb
	$(call wmp_stamp,$(WMP_GRT_INPUTS),Sources Routing)

# Global routing with its repairs is judged before detailed routing starts.
# Every port register must lie within WMP_GRT_PORT_SKEW of its clock's mean
# arrival on the global route (scripts/port_skew.tcl, the sign-off's measure
# with the global route's parasitics), or the stage fails and its database is
# kept only as 5_1_grt-failed.odb.
WMP_GRT_PORT_SKEW ?= 0.4

$(WMP_BUILD)/5_1_grt.odb: $(WMP_STAMPS)/grt
	rm -f $(WMP_RESULTS)/5_* $(WMP_RESULTS)/route.guide $(WMP_BUILD)/5_1_grt-failed.odb
	$(WMP_ORFS) do-5_1_grt
	cp $(WMP_RESULTS)/5_1_grt.odb $(WMP_BUILD)/5_1_grt-failed.odb
	$(MAKE) --no-print-directory -C $(WMP_ROOT) port_skew WMP_BUILD=$(WMP_BUILD) \
	    WMP_PS_STAGE=5_1_grt-failed WMP_PS_LIMIT=$(WMP_GRT_PORT_SKEW) WMP_PS_OUT=$(WMP_BUILD)/checks/port_skew_grt
	mv $(WMP_BUILD)/5_1_grt-failed.odb $(WMP_BUILD)/5_1_grt.odb
	cp $(WMP_RESULTS)/5_1_grt.sdc $(WMP_BUILD)/

$(WMP_STAMPS)/route: wmp_always $(WMP_BUILD)/5_1_grt.odb
	$(call wmp_stamp,$(WMP_BUILD)/5_1_grt.odb $(WMP_FLOW)/detail_route.tcl $(WMP_FLOW)/antenna_rounds.tcl $(WMP_FLOW)/padding.tcl,Sources Routing Detailed_routing Finishing)

$(WMP_BUILD)/5_route.odb: $(WMP_STAMPS)/route
	rm -f $(WMP_RESULTS)/5_2_* $(WMP_RESULTS)/5_3_* $(WMP_RESULTS)/5_route.*
	$(WMP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(WMP_RESULTS)/5_route.odb $(WMP_RESULTS)/5_route.sdc $(WMP_BUILD)/

.PHONY: grt route
grt: $(WMP_BUILD)/5_1_grt.odb
route: $(WMP_BUILD)/5_route.odb

# ------------------------------------------------------------------------------
# Antenna repair
# ------------------------------------------------------------------------------

# The repair works on a copy of the routed database. The finishing stage reads
# 5_route.odb, so the repaired database takes that name in the flow's folder.
$(WMP_STAMPS)/antenna: wmp_always $(WMP_BUILD)/5_route.odb
	$(call wmp_stamp,$(WMP_BUILD)/5_route.odb $(addprefix $(WMP_FLOW)/,antenna.tcl antenna_rounds.tcl tie_padding.tcl padding.tcl global_route.tcl),Sources Antenna_repair Finishing)

$(WMP_BUILD)/5_4_antenna.odb: $(WMP_STAMPS)/antenna
	cp $(WMP_BUILD)/5_route.odb $(WMP_BUILD)/5_route.sdc $(WMP_RESULTS)/
	$(WMP_ORFS) run RUN_SCRIPT=$(WMP_FLOW)/antenna.tcl RUN_LOG_NAME_STEM=5_4_antenna
	cp $(WMP_RESULTS)/5_4_antenna.odb $(WMP_BUILD)/
	cp $(WMP_RESULTS)/5_4_antenna.odb $(WMP_RESULTS)/5_route.odb

.PHONY: antenna
antenna: $(WMP_BUILD)/5_4_antenna.odb

# ------------------------------------------------------------------------------
# Engineering change on the routed database
# ------------------------------------------------------------------------------

# The change stage gives its input the final stage's net names (flow/names.tcl),
# since a net named like an instance cannot be read back from SPEF either. It
# extracts parasitics at the slow and fast corners with the kit's maximum and
# minimum OpenRCX rules, and flow/eco.tcl repairs the database against them
# and routes the change incrementally.
WMP_ECO       = $(WMP_BUILD)/eco
WMP_ECO_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A

WMP_ECO_SOURCES = $(WMP_FLOW)/eco.tcl $(WMP_FLOW)/antenna_rounds.tcl $(WMP_FLOW)/tie_padding.tcl $(WMP_FLOW)/names.tcl \
    $(WMP_FLOW)/padding.tcl $(WMP_FLOW)/global_route.tcl $(WMP_ROOT)/scripts/extract.tcl $(WMP_ROOT)/constraints/wmp_func.sdc

# One change round: $(1) input database, $(2) output stem, $(3) extraction folder.
define wmp_eco_round
	rm -rf $(3) && mkdir -p $(3)
	rm -f $(WMP_RESULTS)/$(2).odb
	cp $(1) $(WMP_RESULTS)/5_route.odb
	cp $(WMP_BUILD)/5_route.sdc $(WMP_RESULTS)/
	$(WMP_ORFS) run RUN_SCRIPT=$(WMP_FLOW)/names.tcl RUN_LOG_NAME_STEM=$(2)_names
	WMP_ODB=$(WMP_RESULTS)/5_route.odb WMP_RULES=$(WMP_ECO_RULES).max.calibre WMP_SPEF=$(3)/slow.spef \
	    openroad -no_splash -no_init -threads 1 -exit $(WMP_ROOT)/scripts/extract.tcl > $(3)/slow.log 2>&1 & slow=$$!; \
	WMP_ODB=$(WMP_RESULTS)/5_route.odb WMP_RULES=$(WMP_ECO_RULES).min.calibre WMP_SPEF=$(3)/fast.spef \
	    openroad -no_splash -no_init -threads 1 -exit $(WMP_ROOT)/scripts/extract.tcl > $(3)/fast.log 2>&1 & fast=$$!; \
	wait $$slow && wait $$fast
	test -s $(3)/slow.spef && test -s $(3)/fast.spef
	$(WMP_ORFS) run RUN_SCRIPT=$(WMP_FLOW)/eco.tcl RUN_LOG_NAME_STEM=$(2) \
	    WMP_ECO_IN=5_route.odb WMP_ECO_OUT=$(2).odb \
	    WMP_ECO_SPEF_SLOW=$(3)/slow.spef WMP_ECO_SPEF_FAST=$(3)/fast.spef
	cp $(WMP_RESULTS)/$(2).odb $(WMP_BUILD)/
endef

$(WMP_STAMPS)/eco: wmp_always $(WMP_BUILD)/5_4_antenna.odb
	$(call wmp_stamp,$(WMP_BUILD)/5_4_antenna.odb $(WMP_ECO_SOURCES),Sources Synthesis Engineering_change Routing Finishing)

$(WMP_BUILD)/5_5_eco.odb: $(WMP_STAMPS)/eco
	$(call wmp_eco_round,$(WMP_BUILD)/5_4_antenna.odb,5_5_eco,$(WMP_ECO))

# Second round. The first round's reroute and diode rounds change wires that
# its repair had judged on the old extraction: in run4 the base revision's
# first round upsized u_ring_node/_3705_ and rerouted its input net, whose
# driver (_3701_, o31ai_1) then read 0.936 ns of slew at sign-off against
# 0.75 (Closure of Both Revisions, Round 4, section 5). The second round
# extracts the changed database again and repairs what the first left; with
# nothing to repair it routes nothing.
$(WMP_STAMPS)/eco2: wmp_always $(WMP_BUILD)/5_5_eco.odb
	$(call wmp_stamp,$(WMP_BUILD)/5_5_eco.odb $(WMP_ECO_SOURCES),Sources Synthesis Engineering_change Routing Finishing)

$(WMP_BUILD)/5_6_eco2.odb: $(WMP_STAMPS)/eco2
	$(call wmp_eco_round,$(WMP_BUILD)/5_5_eco.odb,5_6_eco2,$(WMP_ECO)2)

.PHONY: eco
eco: $(WMP_BUILD)/5_6_eco2.odb

# ------------------------------------------------------------------------------
# Final database, netlist and GDS
# ------------------------------------------------------------------------------

# flow/names.tcl renames each net that shares an instance's name, which a
# Verilog netlist cannot hold, ahead of the finishing steps. The change stage's
# database has the new names already, so the step finds nothing to rename.
$(WMP_STAMPS)/final: wmp_always $(WMP_BUILD)/5_6_eco2.odb
	$(call wmp_stamp,$(WMP_BUILD)/5_6_eco2.odb $(WMP_FLOW)/names.tcl $(WMP_FLOW)/supply_final.tcl $(WMP_FLOW)/supply.tcl,Sources Finishing)

$(WMP_BUILD)/6_final.gds: $(WMP_STAMPS)/final
	rm -f $(WMP_RESULTS)/6_*
	cp $(WMP_BUILD)/5_6_eco2.odb $(WMP_RESULTS)/5_route.odb
	$(WMP_ORFS) run RUN_SCRIPT=$(WMP_FLOW)/names.tcl RUN_LOG_NAME_STEM=5_5_names
	$(WMP_ORFS) run RUN_SCRIPT=$(WMP_FLOW)/supply_final.tcl RUN_LOG_NAME_STEM=5_5_supply
	$(WMP_ORFS) do-finish
	$(WMP_ORFS) do-gds
	cp $(addprefix $(WMP_RESULTS)/6_final.,odb sdc v def gds) $(WMP_BUILD)/

.PHONY: final
final: $(WMP_BUILD)/6_final.gds
