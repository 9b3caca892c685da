# ==============================================================================
# port_balance.tcl  Early port registers of clk_core brought to the mean
# ==============================================================================

source $::env(WMP_ROOT)/flow/port_registers.tcl

# Sign-off holds every port register within 0.5 ns of the mean arrival of
# all the clock's registers. The ungated port registers (input framer and
# others) sit on leaves that the builder makes early, up to 0.6 ns before that
# mean. Each leaf buffer that clocks port registers earlier than the window
# below the mean gets a delay cell at its input, of the size that brings
# them closest to the mean. The gated branches are left as built.
set ::wmp_delay_cells {
    sky130_fd_sc_hd__clkbuf_2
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

# Mean arrival of every register clock pin of the clock, and the port
# registers' arrivals by the leaf net that clocks them.
proc wmp_port_state {clock label} {
    estimate_parasitics -placement
    set sinks {}
    foreach pin [get_pins -hierarchical */CLK] {
        if {![get_property $pin is_register_clock]} continue
        if {[lmap c [get_property $pin clocks] { get_name $c }] eq $clock} {
            lappend sinks [get_property $pin arrival_max_rise]
        }
    }
    set mean [wmp_mean $sinks]
    set leaves [dict create]
    set worst 0.0
    foreach entry [wmp_arrivals [wmp_port_register_clocks $clock]] {
        lassign $entry pin arrival
        dict lappend leaves [[[sta::sta_to_db_pin $pin] getNet] getName] $arrival
        set worst [expr {max($worst, abs($arrival - $mean))}]
    }
    puts [format "port_balance: %s, mean of %d sinks %.3f ns, worst port register %.3f ns from it" \
        $label [llength $sinks] $mean $worst]
    return [list $mean $leaves $worst]
}

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set window $::env(WMP_PORT_WINDOW_NS)
lassign [wmp_port_state clk_core "after the tree"] mean leaves

# ------------------------------------------------------------------------------
# Delay cells ahead of the early leaves
# ------------------------------------------------------------------------------

set delays [dict create]
dict for {leaf times} $leaves {
    if {[wmp_mean $times] >= $mean - $window} continue
    set driver [wmp_driver_iterm [$block findNet $leaf]]
    if {$driver eq "NULL" || ![regexp {__clkbuf_} [[[$driver getInst] getMaster] getName]]} {
        puts "port_balance: $leaf is not driven by a tree buffer, left as it is"
        continue
    }
    set buffer [$driver getInst]
    lassign [$buffer getLocation] x y
    insert_buffer -buffer_cell [lindex $::wmp_delay_cells 0] \
        -net [get_nets [[[$buffer findITerm A] getNet] getName]] -load_pins [get_pins [$buffer getName]/A] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name port_balance -net_name port_balance_net
    dict set delays $leaf [[wmp_driver_iterm [[$buffer findITerm A] getNet]] getInst]
}
puts "port_balance: [dict size $delays] leaves get a delay cell"

# ------------------------------------------------------------------------------
# Delay cell sizes
# ------------------------------------------------------------------------------

# Every leaf is timed with each cell in turn and keeps the one that brings
# its port registers closest to the mean of that timing.
proc wmp_set_cells {delays sizes} {
    dict for {leaf cell} $delays {
        replace_cell [get_cells [$cell getName]] [lindex $::wmp_delay_cells [dict get $sizes $leaf]]
    }
}

set best [dict create]
for {set size 0} {$size < [llength $::wmp_delay_cells]} {incr size} {
    wmp_set_cells $delays [dict map {leaf cell} $delays { set size }]
    lassign [wmp_port_state clk_core [lindex $::wmp_delay_cells $size]] now leaves
    dict for {leaf cell} $delays {
        set miss [expr {abs([wmp_mean [dict get $leaves $leaf]] - $now)}]
        if {![dict exists $best $leaf] || $miss < [lindex [dict get $best $leaf] 1]} {
            dict set best $leaf [list $size $miss]
        }
    }
}
wmp_set_cells $delays [dict map {leaf entry} $best { lindex $entry 0 }]
global_connect
dict for {leaf cell} $delays { $cell setDoNotTouch 1 }

# ------------------------------------------------------------------------------
# Taps for late port registers
# ------------------------------------------------------------------------------

# A gated branch can run late as a whole (the lag array's multiply clock is
# about 0.4 ns after the mean), and the scan chains may end in it. A port
# register later than the limit below leaves its leaf for a buffer of its
# own on a net nearer the root of the same branch, so it keeps its clock
# gate. Each net up the branch, to the gate's output, is timed with each
# size, and the pair closest to the mean is kept.
set ::wmp_tap_cells {
    sky130_fd_sc_hd__clkbuf_1
    sky130_fd_sc_hd__clkbuf_2
    sky130_fd_sc_hd__clkbuf_4
}

# Nets above a leaf, leaf's parent first, as far as the last net that a
# tree buffer or a clock gate drives.
proc wmp_branch_nets {leaf} {
    set nets {}
    set net $leaf
    while 1 {
        set driver [wmp_driver_iterm $net]
        if {$driver eq "NULL" || ![regexp {__clkbuf_} [[[$driver getInst] getMaster] getName]]} break
        set net [[[$driver getInst] findITerm A] getNet]
        if {[wmp_driver_iterm $net] eq "NULL"} break
        lappend nets $net
    }
    return $nets
}

lassign [wmp_port_state clk_core "after the delay cells"] mean
set late_limit $::env(WMP_PORT_LATE_NS)
set late {}
foreach entry [wmp_arrivals [wmp_port_register_clocks clk_core]] {
    lassign $entry pin arrival
    if {$arrival > $mean + $late_limit} { lappend late $pin }
}
puts "port_balance: [llength $late] port registers later than [format %.3f $late_limit] ns after the mean get a tap"

# The tap is made and wired in the database, and each trial estimates the
# parasitics again, because the estimator refuses incremental edits made
# outside the resizer (EST-0104).
set taps 0
set tap_cells {}
foreach pin $late {
    set iterm  [sta::sta_to_db_pin $pin]
    set branch [wmp_branch_nets [$iterm getNet]]
    if {[llength $branch] == 0} {
        puts "port_balance: [get_full_name $pin] has no tree net above its leaf, left as it is"
        continue
    }
    set tap [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::wmp_tap_cells 0]] port_tap_$taps]
    set net [odb::dbNet_create $block port_tap_net_$taps]
    incr taps
    $net setSigType CLOCK
    lassign [[$iterm getInst] getLocation] x y
    $tap setLocation $x $y
    $tap setPlacementStatus PLACED
    [$tap findITerm X] connect $net
    $iterm disconnect
    $iterm connect $net

    set choice {}
    foreach parent $branch {
        [$tap findITerm A] disconnect
        [$tap findITerm A] connect $parent
        foreach cell $::wmp_tap_cells {
            $tap swapMaster [[ord::get_db] findMaster $cell]
            estimate_parasitics -placement
            set miss [expr {abs([get_property $pin arrival_max_rise] - $mean)}]
            if {$choice eq {} || $miss < [lindex $choice 2]} { set choice [list $parent $cell $miss] }
        }
    }
    lassign $choice parent cell miss
    [$tap findITerm A] disconnect
    [$tap findITerm A] connect $parent
    $tap swapMaster [[ord::get_db] findMaster $cell]
    lappend tap_cells $tap
    puts [format "port_balance: %s on %s from %s, %.3f ns from the mean" \
        [get_full_name $pin] $cell [$parent getName] $miss]
}
# global_connect passes over do-not-touch cells (ODB-0383), so the taps are
# connected to the supplies first and marked afterwards (DR-53).
global_connect
foreach tap $tap_cells {
    $tap setDoNotTouch 1
}
wmp_port_state clk_core "balanced"
