# ==============================================================================
# macro_pins_check.tcl  SRAM pin drivers and capture flops after repair
# ==============================================================================

# The repairs may take out a pin buffer or move a capture cell, which would
# give an SRAM pin its long wire back. The stage fails if any driven input
# pin's driver, or any read pin's capture flop, lies farther than the limits
# below (in um, Manhattan, cell origin to pin) beyond the nearest row. The
# short-edge pins of the banks face the gap between them, which has no rows,
# so their nearest place for a cell is in the band.
set input_limit   40.0
set capture_limit 60.0

# The global-route stage locked the pin buffers (global_route.tcl); they are
# placed again here, where they stand.
if {[info exists ::wmp_locked_pin_buffers]} {
    foreach inst $::wmp_locked_pin_buffers { $inst setPlacementStatus PLACED }
    puts "macro_pins_check: [llength $::wmp_locked_pin_buffers] SRAM pin buffers placed again"
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set ::wmp_rows [lmap row [$block getRows] { $row getBBox }]

proc wmp_to_rows {iterm} {
    lassign [$iterm getAvgXY] found x y
    set nearest {}
    foreach box $::wmp_rows {
        set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
        set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
        if {![llength $nearest] || $dx + $dy < $nearest} { set nearest [expr {$dx + $dy}] }
    }
    expr {$nearest / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc wmp_distance {iterm inst} {
    lassign [$iterm getAvgXY] found px py
    lassign [$inst getLocation] x y
    expr {(abs($x - $px) + abs($y - $py)) / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

set inputs 0
set captures 0
set far {}
set worst_input 0.0
set worst_capture 0.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set pin [$inst getName]/[[$iterm getMTerm] getName]

        if {[$iterm isInputSignal]} {
            set driver NULL
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} { set driver [$other getInst] }
            }
            if {$driver eq "NULL" || [regexp {__conb_} [[$driver getMaster] getName]]} continue
            set distance [expr {[wmp_distance $iterm $driver] - [wmp_to_rows $iterm]}]
            set worst_input [expr {max($worst_input, $distance)}]
            incr inputs
            if {$distance > $input_limit} { lappend far [format "%s driven from %.1f um beyond the rows" $pin $distance] }
            continue
        }

        # Read pin: the flop reached along nets with one load
        set queue [lmap load [$net getITerms] { if {[$load isInputSignal]} { $load getInst } else continue }]
        for {set depth 0} {$depth < 6 && [llength $queue]} {incr depth} {
            set next {}
            foreach cell $queue {
                if {[regexp {__s?df} [[$cell getMaster] getName]]} {
                    set distance [expr {[wmp_distance $iterm $cell] - [wmp_to_rows $iterm]}]
                    set worst_capture [expr {max($worst_capture, $distance)}]
                    incr captures
                    if {$distance > $capture_limit} { lappend far [format "%s captured %.1f um away" $pin $distance] }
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
puts [format "macro_pins_check: %d SRAM inputs, driver at most %.1f um beyond the nearest row; %d capture flops, at most %.1f um" \
    $inputs $worst_input $captures $worst_capture]
if {$inputs == 0 || $captures == 0} {
    error "macro_pins_check: found no SRAM input driver or no capture flop"
}
if {[llength $far]} {
    error "macro_pins_check: [llength $far] SRAM pins over the limit, such as [lrange $far 0 4]"
}
