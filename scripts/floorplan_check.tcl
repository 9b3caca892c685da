# ==============================================================================
# floorplan_check.tcl  Placed design held to the floorplan and scan plan
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(WMP_ROOT)/flow/plan.tcl
load_design $::env(WMP_CHECK_STAGE).odb 2_floorplan.sdc

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set ::failures 0

proc wmp_check {name passed detail} {
    puts [format "floorplan_check: %-4s %-18s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
    if {!$passed} { incr ::failures }
}

proc wmp_um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Planted faults, for showing that the check fails: one macro turned round or
# moved, or one met4 strap of the reference shifted (planted further down).
set fault [expr {[info exists ::env(WMP_CHECK_FAULT)] ? $::env(WMP_CHECK_FAULT) : ""}]
if {$fault eq "rotate_macro"} {
    set inst [dict get [wmp_find_macros $block] u_bank_h0]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    puts "floorplan_check: fault planted, u_bank_h0 turned to R0"
}
if {$fault eq "move_macro"} {
    set inst [dict get [wmp_find_macros $block] u_bank_v1]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 10 * $dbu}] $y
    puts "floorplan_check: fault planted, u_bank_v1 moved 10 um east"
}

set plan [wmp_plan $block]
lassign [dict get $plan core] core_x0 core_y0 core_x1 core_y1
lassign [dict get $plan band] band_y0 band_y1
lassign [dict get $plan macro] macro_width macro_height
set halo $::env(WMP_MACRO_HALO)

# ------------------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------------------

