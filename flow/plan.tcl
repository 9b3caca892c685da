# ==============================================================================
# plan.tcl  Macro rows, channels and centre band of wmp
# ==============================================================================

# Slots of the floorplan plan: wrapper instance, row, column and orientation.
# Port 0 lies on the macro's south edge in R0, and its short-edge pins on the
# west edge. MY and R0 face the north row's pins south, R180 and MX face the
# south row's pins north, and each bank pair faces its short-edge pins across
# the gap between them.
set ::wmp_slots {
    u_bank_h0 north 0 MY
    u_bank_h1 north 1 R0
    u_coef_0  north 2 R0
    u_bank_v0 south 0 R180
    u_bank_v1 south 1 MX
    u_coef_1  south 2 MX
}

set ::wmp_min_channel 80.0

# The SRAM instances by wrapper name, found from the block masters in the netlist.
proc wmp_find_macros {block} {
    set found {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set path [split [$inst getName] {./}]
        set wrapper [lindex $path end-1]
        if {[lindex $path end] ne "u_macro" || [dict exists $found $wrapper]} {
            error "plan: unexpected macro instance [$inst getName]"
        }
        dict set found $wrapper $inst
    }
    return $found
}

# Geometry of the plan in microns: core, macro size, gap, channel, centre band
# and the lower-left corner of each slot.
proc wmp_plan {block} {
    set dbu  [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set x0 [expr {[$core xMin] / double($dbu)}]
    set y0 [expr {[$core yMin] / double($dbu)}]
    set x1 [expr {[$core xMax] / double($dbu)}]
    set y1 [expr {[$core yMax] / double($dbu)}]

    set macros [wmp_find_macros $block]
    if {[dict size $macros] != 6} {
        error "plan: found [dict size $macros] SRAM wrappers, expected 6"
    }
    set master [[lindex [dict values $macros] 0] getMaster]
    set width  [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]

    set gap     $::env(WMP_BANK_GAP)
    set channel [expr {$x1 - $x0 - 3.0 * $width - $gap}]
    set minimum [expr {3.0 * $width + $gap + $::wmp_min_channel}]
    if {$channel < $::wmp_min_channel} {
        error [format "plan: core is %.2f um wide, the macro rows need %.2f um" [expr {$x1 - $x0}] $minimum]
    }

    set plan [dict create core [list $x0 $y0 $x1 $y1] macro [list $width $height] \
        gap $gap channel $channel min_core_width $minimum \
        band [list [expr {$y0 + $height}] [expr {$y1 - $height}]] \
        gap_x [list [expr {$x0 + $width}] [expr {$x0 + $width + $gap}]] \
        channel_x [list [expr {$x0 + 2.0 * $width + $gap}] [expr {$x1 - $width}]]]

    set columns [list $x0 [expr {$x0 + $width + $gap}] [expr {$x1 - $width}]]
    foreach {wrapper row column orient} $::wmp_slots {
        set x [lindex $columns $column]
        set y [expr {$row eq "north" ? $y1 - $height : $y0}]
        dict set plan slot $wrapper [dict create inst [dict get $macros $wrapper] \
            row $row orient $orient x $x y $y]
    }
    return $plan
}
