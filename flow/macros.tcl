# ==============================================================================
# macros.tcl  SRAM placement, channels and gaps
# ==============================================================================

source $::env(WMP_ROOT)/flow/plan.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set plan  [wmp_plan $block]

# ------------------------------------------------------------------------------
# SRAMs
# ------------------------------------------------------------------------------

dict for {wrapper slot} [dict get $plan slot] {
    set inst [dict get $slot inst]
    place_macro -macro_name [$inst getName] -location [list [dict get $slot x] [dict get $slot y]] \
        -orientation [dict get $slot orient] -exact
    $inst setPlacementStatus LOCKED
    puts [format "macros: %-10s %-5s %-4s at %.3f %.3f" $wrapper [dict get $slot row] \
        [dict get $slot orient] [dict get $slot x] [dict get $slot y]]
}

lassign [dict get $plan core] core_x0 core_y0 core_x1 core_y1
lassign [dict get $plan band] band_y0 band_y1
puts [format "macros: core %.2f um wide (at least %.2f), gap %.2f um, channel %.2f um, band %.2f um" \
    [expr {$core_x1 - $core_x0}] [dict get $plan min_core_width] [dict get $plan gap] \
    [dict get $plan channel] [expr {$band_y1 - $band_y0}]]

# ------------------------------------------------------------------------------
# Soft blockages
# ------------------------------------------------------------------------------

# The placer would fill the gaps and the south channel with logic, and their
# mouths would then overflow in global routing. Soft blockages keep the global
# placer out and still let repair buffers in. The north channel carries no
# pins and is left to the placer: with it blocked as well, global placement
# ran at a uniform density of 0.74 on the lag-2 revision, and detailed routing
# stalled in the band below the north banks.
proc wmp_soft_blockage {block x0 y0 x1 y1} {
    set dbu [$block getDbUnitsPerMicron]
    set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    $blockage setSoft
}

lassign [dict get $plan gap_x] x0 x1
wmp_soft_blockage $block $x0 $band_y1 $x1 $core_y1
wmp_soft_blockage $block $x0 $core_y0 $x1 $band_y0
lassign [dict get $plan channel_x] x0 x1
wmp_soft_blockage $block $x0 $core_y0 $x1 $band_y0

# Pin edges
# The port-0 pins lie one every 2.7 um along each macro's long edge, and their
# nets leave it through GCells that the router sees mostly inside the macro.
# In the lag-2 revision the logic placed just beyond the halo filled the band
# above u_bank_v1 until the pin nets no longer fitted (GRT-0232). A soft
# blockage of WMP_PIN_STRIP um beyond the halo of each south SRAM keeps the
# global placer's logic away and leaves the strip to the pin buffers and
# capture cells that macro_pins.tcl puts there. The north row needs none, and
# strips there too cost the base revision its setup margin.
set halo  $::env(WMP_MACRO_HALO)
set strip $::env(WMP_PIN_STRIP)
dict for {wrapper slot} [dict get $plan slot] {
    if {[dict get $slot row] ne "south"} continue
    lassign [dict get $plan macro] width height
    set x0 [dict get $slot x]
    set y0 [expr {[dict get $slot y] + $height + $halo}]
    wmp_soft_blockage $block $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $strip}]
}

# Thinned rows under two north banks
# The global placer fills the rows just below the north banks to its target
# like any other, but the cells there grow most afterwards: the pin buffers
# and capture cells that macro_pins.tcl adds, then repair, the tree and hold
# buffers. In run9 the rows within 20 um of the halo of u_bank_h1 (x 612 to
# 812 um) went from 64% after global placement to 93 to 97% at global route,
# and those below u_coef_0 at x 1462 to 1562 um to 82 to 94%, while those
# below u_bank_h0 stayed at 43 to 57%. Every marker of the base revision's
# main route left after its tenth iteration lay below u_bank_h1 (run7 and
# run9), and the lag-2 revision's fifth iteration left 155 markers below
# u_bank_h1 and 302 below u_coef_0 (Closure of Both Revisions, Round 9,
# section 1). A soft blockage with a maximum density over WMP_NORTH_BAND um
# beyond the halo of those two banks holds the global placer to a lower fill
# there (on run9's placement: about 35 to 43% in the two rows below the
# halo instead of 45 to 56%); detailed placement and repair ignore it, and
# the pin buffers and capture cells still sit at the pins.
set band_depth   $::env(WMP_NORTH_BAND)
set band_density $::env(WMP_NORTH_BAND_DENSITY)
dict for {wrapper slot} [dict get $plan slot] {
    if {$wrapper ni {u_bank_h1 u_coef_0}} continue
    lassign [dict get $plan macro] width height
    set x0 [dict get $slot x]
    set y1 [expr {[dict get $slot y] - $halo}]
    set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round(($y1 - $band_depth) * $dbu)}] \
        [expr {round(($x0 + $width) * $dbu)}] [expr {round($y1 * $dbu)}]]
    $blockage setSoft
    $blockage setMaxDensity $band_density
    puts [format "macros: partial blockage below %s, x %.2f to %.2f, y %.2f to %.2f, max density %.0f%%" \
        $wrapper $x0 [expr {$x0 + $width}] [expr {$y1 - $band_depth}] $y1 $band_density]
}
