# ==============================================================================
# macros_lag2.tcl  Macro placement of the lag-2 revision: flow/macros.tcl and
#                  a partial blockage below the gap between u_bank_h0 and
#                  u_bank_h1
# ==============================================================================

# In the lag-2 revision's placement the whitening array's current_sample
# registers, which load on a gated clock from the sample_held registers of
# four other clock gates, sit below the gap between the two west north banks. The clock tree stage adds most of its
# growth there: in run14, in the rows at x 462 to 562 um and y 713 to 963 um,
# 56 clock buffers (1,401 um2) and 189 hold buffers (1,892 um2, 168 of them on
# current_sample inputs), which took those rows from 75-85% after placement to
# 91-96% at global route. 2,340 of the 2,589 markers left after the tenth
# iteration of the main route, and 1,102 of 1,136 after the fifteenth, lay in
# x 400 to 550 um, y 750 to 950 um, and each iteration there took 25 to 34
# minutes on one thread (Closure of Both Revisions, Round 10, section 4).
# A partial blockage holds the global placer to a lower fill over that area,
# as the ones below u_bank_h1 and u_coef_0 do; detailed placement, repair and
# the tree ignore it. The base revision keeps flow/macros.tcl alone: in run14
# its tree stage added 22 clock buffers and 73 hold buffers in the same area,
# and its main route ended with no marker after 19 iterations.

source $::env(WMP_ROOT)/flow/macros.tcl

# Half width about the gap's centre line, distance below the halo of the north
# row (below the partial blockage of u_bank_h1), depth, and maximum density.
# The values live here so that the floorplan stage's content stamp covers them.
set gap_band_half_width 75.0
set gap_band_offset     60.0
set gap_band_depth      300.0
set gap_band_density    60

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set plan  [wmp_plan $block]

lassign [dict get $plan gap_x] gap_x0 gap_x1
set y_top [expr {[dict get [dict get $plan slot] u_bank_h1 y] - $::env(WMP_MACRO_HALO)}]
set x0 [expr {($gap_x0 + $gap_x1) / 2.0 - $gap_band_half_width}]
set x1 [expr {($gap_x0 + $gap_x1) / 2.0 + $gap_band_half_width}]
set y1 [expr {$y_top - $gap_band_offset}]
set y0 [expr {$y1 - $gap_band_depth}]
set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
$blockage setSoft
$blockage setMaxDensity $gap_band_density
puts [format "macros: partial blockage below the gap of u_bank_h0 and u_bank_h1, x %.2f to %.2f, y %.2f to %.2f, max density %.0f%%" \
    $x0 $x1 $y0 $y1 $gap_band_density]
