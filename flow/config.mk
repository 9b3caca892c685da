# ==============================================================================
# config.mk  OpenROAD flow settings for wmp
# ==============================================================================

WMP_ROOT  ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
WMP_BUILD ?= $(WMP_ROOT)/build/flow
WMP_VIEWS ?= $(WMP_BUILD)/views

export DESIGN_NAME     = wmp
export DESIGN_NICKNAME = wmp
export PLATFORM        = sky130hd
# The base revision's flow runs at 6 threads and the lag-2 revision's at 9
# (LAG2_CORES, eco/lag2.mk), side by side on 15 cores: in run4 the lag-2 flow
# took 5 h 16 min at 7 threads and the base flow about 4 h (Closure of Both
# Revisions, Round 5, section 3).
export NUM_CORES       = 6

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

WMP_DESIGN_JSON   ?= $(WMP_ROOT)/design.json
WMP_VERILOG_FILES ?= $(addprefix $(WMP_ROOT)/,$(shell $(PYTHON_EXE) -c \
    "import json; print(' '.join(json.load(open('$(WMP_DESIGN_JSON)'))['files']))"))
WMP_INCLUDE_DIRS  ?= $(addprefix $(WMP_ROOT)/,$(shell $(PYTHON_EXE) -c \
    "import json; print(' '.join(json.load(open('$(WMP_DESIGN_JSON)')).get('inc') or []))"))

export VERILOG_FILES        = $(WMP_VERILOG_FILES)
export VERILOG_INCLUDE_DIRS = $(WMP_INCLUDE_DIRS)
export SDC_FILE             = $(WMP_ROOT)/constraints/wmp_func.sdc
export WMP_SDC              = $(SDC_FILE)

# The flow times shift paths in the functional view, for hold repair.
export WMP_SCAN_EN_FREE = 1

WMP_SRAM        = sky130_sram_1kbyte_1rw1r_32x256_8
WMP_SRAM_LIB    = $(WMP_VIEWS)/$(WMP_SRAM)_TT_1p8V_25C.lib
WMP_SC_LIB_DIR  = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

export ADDITIONAL_LEFS = $(WMP_VIEWS)/$(WMP_SRAM).lef
export ADDITIONAL_LIBS = $(WMP_SRAM_LIB)
export ADDITIONAL_GDS  = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(WMP_SRAM).gds

