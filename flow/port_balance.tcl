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
# one later. The gate's clock pin is moved to the tree net one or more levels
# up whose arrival puts its port registers at or before the ungated ones, and
# a buffer beside the gate, of the size that brings them closest, drives it.
set ::wmp_gate_buffers {
    sky130_fd_sc_hd__clkbuf_4
    sky130_fd_sc_hd__clkbuf_8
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

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set window $::env(WMP_PORT_WINDOW_NS)
set groups [wmp_port_groups clk_core "after the tree"]
if {![dict exists $groups ungated]} {
    error "port_balance: no clk_core port register on the ungated tree"
}
set target [wmp_mean [dict get $groups ungated]]

dict for {group times} $groups {
    if {$group eq "ungated" || [wmp_mean $times] - $target <= $window} continue
    set gate  [$block findInst $group]
    set clock [$gate findITerm CLK]
    set now   [get_property [get_pins $group/CLK] arrival_max_rise]

    # Nearest tree net early enough for the gate's port registers.
    set chosen NULL
    foreach entry [wmp_ancestors $clock] {
        lassign $entry net arrival
        if {[wmp_mean $times] - ($now - $arrival) <= $target} {
            set chosen $net
            break
        }
    }
    if {$chosen eq "NULL"} {
        puts "port_balance: no tree net early enough for $group, left as it is"
        continue
    }
    $clock disconnect
    $clock connect $chosen
    estimate_parasitics -placement
    lassign [$gate getLocation] x y
    insert_buffer -buffer_cell [lindex $::wmp_gate_buffers 0] -net [get_nets [$chosen getName]] \
        -load_pins [get_pins $group/CLK] -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name port_balance -net_name port_balance_net
    set buffer [[wmp_driver_iterm [$clock getNet]] getInst]
    puts "port_balance: $group clocked from [$chosen getName] through [$buffer getName]"

    # The buffer size that brings the gated port registers closest.
    set best {}
    foreach cell $::wmp_gate_buffers {
        replace_cell [get_cells [$buffer getName]] $cell
        set mean [wmp_mean [dict get [wmp_port_groups clk_core $cell] $group]]
        if {![llength $best] || abs($mean - $target) < [lindex $best 1]} {
            set best [list $cell [expr {abs($mean - $target)}]]
        }
    }
    replace_cell [get_cells [$buffer getName]] [lindex $best 0]
    global_connect
    $buffer setDoNotTouch 1
}
wmp_port_groups clk_core "balanced"