set die [$block getDieArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
wmp_check outline [expr {abs($aspect - $::env(WMP_ASPECT)) < 0.01}] \
    [format "die %.2f x %.2f um, aspect %.3f" [wmp_um [$die dx]] [wmp_um [$die dy]] $aspect]
wmp_check core_width [expr {$core_x1 - $core_x0 >= [dict get $plan min_core_width]}] \
    [format "core %.2f um wide, at least %.2f" [expr {$core_x1 - $core_x0}] [dict get $plan min_core_width]]

# Utilization counts the floorplan netlist, after scan replacement and before
# taps, repair buffers and the clock tree.
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(RESULTS_DIR)/2_1_floorplan.odb
set cell_area  0.0
set macro_area 0.0
foreach inst [[[$floorplan_db getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    set area [expr {[wmp_um [$master getWidth]] * [wmp_um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set note ""
if {[info exists ::env(WMP_STD_AREA)] && $::env(WMP_STD_AREA) ne ""} {
    set note ", stub netlist at $::env(WMP_STD_AREA) um2"
    set cell_area $::env(WMP_STD_AREA)
}
set free_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - $macro_area}]
set utilization [expr {100.0 * $cell_area / $free_area}]
# The outline is fixed from the lag-2 revision at 48%, so the base revision
# sits below that by the drop's share of the area: about 44.5% if the drop adds
# 8%, as planned. The check allows 1.5 points either way and stays below 48%.
# A revision with its own figures passes them in WMP_CHECK_UTILIZATION and
# WMP_CHECK_CEILING (eco/lag2.mk).
set expected $::env(WMP_UTILIZATION)
set ceiling  $::env(WMP_FINAL_UTILIZATION)
if {[info exists ::env(WMP_CHECK_UTILIZATION)] && $::env(WMP_CHECK_UTILIZATION) ne ""} {
    set expected $::env(WMP_CHECK_UTILIZATION)
    set ceiling  $::env(WMP_CHECK_CEILING)
    if {$fault eq "over_ceiling"} {
        set utilization [expr {$ceiling + 0.1}]
        puts [format "floorplan_check: fault planted, cell area raised to %.0f um2" [expr {$utilization / 100.0 * $free_area}]]
    }
    wmp_check utilization [expr {abs($utilization - $expected) <= 1.5 && $utilization <= $ceiling}] \
        [format "%.2f%% of the core less the macros, expected %.1f%% +/- 1.5, at most %.2f%%%s" $utilization \
            $expected $ceiling $note]
} else {
    wmp_check utilization [expr {abs($utilization - $expected) <= 1.5 && $utilization < $ceiling}] \
        [format "%.2f%% of the core less the macros, expected %.1f%% +/- 1.5, below %.1f%%%s" $utilization \
            $expected $ceiling $note]
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Centre of a macro pin, relative to the macro's placed box, in microns.
proc wmp_pin_offset {inst name} {
    set box  [[$inst findITerm $name] getBBox]
    set body [$inst getBBox]
    return [list [wmp_um [expr {([$box xMin] + [$box xMax]) / 2 - [$body xMin]}]] \
                 [wmp_um [expr {([$box yMin] + [$box yMax]) / 2 - [$body yMin]}]]]
}

dict for {wrapper slot} [dict get $plan slot] {
    set inst [dict get $slot inst]
    set box  [$inst getBBox]
    set x [wmp_um [$box xMin]]
    set y [wmp_um [$box yMin]]
    set placed [expr {abs($x - [dict get $slot x]) < 0.005 && abs($y - [dict get $slot y]) < 0.005}]
    wmp_check macro/$wrapper [expr {$placed && [$inst getOrient] eq [dict get $slot orient] \
        && [$inst getPlacementStatus] in {LOCKED FIRM}}] \
        [format "%s at %.3f %.3f, %s" [$inst getOrient] $x $y [$inst getPlacementStatus]]

    # Port 0 faces the centre band, and its short-edge pins face the bank gap
    # (first column) or the channel (the others).
    set toward_band  [expr {[dict get $slot row] eq "north" ? "low" : "high"}]
    set toward_short [expr {[dict get $slot x] == $core_x0 ? "high" : "low"}]
    set facing 1
    foreach pin {clk0 din0[0] dout0[31] addr0[0]} {
        set offset [lindex [wmp_pin_offset $inst $pin] 1]
        set facing [expr {$facing && ($toward_band eq "low" ? $offset < 2.0 : $offset > $macro_height - 2.0)}]
    }
    foreach pin {csb0 web0 addr0[7]} {
        set offset [lindex [wmp_pin_offset $inst $pin] 0]
        set facing [expr {$facing && ($toward_short eq "low" ? $offset < 2.0 : $offset > $macro_width - 2.0)}]
    }
    wmp_check pins/$wrapper $facing "port 0 toward the band, short-edge pins toward the [expr {[dict get $slot x] == $core_x0 ? {gap} : {channel or gap}}]"
}

set gap [expr {[dict get [dict get $plan slot] u_bank_h1 x] - [dict get [dict get $plan slot] u_bank_h0 x] - $macro_width}]
wmp_check bank_gap [expr {$gap >= 40.0}] [format "%.2f um between the banks of each pair" $gap]

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

# Rows are cut around every SRAM, so no cell can be legalized in its halo.
# Cells are judged too once detailed placement has legalized them.
proc wmp_in_halo {box keep halo} {
    set margin [expr {round($halo * [[ord::get_db_block] getDbUnitsPerMicron])}]
    return [expr {[$box xMax] > [$keep xMin] - $margin && [$box xMin] < [$keep xMax] + $margin &&
                  [$box yMax] > [$keep yMin] - $margin && [$box yMin] < [$keep yMax] + $margin}]
}

set macros  [dict values [wmp_find_macros $block]]
set rows    {}
set in_halo {}
foreach row [$block getRows] {
    foreach macro $macros {
        if {[wmp_in_halo [$row getBBox] [$macro getBBox] $halo]} { lappend rows [$row getName] }
    }
}
if {$::env(WMP_CHECK_STAGE) eq "3_place"} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        foreach macro $macros {
            if {[wmp_in_halo [$inst getBBox] [$macro getBBox] $halo]} { lappend in_halo [$inst getName] }
        }
    }
}
wmp_check halo [expr {[llength $rows] == 0 && [llength $in_halo] == 0}] \
    "[llength $rows] rows and [llength $in_halo] legalized cells within $halo um of an SRAM [lrange [concat $rows $in_halo] 0 2]"

# The gaps and the south channel are kept clear of logic. The north channel
# is open to the placer (flow/macros.tcl).
lassign [dict get $plan gap_x] gap_x0 gap_x1
lassign [dict get $plan channel_x] channel_x0 channel_x1
set regions [list [list gap_x north $gap_x0 $band_y1 $gap_x1 $core_y1] [list gap_x south $gap_x0 $core_y0 $gap_x1 $band_y0] \
    [list channel_x south $channel_x0 $core_y0 $channel_x1 $band_y0]]
foreach region $regions {
    lassign $region span row x0 y0 x1 y1
    set soft 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$blockage isSoft] && [wmp_um [$box xMin]] <= $x0 + 0.01 && [wmp_um [$box xMax]] >= $x1 - 0.01 &&
            [wmp_um [$box yMin]] <= $y0 + 0.01 && [wmp_um [$box yMax]] >= $y1 - 0.01} {
            set soft 1
        }
    }
    set used 0.0
    foreach inst [$block getInsts] {
        # Taps and filler cells close the rows in every channel and say nothing
        # of where the logic went.
        if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] in {CORE_WELLTAP CORE_SPACER}} continue
        lassign [$inst getLocation] x y
        if {[wmp_um $x] >= $x0 && [wmp_um $x] < $x1 && [wmp_um $y] >= $y0 && [wmp_um $y] < $y1} {
            set used [expr {$used + [wmp_um [[$inst getMaster] getWidth]] * [wmp_um [[$inst getMaster] getHeight]]}]
        }
    }
    set fill [expr {100.0 * $used / (($x1 - $x0) * ($y1 - $y0))}]
    wmp_check keepout/[string map {_x {}} $span]/$row [expr {$soft && $fill <= 10.0}] \
        [format "soft blockage %s, %.1f%% filled by cells" [expr {$soft ? "present" : "missing"}] $fill]
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

