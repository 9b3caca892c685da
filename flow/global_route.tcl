# ==============================================================================
# global_route.tcl  Routing resources ahead of global routing
# ==============================================================================

source $::env(WMP_ROOT)/flow/padding.tcl

# Clock nets without the tree's non-default rule
# The router's maze stage stopped with a heap underflow (GRT-0183) on a clock
# net that carried the rule. At 84 MHz the tree does not need the wider spacing.
set released 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr released
    }
}
puts "global_route: non-default rule taken off $released nets"

# The placer reads the flow's mild adjustment (fastroute.tcl). The router keeps
# a little more headroom on met1 and met2, which carry the cells' pins. At
# 0.45 and 0.35 the first route needed 15 extra iterations to clear its
# overflow, and the incremental route after repair did not finish in 20 minutes.
# met4 keeps its whole capacity for the SRAM pins' exits: the GCells on a
# pin edge lie partly inside the macro, and the router counts only one to
# three vertical tracks in them.
set_global_routing_layer_adjustment met1 0.30
set_global_routing_layer_adjustment met2 0.25
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.0
set_routing_layers -signal met1-met4
set_routing_layers -clock met3-met4

# Repair margins of this stage
# Slew read after routing was 1.16 times the global-route estimate on the
# median pin over the limit, and 1.23 at the 90th percentile (Closure of the
# Base Revision, section 1.2), so slew and capacitance are repaired with 25%
# and 15% of headroom. Setup is repaired with 0.15 ns in hand for the routed
# clock tree.
set ::env(SLEW_MARGIN)        $::env(WMP_GRT_SLEW_MARGIN)
set ::env(CAP_MARGIN)         $::env(WMP_GRT_CAP_MARGIN)
set ::env(SETUP_SLACK_MARGIN) $::env(WMP_GRT_SETUP_MARGIN)

# SRAM input nets kept out of this stage's repairs
# placement puts a buffer beside each driven SRAM input (macro_pins.tcl). In
# the lag-2 trial with the north channel open, the global route took one such
# net (u_bank_v0 din0[5]) from the pin along the edge GCell row to the bank's
# east end and back, and design repair put a buffer for its capacitance 75 um
# from the pin, which the stage's pin check (macro_pins_check.tcl) rejects.
# The nets from those buffers to the pins are therefore marked do-not-touch
# for the length of this stage's design and timing repair only, and released
# before antenna repair; a residual slew or capacitance miss on them falls to
# the change stage on the routed database (eco.tcl). The two helpers are the
# flow's own, wrapped.
proc wmp_sram_pin_nets {} {
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                if {[$other isOutputSignal] && [string match *macro_pin_buffer_* [[$other getInst] getName]]} {
                    lappend nets $net
                    break
                }
            }
        }
    }
    return [lsort -unique $nets]
}

proc wmp_hold_sram_pin_nets {state} {
    set nets [wmp_sram_pin_nets]
    if {![llength $nets]} { error "global_route: found no SRAM input net driven by a pin buffer" }
    foreach net $nets { $net setDoNotTouch $state }
    puts "global_route: do-not-touch $state on [llength $nets] SRAM input nets"
}

if {![llength [info commands wmp_flow_repair_design_helper]]} {
    rename repair_design_helper wmp_flow_repair_design_helper
    rename repair_timing_helper wmp_flow_repair_timing_helper
}
proc repair_design_helper {} {
    wmp_hold_sram_pin_nets 1
    wmp_flow_repair_design_helper
    wmp_hold_sram_pin_nets 0
}
proc repair_timing_helper {args} {
    wmp_hold_sram_pin_nets 1
    wmp_flow_repair_timing_helper {*}$args
    wmp_hold_sram_pin_nets 0
}

# SRAM pin buffers held in place
# In run5's lag-2 global-route stage the legalisations after repair and after
# each pass of antenna repair (about 1,200 diodes) moved the pin buffers of
# u_coef_0 din0 from about 20 um to up to 59.8 um beyond the rows, and the
# stage's pin check (macro_pins_check.tcl, at most 40 um) stopped it. The pin
# buffers that placement put at the pins (macro_pins.tcl) are therefore LOCKED
# for this stage, so that legalisation places other cells around them, and
# PLACED again by the pin check before the database is written. This applies
# to the global-route stage alone; the change and antenna stages also read
# this file.
if {[llength [info procs global_route_helper]]} {
    set ::wmp_locked_pin_buffers {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match *macro_pin_buffer_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend ::wmp_locked_pin_buffers $inst
        }
    }
    if {![llength $::wmp_locked_pin_buffers]} { error "global_route: found no SRAM pin buffer to hold" }
    puts "global_route: [llength $::wmp_locked_pin_buffers] SRAM pin buffers locked for this stage"
}
