# ==============================================================================
# pins.tcl  Block pins by interface and edge
# ==============================================================================

source $::env(WMP_ROOT)/flow/plan.tcl

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set plan  [wmp_plan $block]
set die   [$block getDieArea]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set halo   $::env(WMP_MACRO_HALO)

# Ports matching each expression in turn, bus bits in ascending order.
proc wmp_ports {block expressions} {
    set ordered {}
    foreach expression $expressions {
        set matched {}
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {![regexp "^${expression}(\\\[\\d+\\\])?\$" $name] || $name in $ordered} continue
            set bit [expr {[regexp {\[(\d+)\]$} $name -> index] ? $index : 0}]
            lappend matched [list $bit $name]
        }
        foreach entry [lsort -integer -index 0 $matched] {
            lappend ordered [lindex $entry 1]
        }
    }
    return $ordered
}

# Track positions across a span, evenly spread, on the layer's own grid.
proc wmp_spread {span count offset pitch} {
    lassign $span low high
    set step [expr {($high - $low) / double($count)}]
    set positions {}
    for {set i 0} {$i < $count} {incr i} {
        set position [expr {$low + ($i + 0.5) * $step}]
        lappend positions [expr {$offset + round(($position - $offset) / $pitch) * $pitch}]
    }
    return $positions
}

proc wmp_layer_width {tech name} {
    set layer [$tech findLayer $name]
    return [expr {[$layer getWidth] / double([$tech getDbUnitsPerMicron])}]
}

# ------------------------------------------------------------------------------
# West and east edges: streams, in the centre band
# ------------------------------------------------------------------------------

# Pins run from south to north. V samples face the south banks and H samples
# the north banks.
set west [wmp_ports $block {
    {s_axis_tdata\[(3[2-9]|[4-6]\d)\]} s_axis_tready s_axis_tvalid s_axis_tlast s_axis_tuser s_axis_tdata
}]
set east [wmp_ports $block {m_axis_tready m_axis_tvalid m_axis_tlast m_axis_tuser m_axis_tdata}]

lassign [dict get $plan band] band_y0 band_y1
set band  [list [expr {$band_y0 + $halo}] [expr {$band_y1 - $halo}]]
set width [wmp_layer_width $tech met3]

foreach {names x} [list $west $die_x0 $east $die_x1] {
    foreach name $names y [wmp_spread $band [llength $names] 0.34 0.68] {
        place_pin -pin_name $name -layer met3 -location [list $x $y] -pin_size [list 2.0 $width] \
            -force_to_die_boundary
    }
}

# ------------------------------------------------------------------------------
# South edge: ring, clocks, resets and scan, in the south channel
# ------------------------------------------------------------------------------

# Clocks sit at the middle of the channel, below the root of the tree. Pins
# alternate between met2 and met4 to fit the channel at a double pitch.
set south [wmp_ports $block {
    scan_in scan_en scan_mode ring_in_valid ring_in_data rst_ring_n clk_ring
    clk_core rst_core_n ring_out_valid ring_out_data scan_out
}]

lassign [dict get $plan channel_x] channel_x0 channel_x1
set channel [list [expr {$channel_x0 + $halo}] [expr {$channel_x1 - $halo}]]
set layers  {met2 met4}
set index   0
foreach name $south x [wmp_spread $channel [llength $south] 0.46 0.92] {
    set layer [lindex $layers [expr {$index % 2}]]
    set x [expr {$layer eq "met2" ? $x - 0.23 : $x}]
    place_pin -pin_name $name -layer $layer -location [list $x $die_y0] \
        -pin_size [list [wmp_layer_width $tech $layer] 2.0] -force_to_die_boundary
    incr index
}

set placed [llength [concat $west $east $south]]
if {$placed != [llength [$block getBTerms]]} {
    error "pins: placed $placed of [llength [$block getBTerms]] ports"
}
puts "pins: [llength $west] west, [llength $east] east, [llength $south] south"