lassign [dict get $plan channel_x] channel_x0 channel_x1
set misplaced {}
set supply_layers {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set x [wmp_um [expr {([$box xMin] + [$box xMax]) / 2}]]
            set y [wmp_um [expr {([$box yMin] + [$box yMax]) / 2}]]
            if {[$bterm getSigType] in {POWER GROUND}} {
                lappend supply_layers $layer
                continue
            }
            switch -glob $name {
                s_axis_* { set ok [expr {[$box xMin] == [$die xMin] && $y > $band_y0 && $y < $band_y1 && $layer eq "met3"}] }
                m_axis_* { set ok [expr {[$box xMax] == [$die xMax] && $y > $band_y0 && $y < $band_y1 && $layer eq "met3"}] }
                default  { set ok [expr {[$box yMin] == [$die yMin] && $x > $channel_x0 && $x < $channel_x1 && $layer in {met2 met4}}] }
            }
            if {!$ok} { lappend misplaced "$name ($layer $x $y)" }
        }
    }
}
wmp_check pin_sides [expr {[llength $misplaced] == 0}] "[llength $misplaced] signal pins off their edge [lrange $misplaced 0 2]"
wmp_check supply_pins [expr {[lsort -unique $supply_layers] eq "met5"}] "supply pins on [lsort -unique $supply_layers]"

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

wmp_check layers [expr {$::env(MIN_ROUTING_LAYER) eq "met1" && $::env(MAX_ROUTING_LAYER) eq "met4"}] \
    "signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# The scan input or port reached from a net, through repair buffers only.
proc wmp_scan_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__s(e?)df} $master] && [[$iterm getMTerm] getName] eq "SCD"} {
            lappend sinks $inst
        } elseif {[regexp {__(buf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s)_\d+$} $master]} {
            foreach other [$inst getITerms] {
                if {[$other isOutputSignal]} { lappend sinks {*}[wmp_scan_sinks [$other getNet]] }
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { lappend sinks $bterm }
    }
    return $sinks
}

set domain {}
foreach clock {clk_core clk_ring} {
    foreach cell [all_registers -clock $clock] { dict set domain [[sta::sta_to_db_inst $cell] getName] $clock }
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[regexp {__s(e?)df} [[$inst getMaster] getName]]} { incr scan_flops }
}

