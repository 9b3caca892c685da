# ==============================================================================
# eco.tcl  Timing, slew and antenna repair on the routed database
# ==============================================================================
#
# One round of engineering change on the antenna-repaired routed database,
# with the parasitics extracted from that database at the slow and fast
# corners (maximum and minimum rules of the kit):
#
#   1. A net that breaks an antenna rule at a macro pin gets a buffer beside
#      that pin, so that its long wire ends on a cell input that a diode can
#      protect and the macro pin sees a short wire.
#   2. Slew and capacitance repair, then setup and hold repair at both corners.
#   3. Only new and resized cells are legalised. The wires of every net whose
#      pins changed or moved are removed, and global and detailed routing run
#      incrementally.
#   4. Antenna repair on the new routes, as in the antenna stage.
#
# Environment: WMP_ECO_IN, WMP_ECO_OUT (databases in RESULTS_DIR),
# WMP_ECO_SPEF_SLOW, WMP_ECO_SPEF_FAST.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(WMP_ECO_IN) 5_route.sdc
# Layer headroom and routing layers of the global-route stage, padding too.
source $::env(WMP_ROOT)/flow/global_route.tcl

# The stock stages set the cells that repair may not use (the probe cells,
# whose output lies on met5, among them); a script of its own must too.
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The mode's SDC with the tree's latencies, as after the clock tree.
set ::clock_tree_built 1
read_sdc $::env(WMP_SDC)
read_spef -corner slow $::env(WMP_ECO_SPEF_SLOW)
read_spef -corner fast $::env(WMP_ECO_SPEF_FAST)

set ::wmp_eco_step 0
proc wmp_eco_report {label} {
    puts "eco: $label"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 3
    set file $::env(REPORTS_DIR)/5_5_eco_limits_[incr ::wmp_eco_step].rpt
    report_check_types -max_slew -max_capacitance -violators > $file
    puts "eco: [exec grep -c VIOLATED $file] slew and capacitance violations (see $file)"
}
wmp_eco_report "extracted, before the change"

set route_args [list -output_drc $::env(REPORTS_DIR)/5_5_eco_drc.rpt -verbose 1]

# ------------------------------------------------------------------------------
# Snapshot, for finding what the change touched
# ------------------------------------------------------------------------------

proc wmp_snapshot {} {
    set insts [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set insts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    set nets [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
        dict set nets [$net getName] [lsort $pins]
    }
    return [list $insts $nets]
}

# Nets whose pins changed, or whose instances are new, moved or resized.
proc wmp_touched_nets {before} {
    lassign $before insts nets
    set touched [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        set name [$inst getName]
        if {[dict exists $insts $name] && [dict get $insts $name] eq $now} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
        }
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {[dict exists $touched $name]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
        if {![dict exists $nets $name] || [dict get $nets $name] ne [lsort $pins]} {
            dict set touched $name 1
        }
    }
    return [dict keys $touched]
}

# Legalises new and resized cells only: every cell that is unchanged is
# locked for the placer and given back its status afterwards.
proc wmp_legalise {before} {
    lassign $before insts nets
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $insts $name]} continue
        if {[lindex [dict get $insts $name] 0] ne [[$inst getMaster] getName]} continue
        set status [$inst getPlacementStatus]
        if {$status in {FIRM LOCKED COVER}} continue
        lappend held [list $inst $status]
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    foreach entry $held {
        lassign $entry inst status
        [lindex $entry 0] setPlacementStatus $status
    }
    check_placement -verbose
}

proc wmp_reroute {before} {
    global route_args
    set touched [wmp_touched_nets $before]
    set cleared 0
    foreach name $touched {
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr cleared
        }
    }
    puts "eco: [llength $touched] nets touched, $cleared wires removed"
    global_route -end_incremental -verbose
    detailed_route {*}$route_args
}

# ------------------------------------------------------------------------------
# New cells
# ------------------------------------------------------------------------------

# New cells take their module's path in front of the name given. A kept cell
# would stop repair_design on its input net (RSZ-3006), so they are counted
# and the first one's place is printed.
proc wmp_count {prefix} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match *${prefix}* [$inst getName]]} continue
        if {$count == 0} {
            puts "eco: [$inst getName] placed at [lmap v [$inst getLocation] { expr {$v / double($::dbu)} }] um"
        }
        incr count
    }
    puts "eco: $count cells named *${prefix}*"
}

# Fillers leave no site for new cells; they go back at the end.
remove_fillers
set before [wmp_snapshot]

global_route -start_incremental

# ------------------------------------------------------------------------------
# 1. Buffers at macro pins that break an antenna rule
# ------------------------------------------------------------------------------

# check_antennas reports each net, then each pin with its layers; a pin is
# taken when one of its layers is marked VIOLATED.
proc wmp_antenna_pins {report} {
    check_antennas -report_file $report
    set pins {}
    set pin {}
    set f [open $report]
    while {[gets $f line] >= 0} {
        if {[regexp {^\s*Pin:\s+(\S+)} $line -> name]} { set pin $name }
        if {[string match *VIOLATED* $line] && $pin ne ""} { lappend pins $pin }
    }
    close $f
    return [lsort -unique $pins]
}

set antenna_buffers 0
foreach pin_name [wmp_antenna_pins $::env(REPORTS_DIR)/5_5_eco_antenna_before.rpt] {
    set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} continue
    # Beside the pin, outside the macro and its halo.
    lassign [$iterm getAvgXY] found px py
    set box [$inst getBBox]
    set gap [expr {int(($::env(WMP_MACRO_HALO) + 2.0) * $dbu)}]
    set sides [list [expr {$py - [$box yMin]}] [expr {[$box yMax] - $py}] \
                    [expr {$px - [$box xMin]}] [expr {[$box xMax] - $px}]]
    set side [lsearch $sides [tcl::mathfunc::min {*}$sides]]
    switch $side {
        0 { set py [expr {[$box yMin] - $gap}] }
        1 { set py [expr {[$box yMax] + $gap}] }
        2 { set px [expr {[$box xMin] - $gap}] }
        3 { set px [expr {[$box xMax] + $gap}] }
    }
    set net [$iterm getNet]
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [get_nets [$net getName]] \
        -load_pins [get_pins $pin_name] -location [list [expr {$px / double($dbu)}] [expr {$py / double($dbu)}]] \
        -buffer_name eco_antenna_buffer_$antenna_buffers -net_name eco_antenna_net_$antenna_buffers
    incr antenna_buffers
}
puts "eco: $antenna_buffers buffers at macro pins for antenna rules"
wmp_count eco_antenna_buffer_

# ------------------------------------------------------------------------------
# 2. Slew, capacitance and timing repair
# ------------------------------------------------------------------------------

repair_design -slew_margin $::env(WMP_ECO_SLEW_MARGIN) -cap_margin $::env(WMP_ECO_CAP_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(WMP_ECO_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
wmp_eco_report "after repair, new nets estimated"

# ------------------------------------------------------------------------------
# 3. Legalisation and incremental routing
# ------------------------------------------------------------------------------

wmp_legalise $before
orfs_write_db $::env(RESULTS_DIR)/5_5_eco_placed.odb
wmp_reroute $before
orfs_write_db $::env(RESULTS_DIR)/5_5_eco_routed.odb

# ------------------------------------------------------------------------------
# 4. Antenna repair on the new routes
# ------------------------------------------------------------------------------

set round 0
while {[check_antennas] && $round < 3} {
    incr round
    puts "eco: antenna round $round"
    repair_antennas -iterations 1
    detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/5_5_eco_antennas.log

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/$::env(WMP_ECO_OUT)