export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WMP_SC_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(WMP_SRAM_LIB)
export FAST_LIB_FILES  = $(WMP_SC_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(WMP_SRAM_LIB)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# Kept hierarchy gives every cell its unit's path, which the SDC, the macro
# plan and the scan checks query, and stops flat synthesis from merging equal
# pipeline registers of different lanes into one die-wide flop.
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL     ?= 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
# Register arrays keep one flip-flop word for each RTL entry, and state
# registers their RTL encoding (synth_names.tcl).
export SYNTH_CANONICALIZE_TCL  = $(WMP_ROOT)/flow/synth_names.tcl

# The stock adder map and synthesis script give ripple adders, too slow for the
# 16x16 multipliers and 40-bit sums at ss. Without them, and with ABC's delay
# mapping (ABC_AREA), logic is larger but shallower.
export SYNTH_ARGS              = -noabc
export ABC_AREA                = 1
export ADDER_MAP_FILE         :=
export ABC_CLOCK_PERIOD_IN_PS  = 11904

# Enable flops would become sedfxtp under scan, which costs about twice the
# setup of sdfxtp at ss. A mux ahead of a plain flop is used instead.
export DONT_USE_CELLS = sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# The outline is fixed at RTL freeze from the lag-2 revision's synthesized
# area after scan replacement at 48% ('make outline' writes flow/outline.mk).
# The base revision is then expected at about 44.5%. The die margin carries the
# tie wires to port-1 pins on the macros' outer edges.
WMP_UTILIZATION  ?= 44.5
WMP_FINAL_UTILIZATION = 48.0
WMP_ASPECT       ?= 1.2
WMP_DIE_MARGIN   ?= 12.0
WMP_BANK_GAP     ?= 40.0
WMP_MACRO_HALO   ?= 10.0
WMP_PIN_STRIP    ?= 30.0
# Depth and maximum density of the partial blockages below u_bank_h1 and
# u_coef_0 (flow/macros.tcl).
WMP_NORTH_BAND   ?= 60.0
WMP_NORTH_BAND_DENSITY ?= 70
export WMP_UTILIZATION WMP_FINAL_UTILIZATION WMP_ASPECT WMP_DIE_MARGIN WMP_BANK_GAP WMP_MACRO_HALO WMP_PIN_STRIP \
    WMP_NORTH_BAND WMP_NORTH_BAND_DENSITY

include $(WMP_ROOT)/flow/outline.mk

export FOOTPRINT_TCL       = $(WMP_ROOT)/flow/pins.tcl
export POST_FLOORPLAN_TCL  = $(WMP_ROOT)/flow/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(WMP_ROOT)/flow/macros.tcl
export TAPCELL_TCL         = $(WMP_ROOT)/flow/tapcell.tcl
export PDN_TCL             = $(WMP_ROOT)/flow/pdn.tcl

export MIN_ROUTING_LAYER     = met1
export MIN_CLK_ROUTING_LAYER = met3
export MAX_ROUTING_LAYER     = met4
export FASTROUTE_TCL         = $(WMP_ROOT)/flow/fastroute.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PLACE_DENSITY          ?= 0.60
# Routability-driven placement raised its own target density in each round
# (0.66 to 0.94 on the first full pass) and packed the mouths of the channels
# to over 90%, where detailed routing then stalled. Layer headroom is set for
# global routing alone (global_route.tcl).
export GPL_ROUTABILITY_DRIVEN  = 0
# Timing-driven placement runs repair_design inside the placer, which took
# 8 of its 10 minutes on the stub netlist. Repair follows placement anyway.
export GPL_TIMING_DRIVEN       = 0
export POST_GLOBAL_PLACE_TCL   = $(WMP_ROOT)/flow/global_place.tcl
export PRE_DETAIL_PLACE_TCL    = $(WMP_ROOT)/flow/padding.tcl
export POST_DETAIL_PLACE_TCL   = $(WMP_ROOT)/flow/supply.tcl
export HOLD_SLACK_MARGIN       = 0.10
export TNS_END_PERCENT         = 100
# Routed slew came out 16% over the estimate on the median pin (Closure of the
# Base Revision, section 1.2), so repair after placement already keeps the
# headroom that global route uses.
export SLEW_MARGIN             = 25
export CAP_MARGIN              = 15

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# cts_root.tcl puts the clk_core root at the centre of the cross and holds the
# SRAM clock pins out of the build; cts_repair.tcl joins them to the register
# tree, reads the SDC again with the tree's latencies and repairs setup and
# hold at both corners. The stock repair would run before the SDC is read.
export PRE_CTS_TCL            = $(WMP_ROOT)/flow/cts_root.tcl
export POST_CTS_TCL           = $(WMP_ROOT)/flow/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets

# Timing repair swaps no input pins, in this stage and the ones after it (the
# change stage passes -skip_pin_swap itself). A swap changes no function, but
# after two of them the rtl class failed on run4's lag-2 database (Closure of
# Both Revisions, Round 5, section 1.1).
export SKIP_PIN_SWAP          = 1

# Leaf nets whose driver and sinks span more than this (half perimeter) are
# split in two at the same depth of the tree (clock_leaves.tcl).
export WMP_LEAF_SPAN_UM       = 300

# Early port registers are brought to within this window of the late group
# behind the output stage's clock gate (port_balance.tcl).
export WMP_PORT_WINDOW_NS     = 0.2

# Port registers later than this after the mean get a tap of their own
# higher up their branch (port_balance.tcl).
export WMP_PORT_LATE_NS       = 0.3

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# global_route.tcl sets the router's layer headroom and this stage's repair
# margins. Antennas are repaired on the global route, ahead of detailed
# routing; the SRAM inputs are buffered at their pins (macro_pins.tcl), so no
# diode has to sit at a macro pin. global_route_final.tcl then repairs the
# final global route again, after antenna repair, and runs the SRAM pin check.
# The antenna stage after detailed routing takes what is left.
export PRE_GLOBAL_ROUTE_TCL          = $(WMP_ROOT)/flow/global_route.tcl
export POST_GLOBAL_ROUTE_TCL         = $(WMP_ROOT)/flow/global_route_final.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT  = 5
export SKIP_ANTENNA_REPAIR_POST_DRT  = 1
export SKIP_REPORT_METRICS          = 1
export WMP_GRT_SLEW_MARGIN           = 25
export WMP_GRT_CAP_MARGIN            = 15
export WMP_GRT_SETUP_MARGIN          = 0.15
# Passes of a new global route and repair after the stage's antenna repair
# (global_route_final.tcl); a pass that leaves no slew or capacitance pin
# over the limit ends them.
export WMP_GRT_FINAL_PASSES          = 1

# ------------------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------------------

# The stock post-route repair is off. detail_route.tcl runs the diode rounds
# in the routing session instead. Before each reroute the wires that end on a
# router worker's edge inside a pin are taken out, since such a pin was left
# with no access point (DRT-1231), and a route that still stops on one is
# run again without the wires of that pin's net (antenna_rounds.tcl).
export POST_DETAIL_ROUTE_TCL    = $(WMP_ROOT)/flow/detail_route.tcl
export WMP_ROUTE_ANTENNA_ROUNDS = 3
export WMP_ACCESS_RETRIES       = 4

# ------------------------------------------------------------------------------
# Engineering change
# ------------------------------------------------------------------------------

# The change stage (flow/eco.tcl) repairs the routed database against the
# parasitics extracted from it. Every resized or new cell reroutes its nets,
# so the margins are small. On run1's database repair found the capacitance
# pin of u_bank_v0 dout0[29] at 5% but inserted nothing, and buffered it at 10%.
# Setup is repaired only if the stage's timer, which carries no derate, reads
# less than 0.10 ns, about the 0.083 ns by which the sign-off read run1 worse.
export WMP_ECO_SLEW_MARGIN     = 10
export WMP_ECO_CAP_MARGIN      = 10
export WMP_ECO_SETUP_MARGIN    = 0.10
export WMP_ECO_ANTENNA_ROUNDS  = 3

# ------------------------------------------------------------------------------
# Antenna repair
# ------------------------------------------------------------------------------

# Rounds of diode repair and rerouting in the antenna stage.
export WMP_ANTENNA_ROUNDS ?= 3

# ------------------------------------------------------------------------------
# Finishing
# ------------------------------------------------------------------------------

# Filler cells close every row. The sign-off deck reads no metal fill, so the
# flow adds none (USE_FILL stays off).
export USE_FILL = 0