set stitched 0
for {set chain 0} {$chain < 8} {incr chain} {
    set clock  [expr {$chain == 7 ? "clk_ring" : "clk_core"}]
    set net    [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set wrong  {}
    set last   ""
    set ended  0
    while {$length <= $scan_flops} {
        set sinks [wmp_scan_sinks $net]
        if {[llength $sinks] != 1} break
        set sink [lindex $sinks 0]
        if {[string match *dbBTerm* $sink]} {
            set ended [expr {[$sink getName] eq "scan_out\[$chain\]"}]
            break
        }
        incr length
        set last [$sink getName]
        if {![dict exists $domain $last] || [dict get $domain $last] ne $clock} { lappend wrong $last }
        set net [[$sink findITerm Q] getNet]
    }
    incr stitched $length
    wmp_check chain/$chain [expr {$ended && $length > 0 && [llength $wrong] == 0 && ![string match *stage_1_q* $last]}] \
        "$length flops on $clock, ends at [expr {$ended ? "scan_out\[$chain\]" : "no port"}] from $last"
}
wmp_check chains [expr {$stitched == $scan_flops}] "$stitched of $scan_flops scan flops in the eight chains"

# ------------------------------------------------------------------------------
# Power grid layers
# ------------------------------------------------------------------------------

set grid_layers {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            # Via stacks carry DRC fill on met2 and met3.
            if {![$box isVia] && [$box getWireShapeType] ne "DRCFILL"} {
                lappend grid_layers [[$box getTechLayer] getName]
            }
        }
    }
}
set grid_layers [lsort -unique $grid_layers]
wmp_check grid_layers [expr {$grid_layers eq {met1 met4 met5}}] "supply straps and rails on $grid_layers"

# ------------------------------------------------------------------------------
# Macros and met4 straps of the base revision
# ------------------------------------------------------------------------------

# A revision on the frozen floorplan is compared with the base revision's
# database. The sign-off's frozen check keeps only the outline, the pins and
# met5, since placement there covers every cell and met4 carries signal wires.
proc wmp_macro_places {block} {
    set places {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
        }
    }
    return $places
}

