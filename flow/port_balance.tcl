# ==============================================================================
# port_balance.tcl  Gated port registers of clk_core moved up the tree
# ==============================================================================

source $::env(WMP_ROOT)/flow/port_registers.tcl

# The builder gives each gated net a tree of its own and does not balance it
# against the ungated registers: the output stage's port registers sit behind
# a clock gate whose clock pin is a leaf of the root's tree, about 0.5 ns after
# the input side's at the slow corner. Sign-off holds every port register
# within 0.5 ns of their mean with the derates on top, and the derates grow
# with the latency, so the gated branch is made earlier rather than the free
# one later. The gate's clock pin is moved to a tree net one or more levels
# up, through a buffer beside the gate, and the net and buffer size that
# leave every port register closest to the mean are kept.
set ::wmp_gate_buffers {
    sky130_fd_sc_hd__clkbuf_4
    sky130_fd_sc_hd__clkbuf_8
    sky130_fd_sc_hd__clkbuf_16
    sky130_fd_sc_hd__clkdlybuf4s15_2
    sky130_fd_sc_hd__clkdlybuf4s18_2
    sky130_fd_sc_hd__clkdlybuf4s25_2
    sky130_fd_sc_hd__clkdlybuf4s50_2
}

proc wmp_driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# The clock gate above a register's clock pin, through the tree's buffers, or
# NULL for a register on the ungated tree.
proc wmp_gate_of {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [wmp_driver_iterm $net]
        if {$driver eq "NULL"} { return NULL }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__s?dlclkp} $master]} { return $inst }
        if {![regexp {__(clkbuf|buf|clkdlybuf|clkinv|inv)_} $master]} { return NULL }
        set net [[$inst findITerm A] getNet]
    }
    return NULL
}

# Tree nets above a pin, nearest first, with the arrival at each driver's output.
proc wmp_ancestors {iterm} {
    set found {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [wmp_driver_iterm $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![regexp {__(clkbuf|buf)_} [[$inst getMaster] getName]]} break
        set pin [get_pins [$inst getName]/[[$driver getMTerm] getName]]
        lappend found [list $net [get_property $pin arrival_max_rise]]
        set net [[$inst findITerm A] getNet]
    }
    return $found
}

proc wmp_port_groups {clock label} {
    estimate_parasitics -placement
    set groups [dict create]
    foreach entry [wmp_arrivals [wmp_port_register_clocks $clock]] {
        lassign $entry pin arrival
        set gate [wmp_gate_of [sta::sta_to_db_pin $pin]]
        dict lappend groups [expr {$gate eq "NULL" ? "ungated" : [$gate getName]}] $arrival
    }
    dict for {group times} $groups {
        puts [format "port_balance: %s, %-40s %3d port registers, %.3f to %.3f ns, mean %.3f" $label $group \
            [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [wmp_mean $times]]
    }
    return $groups
}

# Worst distance of a port register from the mean, as the sign-off reads it:
# late arrivals above their mean, and early ones below it. The SDC derates
# cells and nets by 0.95 early and 1.05 late, so an early arrival is taken
# as 0.95 / 1.05 of the late one.
proc wmp_port_worst {groups} {
    set late [concat {*}[dict values $groups]]
    set mean [wmp_mean $late]
    set early_factor [expr {0.95 / 1.05}]
    expr {max([tcl::mathfunc::max {*}$late] - $mean, $mean - $early_factor * [tcl::mathfunc::min {*}$late])}
}

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set window $::env(WMP_PORT_WINDOW_NS)
set groups [wmp_port_groups clk_core "after the tree"]
if {![dict exists $groups ungated]} {
    error "port_balance: no clk_core port register on the ungated tree"
}
set target [wmp_mean [dict get $groups ungated]]
puts [format "port_balance: worst %.3f ns from the mean after the tree" [wmp_port_worst $groups]]

dict for {group times} $groups {
    if {$group eq "ungated" || [wmp_mean $times] - $target <= $window} continue
    set gate  [$block findInst $group]
    set clock [$gate findITerm CLK]
    lassign [$gate getLocation] x y
    set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]

    # Every tree net above the gate and every buffer size is timed, and the
    # pair that leaves the smallest worst distance from the mean is kept.
    set best {}
    set buffer NULL
    foreach entry [wmp_ancestors $clock] {
        set net [lindex $entry 0]
        if {$buffer eq "NULL"} {
            $clock disconnect
            $clock connect $net
            estimate_parasitics -placement
            insert_buffer -buffer_cell [lindex $::wmp_gate_buffers 0] -net [get_nets [$net getName]] \
                -load_pins [get_pins $group/CLK] -location $location \
                -buffer_name port_balance -net_name port_balance_net
            set buffer [[wmp_driver_iterm [$clock getNet]] getInst]
        } else {
            set input [$buffer findITerm A]
            $input disconnect
            $input connect $net
            estimate_parasitics -placement
        }
        foreach cell $::wmp_gate_buffers {
            replace_cell [get_cells [$buffer getName]] $cell
            set worst [wmp_port_worst [wmp_port_groups clk_core "[$net getName], $cell"]]
            puts [format "port_balance: %s through %s, worst %.3f ns" [$net getName] $cell $worst]
            if {![llength $best] || $worst < [lindex $best 2]} {
                set best [list $net $cell $worst]
            }
        }
    }
    if {$buffer eq "NULL"} {
        puts "port_balance: no tree net above $group, left as it is"
        continue
    }
    lassign $best net cell worst
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    replace_cell [get_cells [$buffer getName]] $cell
    global_connect
    $buffer setDoNotTouch 1
    puts [format "port_balance: %s clocked from %s through %s (%s), worst %.3f ns" $group [$net getName] \
        [$buffer getName] $cell $worst]
}
puts [format "port_balance: worst %.3f ns from the mean after the balance" [wmp_port_worst [wmp_port_groups clk_core "balanced"]]]
