# ==============================================================================
# antenna.tcl  Antenna repair on the routed database
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(WMP_ROOT)/flow/padding.tcl

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_antenna_drc.rpt -verbose 1]

# Fill leaves no site for a diode, so it comes out for the repair and goes
# back at the end.
remove_fillers

# Cells beside a new or moved diode get new pin access in the router, and
# their old wires can leave a pin with no access point: RESET_B of
# u_ring_node/ratio_q[219] stopped run1's first round (DRT-1231). Placed cells
# are locked while diodes go in, so only free sites take them, and the wires
# of every net on a cell in the same or an adjacent row, within 3 um of a new
# cell, are taken out and routed again.
proc wmp_locations {} {
    set found [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set found [$inst getName] [$inst getLocation]
    }
    return $found
}

proc wmp_clear_beside_changes {before} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set reach [expr {3 * $dbu}]
    set row   [expr {round(2.72 * $dbu)}]
    set rows  [dict create]
    set changed {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        dict lappend rows [expr {[$box yMin] / $row}] $inst
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [$inst getLocation]} {
            lappend changed $inst
        }
    }
    set nets [dict create]
    foreach inst $changed {
        set box [$inst getBBox]
        set index [expr {[$box yMin] / $row}]
        foreach near [concat {*}[lmap r [list [expr {$index - 1}] $index [expr {$index + 1}]] {
            expr {[dict exists $rows $r] ? [dict get $rows $r] : {}}
        }]] {
            set other [$near getBBox]
            if {[$other xMax] < [$box xMin] - $reach || [$other xMin] > [$box xMax] + $reach} continue
            foreach iterm [$near getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
            }
        }
    }
    set cleared 0
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr cleared
        }
    }
    puts "antenna: [llength $changed] cells added or moved, wires of $cleared nets beside them taken out"
}

set round 0
while {[check_antennas] && $round < $::env(WMP_ANTENNA_ROUNDS)} {
    incr round
    puts "antenna: round $round"
    set before [wmp_locations]
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    repair_antennas -iterations 1
    foreach inst $held { $inst setPlacementStatus PLACED }
    wmp_clear_beside_changes $before
    detailed_route {*}$route_args
}

check_antennas -report_file $::env(REPORTS_DIR)/5_4_antennas.log
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_4_antenna.odb