proc wmp_met4_straps {block} {
    set straps {}
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq "met4"} {
                    lappend straps [list $net_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    return [lsort $straps]
}

proc wmp_strap_text {strap} {
    lassign $strap net x0 y0 x1 y1
    return [format "%s (%.3f %.3f %.3f %.3f)" $net [wmp_um $x0] [wmp_um $y0] [wmp_um $x1] [wmp_um $y1]]
}

set reference [expr {[info exists ::env(WMP_CHECK_REFERENCE)] ? $::env(WMP_CHECK_REFERENCE) : ""}]
if {$reference ne "" && ![file exists $reference]} {
    wmp_check base_macros 0 "reference $reference not found"
    wmp_check base_met4 0 "reference $reference not found"
} elseif {$reference ne ""} {
    set reference_db [odb::dbDatabase_create]
    odb::read_db $reference_db $reference
    set reference_block [[$reference_db getChip] getBlock]
    set reference_name [file tail $reference]

    if {$fault eq "shift_strap"} {
        foreach swire [[$reference_block findNet VDD] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq "met4"} {
                    odb::dbSBox_create $swire [$box getTechLayer] [expr {[$box xMin] + 5 * $dbu}] [$box yMin] \
                        [expr {[$box xMax] + 5 * $dbu}] [$box yMax] [$box getWireShapeType]
                    puts "floorplan_check: fault planted, VDD met4 strap at x [format %.3f [wmp_um [$box xMin]]] of the reference shifted 5 um east"
                    odb::dbSBox_destroy $box
                    break
                }
            }
            break
        }
    }

    set here  [wmp_macro_places $block]
    set there [wmp_macro_places $reference_block]
    set missing {}
    set extra   {}
    foreach name [dict keys $there] {
        if {![dict exists $here $name]} { lappend missing $name }
    }
    foreach name [dict keys $here] {
        if {![dict exists $there $name]} { lappend extra $name }
    }
    set detail "[dict size $here] SRAMs here, [dict size $there] in $reference"
    if {[llength $missing]} { append detail ", [llength $missing] missing here [lrange $missing 0 2]" }
    if {[llength $extra]} { append detail ", [llength $extra] not in the reference [lrange $extra 0 2]" }
    wmp_check base_macros [expr {[dict size $there] == 6 && [llength $missing] == 0 && [llength $extra] == 0}] $detail
    dict for {wrapper inst} [wmp_find_macros $block] {
        set name [$inst getName]
        if {![dict exists $there $name]} continue
        lassign [dict get $here $name] x y orient
        lassign [dict get $there $name] base_x base_y base_orient
        wmp_check base_macro/$wrapper [expr {$x == $base_x && $y == $base_y && $orient eq $base_orient}] \
            [format "%s at %.3f %.3f, %s at %.3f %.3f in %s" $orient [wmp_um $x] [wmp_um $y] \
                $base_orient [wmp_um $base_x] [wmp_um $base_y] $reference_name]
    }

    set here  [wmp_met4_straps $block]
    set there [wmp_met4_straps $reference_block]
    set only_here  {}
    set only_there {}
    foreach strap $here {
        if {$strap ni $there} { lappend only_here [wmp_strap_text $strap] }
    }
    foreach strap $there {
        if {$strap ni $here} { lappend only_there [wmp_strap_text $strap] }
    }
    set detail "[llength $here] VDD and VSS straps here, [llength $there] in $reference_name"
    if {[llength $only_here]} { append detail ", [llength $only_here] only here [join [lrange $only_here 0 1] {, }]" }
    if {[llength $only_there]} { append detail ", [llength $only_there] only there [join [lrange $only_there 0 1] {, }]" }
    wmp_check base_met4 [expr {[llength $there] > 0 && [llength $only_here] == 0 && [llength $only_there] == 0}] $detail
}

# ------------------------------------------------------------------------------
# Clock structure
# ------------------------------------------------------------------------------

# From the clock tree on: the clk_core root sits at the centre of the cross,
# and each SRAM clock pin hangs on a leaf of the root's register tree, with
# only buffers between it and the root.
set root [$block findInst clk_core_root]
if {$::env(WMP_CHECK_STAGE) ni {3_3_place_gp 3_place}} {
    lassign [dict get $plan channel_x] channel_x0 channel_x1
    set centre_x [expr {($channel_x0 + $channel_x1) / 2.0}]
    set centre_y [expr {($band_y0 + $band_y1) / 2.0}]
    if {$root eq "NULL"} {
        wmp_check clock_root 0 "no clk_core_root instance"
    } else {
        lassign [$root getLocation] x y
        set offset [expr {abs([wmp_um $x] - $centre_x) + abs([wmp_um $y] - $centre_y)}]
        wmp_check clock_root [expr {$offset <= 20.0}] \
            [format "clk_core_root %.1f um from the centre of the cross (%.1f, %.1f)" $offset $centre_x $centre_y]
    }
    foreach {wrapper inst} [wmp_find_macros $block] {
        set net [[$inst findITerm clk0] getNet]
        set path {}
        set reached 0
        while {$net ne "NULL" && [llength $path] < 20} {
            set driver NULL
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver $iterm }
            }
            if {$driver eq "NULL"} break
            set cell [$driver getInst]
            lappend path [[$cell getMaster] getName]
            if {$cell eq $root} {
                set reached 1
                break
            }
            if {![regexp {__(clkbuf|buf|clkdlybuf4s\d+)_\d+$} [[$cell getMaster] getName]]} break
            set net [[$cell findITerm A] getNet]
        }
        wmp_check sram_clock/$wrapper $reached "[llength $path] cells to [expr {$reached ? {clk_core_root} : {no root}}]"
    }
}

if {$::failures} {
    puts "floorplan_check: $::failures checks failed"
    exit 1
}
puts "floorplan_check: all checks passed"
