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
wmp_port_state clk_core "balanced"
