# ==============================================================================
# macro_pins.tcl  Drivers and capture cells at the SRAM pins
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
# A cell's origin is 5 um beyond the halo, so that a cell one row tall or a
# few sites wide stays clear of it.
set ::wmp_pin_gap [expr {int(($::env(WMP_MACRO_HALO) + 5.0) * $dbu)}]

# A point beside a macro pin, outside the macro and its halo, and depth um
# farther from the macro edge.
proc wmp_beside_pin {iterm depth} {
    set inst [$iterm getInst]
    lassign [$iterm getAvgXY] found x y
    set box [$inst getBBox]
    set away [expr {$::wmp_pin_gap + int($depth * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set sides [list [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}] \
                    [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}]]
    switch [lsearch $sides [tcl::mathfunc::min {*}$sides]] {
        0 { set y [expr {[$box yMin] - $away}] }
        1 { set y [expr {[$box yMax] + $away}] }
        2 { set x [expr {[$box xMin] - $away}] }
        3 { set x [expr {[$box xMax] + $away}] }
    }
    return [list $x $y]
}

# The long edge carries 69 pins of port 0 on 257 um. Stacked in one or two
# rows, their buffers and capture cells overflowed the global route at the
# pins' mouths, so neighbouring pins take turns over the rows: input buffers
# over the first two rows, capture cells over the ten rows behind them.
set ::wmp_row 2.72

proc wmp_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

# ------------------------------------------------------------------------------
# Input buffers
# ------------------------------------------------------------------------------

# The SRAM's input pins carry no diode, and a long met4 run from a far driver
# into one broke the antenna rule after three rounds of diode repair. A buffer
# beside each driven input leaves the pin a short stub, and the long wire ends
# on a cell input that diode repair can protect. Tied pins are left alone.
set buffers 0
foreach inst $macros {
    set turn 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getSigType] ne "SIGNAL"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set driver [wmp_driver $net]
        if {$driver eq "NULL" || [regexp {__conb_} [[$driver getMaster] getName]]} continue
        if {[[$iterm getMTerm] getName] in {clk0 clk1}} continue

        lassign [wmp_beside_pin $iterm [expr {($turn % 2) * $::wmp_row}]] x y
        incr turn
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -net [get_nets [$net getName]] -load_pins $pin \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name macro_pin_buffer_$buffers -net_name macro_pin_net_$buffers
        incr buffers
    }
}

# The command appends a number to each name. The buffers cannot be kept from
# repair (dont_touch on a load stops repair_design with RSZ-3006), so the
# global-route stage counts the SRAM inputs still driven from beside the pin.
set found 0
foreach inst [$block getInsts] {
    if {[string match *macro_pin_buffer_* [$inst getName]]} { incr found }
}
puts "macro_pins: $buffers SRAM inputs buffered at the pin"
if {$found != $buffers} {
    error "macro_pins: inserted $buffers buffers but found $found"
}

# ------------------------------------------------------------------------------
# Capture cells at the read pins
# ------------------------------------------------------------------------------

# Read data is captured half a cycle after the falling edge, and a dout0 pin
# drives at most 27.6 fF. The capture enable is built as one or two gates
# ahead of each flop, so every cell from the pin to the flop's D input, along
# nets with one load, is put beside the pin and the pin drives one short net.
set moved 0
set flops 0
foreach inst $macros {
    set turn 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lassign [wmp_beside_pin $iterm [expr {(2 + $turn % 10) * $::wmp_row}]] x y
        incr turn
        set queue [lmap load [$net getITerms] { if {[$load isInputSignal]} { $load getInst } else continue }]
        for {set depth 0} {$depth < 4 && [llength $queue]} {incr depth} {
            set next {}
            foreach cell $queue {
                $cell setLocation $x $y
                incr moved
                if {[regexp {__s?df} [[$cell getMaster] getName]]} {
                    incr flops
                    continue
                }
                foreach out [$cell getITerms] {
                    if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
                    set sinks [lmap s [[$out getNet] getITerms] { if {[$s isInputSignal]} { set s } else continue }]
                    if {[llength $sinks] == 1} { lappend next [[lindex $sinks 0] getInst] }
                }
            }
            set queue $next
        }
    }
}
puts "macro_pins: $moved capture cells put beside the SRAM read pins, $flops of them flops"
