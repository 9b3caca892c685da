# ==============================================================================
# outline.tcl  Die and core from the synthesized cell area
# ==============================================================================

read_db $::env(RESULTS_DIR)/1_synth.odb
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Cell and macro area
# ------------------------------------------------------------------------------

# Flops count at the area of their scan twin, since they are swapped in the floorplan.
set cell_area  0.0
set macro_area 0.0
set flops      0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regsub {__(e?)df} [$master getName] {__s\1df} twin_name] && [$db findMaster $twin_name] ne "NULL"} {
        set master [$db findMaster $twin_name]
        incr flops
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# A stub netlist stands in for the planned cell area while the RTL is written.
if {[info exists ::env(WMP_STD_AREA)] && $::env(WMP_STD_AREA) ne ""} {
    puts "outline: cell area $cell_area um2 replaced by WMP_STD_AREA $::env(WMP_STD_AREA) um2"
    set cell_area $::env(WMP_STD_AREA)
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

set utilization [expr {$::env(WMP_UTILIZATION) / 100.0}]
set aspect      $::env(WMP_ASPECT)
set site_width  0.46
set row_height  2.72

# The margins are whole sites and rows, so that the core lies on both grids.
set margin_x [expr {ceil($::env(WMP_DIE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(WMP_DIE_MARGIN) / $row_height) * $row_height}]
set core_area [expr {$cell_area / $utilization + $macro_area}]

# Solve (aspect * H - 2 margin_x) (H - 2 margin_y) = core_area for the die height H.
set a $aspect
set b [expr {-2.0 * ($margin_x + $aspect * $margin_y)}]
set c [expr {4.0 * $margin_x * $margin_y - $core_area}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
set core_width  [expr {round(($aspect * $die_height - 2.0 * $margin_x) / $site_width) * $site_width}]
set core_height [expr {round(($die_height - 2.0 * $margin_y) / $row_height) * $row_height}]
set die_width   [expr {$core_width + 2.0 * $margin_x}]
set die_height  [expr {$core_height + 2.0 * $margin_y}]

set free_area [expr {$core_width * $core_height - $macro_area}]
puts [format "outline: %d flops, cell area %.0f um2, macro area %.0f um2" $flops $cell_area $macro_area]
puts [format "outline: die %.2f x %.2f um (aspect %.3f), core %.2f x %.2f um" \
    $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height]
puts [format "outline: utilization %.2f%% of the core less the macros" [expr {100.0 * $cell_area / $free_area}]]

set out [open $::env(WMP_BUILD)/outline.mk w]
puts $out [format "export DIE_AREA  = 0 0 %.2f %.2f" $die_width $die_height]
puts $out [format "export CORE_AREA = %.2f %.2f %.2f %.2f" $margin_x $margin_y \
    [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
close $out
