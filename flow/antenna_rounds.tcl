# ==============================================================================
# antenna_rounds.tcl  Rerouting and diode rounds on a routed database
# ==============================================================================

# Main route arguments
# The same options as the flow's detailed route, built from the same variables.
proc wmp_route_args {drc_report args} {
    set route_args [list -output_drc $drc_report {*}$args]
    append_env_var route_args dbProcessNode -db_process_node 1
    append_env_var route_args OR_SEED -or_seed 1
    append_env_var route_args OR_K -or_k 1
    append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
    append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
    append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
    append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
    append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
    lappend route_args -verbose 1
    return $route_args
}

# Wires ending on a worker edge
# The router sets up every worker (7 by 7 GCells) from the wires already
# there. A wire that ends exactly on a worker edge, on a pin that crosses the
# edge, brings the pin into the worker beyond it, where the pin may have no
# access point (DRT-1231). u_ring_node/ratio_q[219] RESET_B is this case on
# run1: its met1 reaches 1014.355 um and its wire ends at 1014.300 um, 21
# workers of 48.3 um from the origin. The router shifts its worker grid from
# one iteration to the next: in run9's lag-2 change round it stopped in its
# iteration 1 on u_core_config/cfg_noise[72] RESET_B, whose wire (net2469)
# ends at x 807.300 um = 117 GCells = 7 x 17 - 2 inside the pin (Closure of
# Both Revisions, Round 8, section 4). A point counts if it lies on an edge
# of the grids shifted by 0, -2 and -5 GCells, the offsets of the router's
# iteration schedule. Such nets are returned here, to be routed again.
proc wmp_worker_edge_nets {skip} {
    set block [ord::get_db_block]
    set grid  [$block getGCellGrid]
    set start [lindex [$grid getGridX] 0]
    set gcell [expr {[lindex [$grid getGridX] 1] - $start}]
    set step  [expr {7 * $gcell}]
    # Worker edges of the offsets 0, -2 and -5 GCells, as remainders
    set edges [list 0 [expr {5 * $gcell}] [expr {2 * $gcell}]]
    set decoder [odb::dbWireDecoder]
    set found [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $skip [$net getName]]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set points {}
        $decoder begin $wire
        while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$op != $odb::dbWireDecoder_POINT && $op != $odb::dbWireDecoder_POINT_EXT} continue
            lassign [$decoder getPoint] x y
            if {[expr {($x - $start) % $step}] in $edges || [expr {($y - $start) % $step}] in $edges} {
                lappend points [list $x $y]
            }
        }
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            foreach point $points {
                lassign $point x y
                if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
                if {([expr {($x - $start) % $step}] in $edges && [$box xMin] < $x && $x < [$box xMax])
                    || ([expr {($y - $start) % $step}] in $edges && [$box yMin] < $y && $y < [$box yMax])} {
                    dict set found [$net getName] $net
                }
            }
        }
    }
    return $found
}

proc wmp_destroy_wires {nets} {
    set cleared 0
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
    }
    return $cleared
}

# Pin access held by the router
# A detailed route that runs its own pin access leaves it in the router, which
# keeps it up to date for cells that are added or moved later in the same
# session (the diodes of a round). A later route in that session therefore
# passes -no_pin_access: on run5's base main route, a round routed so gave the
# same markers in every iteration, the same nets over the rule and every
# diode pin reached, without the 16 to 21 minutes of a second pin access
# (Closure of Both Revisions, Round 6, section 1). A route that itself skips
# pin access (the change stage's route with access points taken from twins)
# leaves none in the router, so it does not set this.
set ::wmp_router_pin_access 0

# Incremental detailed route
# Nets on worker edges are routed again first. Should pin access still find
# no access point for a pin, the router stops (DRT-1231); the wires of that
# pin's net are then taken out and the route is run again, at most
# WMP_ACCESS_RETRIES times.
proc wmp_detailed_route {drc_report} {
    set block [ord::get_db_block]
    set edges [wmp_worker_edge_nets {}]
    puts "antenna: [wmp_destroy_wires $edges] nets with a wire end on a worker edge inside a pin taken out"
    for {set attempt 0} {1} {incr attempt} {
        set route_args [wmp_route_args $drc_report]
        if {$::wmp_router_pin_access} {
            lappend route_args -no_pin_access
            puts "antenna: the router's pin access of this session is used"
        }
        utl::teeStringBegin
        set failed [catch { detailed_route {*}$route_args } message]
        set output [utl::teeStringEnd]
        if {!$failed} {
            set ::wmp_router_pin_access 1
            return
        }
        set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
        if {![llength $pins] || $attempt >= $::env(WMP_ACCESS_RETRIES)} {
            error "detailed route failed: $message"
        }
        foreach {line pin} $pins {
            set split [string last / $pin]
            set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
            if {$inst eq "NULL"} { error "pin $pin of DRT-1231 not found in the database" }
            set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
            wmp_destroy_wires [dict create [$net getName] $net]
            puts "antenna: no access point at $pin, wires of [$net getName] taken out"
        }
    }
}

# Diode rounds
proc wmp_antenna_rounds {rounds drc_report} {
    set round 0
    while {[check_antennas] && $round < $rounds} {
        incr round
        puts "antenna: round $round"
        repair_antennas -iterations 1
        wmp_detailed_route $drc_report
    }
    return $round
}
