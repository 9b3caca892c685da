# ==============================================================================
# tie_padding.tcl  Access points of changed cells, and tie-cell padding on a
#                  routed database
# ==============================================================================

# ------------------------------------------------------------------------------
# Access points
# ------------------------------------------------------------------------------

# The router keeps the access points of the main route, which the database
# holds, and skips its own pin access (21 minutes at 3 threads on run1). A
# changed cell takes the access-point class of an unchanged cell of the same
# master and orientation on the same track offsets (met4 pitch across, met5
# pitch up).
proc wmp_access_key {inst} {
    lassign [$inst getLocation] x y
    return [list [[$inst getMaster] getName] [$inst getOrient] [expr {$x % 920}] [expr {$y % 3400}]]
}

# Returns the changed cells that have no such twin: the caller then lets the
# router run its own pin access (in run4's lag-2 change stage, input249 took
# dlymetal6s2s_1 at an offset that no unchanged cell of that master had).
proc wmp_take_access_classes {changed} {
    set classes [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {$inst in $changed} continue
        set key [wmp_access_key $inst]
        if {![dict exists $classes $key]} {
            dict set classes $key [$inst getPinAccessIdx]
        }
    }
    set orphans {}
    foreach inst $changed {
        set key [wmp_access_key $inst]
        if {![dict exists $classes $key]} {
            puts "access: no unchanged cell shares the access points of [$inst getName] ($key)"
            lappend orphans $inst
            continue
        }
        $inst setPinAccessIdx [dict get $classes $key]
        foreach iterm [$inst getITerms] {
            $iterm clearPrefAccessPoints
        }
        puts "access: [$inst getName] takes access-point class [dict get $classes $key]"
    }
    return $orphans
}

# Incremental route of a change: with the main route's access points where
# every changed cell has a twin, else with the router's own pin access and
# its retries on DRT-1231 (antenna_rounds.tcl).
proc wmp_route_change {changed drc_report} {
    set orphans [wmp_take_access_classes $changed]
    if {[llength $orphans]} {
        puts "access: [llength $orphans] changed cells without a twin, the router runs its own pin access"
        wmp_detailed_route $drc_report
    } else {
        detailed_route {*}[wmp_route_args $drc_report -no_pin_access]
    }
}

# ------------------------------------------------------------------------------
# Tie-cell padding
# ------------------------------------------------------------------------------

# padding.tcl keeps one site free on each side of every conb_1 (npc.2). The
# diode rounds of the detailed-route stage place diodes without it: in run4's
# base revision ANTENNA_1156 abutted u_coef_tables/u_coef_0/u_macro_13 and the
# antenna stage's placement check failed (DPL-0011, Closure of Both
# Revisions, Round 4, section 2). This returns every placed cell that lies
# within one site of a conb_1 in the same row: the neighbour, or the tie cell
# itself where the neighbour is fixed. Fill must be out.
proc wmp_padding_violators {} {
    set block [ord::get_db_block]
    set site 460
    set rows [dict create]
    foreach inst [$block getInsts] {
        if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
    set movers [dict create]
    dict for {y cells} $rows {
        set cells [lsort -integer -index 0 $cells]
        set count [llength $cells]
        for {set k 0} {$k < $count} {incr k} {
            lassign [lindex $cells $k] x0 x1 inst
            if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} continue
            foreach j [list [expr {$k - 1}] [expr {$k + 1}]] {
                if {$j < 0 || $j >= $count} continue
                lassign [lindex $cells $j] n0 n1 other
                if {$n1 <= $x0 - $site || $n0 >= $x1 + $site} continue
                set mover [expr {[$other getPlacementStatus] eq "PLACED" ? $other : $inst}]
                dict set movers [$mover getName] $mover
                puts "padding: [$other getName] ([[$other getMaster] getName]) within a site of [$inst getName], [$mover getName] moves"
            }
        }
    }
    return [dict values $movers]
}

# Legalises the violators alone, every other placed cell locked, and reroutes
# their nets incrementally with the main route's access points. Returns the
# number of cells moved. The caller has read padding.tcl and removed fill.
proc wmp_repair_tie_padding {drc_report} {
    set block [ord::get_db_block]
    set movers [wmp_padding_violators]
    puts "padding: [llength $movers] cells to move"
    if {![llength $movers]} { return 0 }

    global_route -start_incremental
    set held {}
    foreach inst [$block getInsts] {
        if {$inst in $movers || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    if {[llength [wmp_padding_violators]]} { error "padding: cells still within a site of a tie cell" }

    set nets [dict create]
    foreach inst $movers {
        lassign [$inst getLocation] x y
        puts "padding: [$inst getName] now at [expr {$x / 1000.0}] [expr {$y / 1000.0}] um"
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            dict set nets [$net getName] $net
        }
    }
    set nets [dict merge $nets [wmp_worker_edge_nets $nets]]
    puts "padding: [dict size $nets] nets to reroute, [wmp_destroy_wires $nets] wires removed"
    global_route -end_incremental -verbose

    wmp_route_change $movers $drc_report
    return [llength $movers]
}
