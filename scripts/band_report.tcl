# ==============================================================================
# band_report.tcl  Fill, route demand and cell places by floorplan area
# ==============================================================================
#
# openroad -no_init -threads 1 -exit scripts/band_report.tcl with env
# WMP_RESULTS (results folder of one revision), WMP_LOGS (its logs folder)
# and optionally WMP_ODB (database name, 3_place.odb by default).

set results $::env(WMP_RESULTS)
set logs    $::env(WMP_LOGS)
set odb     [expr {[info exists ::env(WMP_ODB)] ? $::env(WMP_ODB) : "3_place.odb"}]
set reports [string map {/results/ /reports/} $results]
set root    [file normalize [file join [file dirname [info script]] ..]]

foreach path [list $results/$odb $results/route.guide $logs/3_3_place_gp.log $logs/5_1_grt.log \
                  $reports/congestion-5.rpt $root/flow/global_route.tcl] {
    if {![file readable $path]} { error "band_report: cannot read $path" }
}
puts "band_report: database $results/$odb"

read_db $results/$odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set area_unit [expr {double($dbu) * $dbu}]

proc um {value} {
    return [format %.2f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

proc overlap {a0 a1 b0 b1} {
    set length [expr {min($a1, $b1) - max($a0, $b0)}]
    return [expr {$length > 0 ? $length : 0}]
}

proc box_overlap {box x0 y0 x1 y1} {
    lassign $box bx0 by0 bx1 by1
    return [expr {double([overlap $bx0 $bx1 $x0 $x1]) * [overlap $by0 $by1 $y0 $y1]}]
}

proc box_of {object} {
    set box [$object getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# ------------------------------------------------------------------------------
# Macros, rows, blockages and cells
# ------------------------------------------------------------------------------

set core [$block getCoreArea]
lassign [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] core_x0 core_y0 core_x1 core_y1

set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    dict set macros [lindex [split [$inst getName] /] end-1] [box_of $inst]
    set sram [$inst getMaster]
}
if {[dict size $macros] != 6} { error "band_report: found [dict size $macros] SRAMs, expected 6" }
puts "band_report: SRAM [$sram getName] [um [$sram getWidth]] x [um [$sram getHeight]] um"
dict for {wrapper box} $macros {
    puts "band_report: $wrapper at [um [lindex $box 0]] [um [lindex $box 1]] to [um [lindex $box 2]] [um [lindex $box 3]]"
}

set row_boxes [lmap row [$block getRows] { box_of $row }]

# Soft blockages with no density allowed keep the global placer out; those
# with a maximum density (the partial blockages under the north banks,
# flow/macros.tcl) only thin it, and their rows count as free.
set soft {}
set partial {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} { error "band_report: hard placement blockage found, not handled" }
    if {[$blockage getMaxDensity] > 0} {
        lappend partial [list {*}[box_of $blockage] [$blockage getMaxDensity]]
        continue
    }
    lappend soft [box_of $blockage]
}
foreach box $partial {
    lassign $box x0 y0 x1 y1 density
    puts "band_report: partial blockage x [um $x0] to [um $x1], y [um $y0] to [um $y1], max density $density%"
}

# Soft blockage area on rows
set soft_rows {}
foreach box $soft {
    lassign $box x0 y0 x1 y1
    foreach row $row_boxes {
        lassign $row rx0 ry0 rx1 ry1
        if {[overlap $x0 $x1 $rx0 $rx1] && [overlap $y0 $y1 $ry0 $ry1]} {
            lappend soft_rows [list [expr {max($x0, $rx0)}] [expr {max($y0, $ry0)}] \
                [expr {min($x1, $rx1)}] [expr {min($y1, $ry1)}]]
        }
    }
}

# Counted cells
# Tie cells count as logic. Taps, fill and decap are left out.
set cells {}
set taps {}
set cell_area 0.0
set tie_area 0.0
set left_out {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock]} continue
    if {$type eq "CORE_WELLTAP"} {
        lappend taps [box_of $inst]
        continue
    }
    if {[string match CORE_SPACER* $type] || [string match ENDCAP* $type] || [regexp {__(fill|decap|tap)} [$master getName]]} {
        dict incr left_out [$master getName]
        continue
    }
    if {![$inst isPlaced]} { error "band_report: [$inst getName] is not placed" }
    set box [box_of $inst]
    lappend cells $box
    set area [box_overlap $box {*}$box]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {__conb_} [$master getName]]} { set tie_area [expr {$tie_area + $area}] }
}
puts [format "band_report: %d cells, %.0f um2 (tie cells %.0f um2), %d taps left out, other left out: %s" \
    [llength $cells] [expr {$cell_area / $area_unit}] [expr {$tie_area / $area_unit}] [llength $taps] \
    [expr {[dict size $left_out] ? $left_out : "none"}]]

proc total_area {boxes} {
    set sum 0.0
    foreach box $boxes { set sum [expr {$sum + [box_overlap $box {*}$box]}] }
    return [expr {$sum / $::area_unit}]
}

# ------------------------------------------------------------------------------
# Placer's figures against the plan's
# ------------------------------------------------------------------------------

set log [open $logs/3_3_place_gp.log]
set placer {}
foreach line [split [read $log] \n] {
    if {[regexp {GPL-(0016|0017|0018|0019|0023|0035|0036|1003|1004)\]\s+(.*)$} $line -> id text]} {
        dict set placer $id $text
        puts "placer log: GPL-$id $text"
    }
}
close $log
foreach id {0016 0017 0019 0023 0035 0036 1003} {
    if {![dict exists $placer $id]} { error "band_report: GPL-$id missing from 3_3_place_gp.log" }
}

set row_area  [total_area $row_boxes]
set soft_area [total_area $soft_rows]
set tap_area  [total_area $taps]
set tap_soft 0.0
foreach tap $taps {
    foreach box $soft_rows { set tap_soft [expr {$tap_soft + [box_overlap $tap {*}$box] / $area_unit}] }
}
set core_area [expr {($core_x1 - $core_x0) * double($core_y1 - $core_y0) / $area_unit}]
set cells_um [expr {$cell_area / $area_unit}]
puts [format "plan: core %.0f um2, rows (core less macros and halos) %.0f, soft blockage on rows %.0f, taps %.0f (%.0f of them under soft blockage)" \
    $core_area $row_area $soft_area $tap_area $tap_soft]
puts [format "plan: free area as the placer counts it, rebuilt (rows less soft blockage less taps) %.0f um2" \
    [expr {$row_area - $soft_area - $tap_area + $tap_soft}]]
puts [format "plan: cell area / (rows less soft blockage) = %.0f / %.0f = %.3f" \
    $cells_um [expr {$row_area - $soft_area}] [expr {$cells_um / ($row_area - $soft_area)}]]
puts [format "plan: cell area / rows = %.3f, cell area / (core less macros) = %.3f" \
    [expr {$cells_um / $row_area}] [expr {$cells_um / ($core_area - [dict size $macros] * [$sram getWidth] * double([$sram getHeight]) / $area_unit)}]]

# ------------------------------------------------------------------------------
# Fill on a grid of squares
# ------------------------------------------------------------------------------

# Adds each box's overlap with each square to the array, keyed by column and row.
proc spread {name boxes x0 y0 size columns rows} {
    upvar $name sum
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        set i0 [expr {max(0, ($bx0 - $x0) / $size)}]
        set i1 [expr {min($columns - 1, ($bx1 - 1 - $x0) / $size)}]
        set j0 [expr {max(0, ($by0 - $y0) / $size)}]
        set j1 [expr {min($rows - 1, ($by1 - 1 - $y0) / $size)}]
        for {set i $i0} {$i <= $i1} {incr i} {
            for {set j $j0} {$j <= $j1} {incr j} {
                set sx [expr {$x0 + $i * $size}]
                set sy [expr {$y0 + $j * $size}]
                set area [box_overlap $box $sx $sy [expr {$sx + $size}] [expr {$sy + $size}]]
                if {$area <= 0} continue
                if {![info exists sum($i,$j)]} { set sum($i,$j) 0.0 }
                set sum($i,$j) [expr {$sum($i,$j) + $area}]
            }
        }
    }
}

# Squares cut down to under a quarter of their area by macros, halos or the
# core edge are listed but not ranked: a few cells there read as a high fill.
proc fill_grid {label x0 y0 size columns rows} {
    global cells row_boxes soft_rows area_unit
    spread free $row_boxes $x0 $y0 $size $columns $rows
    spread used $cells $x0 $y0 $size $columns $rows
    spread blocked $soft_rows $x0 $y0 $size $columns $rows
    set minimum [expr {0.25 * $size * $size / $area_unit}]
    set ranked {}
    set small 0
    foreach key [lsort -dictionary [array names free]] {
        lassign [split $key ,] i j
        set free_um [expr {$free($key) / $area_unit}]
        set used_um [expr {[info exists used($key)] ? $used($key) / $area_unit : 0.0}]
        set soft_um [expr {[info exists blocked($key)] ? $blocked($key) / $area_unit : 0.0}]
        set fill [expr {100.0 * $used_um / $free_um}]
        set line [format "%-6s %2d %2d x %8s y %8s free %7.1f cells %7.1f soft %7.1f fill %5.1f" $label $i $j \
            [um [expr {$x0 + $i * $size}]] [um [expr {$y0 + $j * $size}]] $free_um $used_um $soft_um $fill]
        if {$free_um < $minimum} {
            incr small
            puts "$line small"
        } else {
            puts $line
            lappend ranked [list $fill $line]
        }
    }
    set ranked [lsort -real -decreasing -index 0 $ranked]
    puts "$label: [llength $ranked] squares ranked, $small under [format %.0f $minimum] um2 free not ranked"
    foreach item [lrange $ranked 0 9] { puts "$label worst: [lindex $item 1]" }
    set bins {}
    foreach item $ranked { dict incr bins [expr {min(int([lindex $item 0]) / 10, 10)}] }
    foreach bin [lsort -integer [dict keys $bins]] {
        puts "$label distribution: [expr {$bin * 10}]% and up: [dict get $bins $bin]"
    }
    foreach limit {80 85 90} {
        set count 0
        foreach item $ranked { if {[lindex $item 0] > $limit} { incr count } }
        puts "$label above $limit%: $count"
    }
}

set size [expr {50 * $dbu}]
fill_grid core $core_x0 $core_y0 $size \
    [expr {($core_x1 - $core_x0 + $size - 1) / $size}] [expr {($core_y1 - $core_y0 + $size - 1) / $size}]

# Band below the north row, from the top row under its halos down 100 um
set north_y [tcl::mathfunc::max {*}[lmap {wrapper box} $macros { lindex $box 1 }]]
set north_boxes [lmap {wrapper box} $macros { if {[lindex $box 1] == $north_y} { set box } else continue }]
set band_top 0
foreach row $row_boxes {
    lassign $row rx0 ry0 rx1 ry1
    foreach box $north_boxes {
        if {$ry1 <= $north_y && $ry1 > $band_top && [overlap $rx0 $rx1 [lindex $box 0] [lindex $box 2]]} { set band_top $ry1 }
    }
}
set band_bottom [expr {$band_top - 2 * $size}]
puts "band: y [um $band_bottom] to [um $band_top], north row from y [um $north_y]"
fill_grid band $core_x0 $band_bottom $size [expr {($core_x1 - $core_x0 + $size - 1) / $size}] 2

# ------------------------------------------------------------------------------
# Global-route demand from the guides
# ------------------------------------------------------------------------------

# The guides name no GCell size. 6.9 um (15 met1 pitches) is checked against
# every guide corner below.
set gcell [expr {round(6.9 * $dbu)}]
set die [$block getDieArea]
set die_x1 [$die xMax]
set die_y1 [$die yMax]
set columns [expr {$die_x1 / $gcell}]
set gcell_rows [expr {$die_y1 / $gcell}]
set layers {met1 met2 met3 met4}

set adjust {}
set file [open $root/flow/global_route.tcl]
foreach line [split [read $file] \n] {
    if {[regexp {^\s*set_global_routing_layer_adjustment\s+(met[0-9])\s+([0-9.]+)} $line -> layer value]} {
        dict set adjust $layer $value
    }
}
close $file
foreach layer $layers {
    if {![dict exists $adjust $layer]} { error "band_report: no adjustment for $layer in flow/global_route.tcl" }
}
puts "route: GCell [um $gcell] um, $columns x $gcell_rows, adjustment $adjust"

set file [open $results/route.guide]
set lines [split [read $file] \n]
close $file
set state name
set nets 0
set guides 0
set off_grid 0
set number 0
foreach line $lines {
    incr number
    set line [string trim $line]
    if {$line eq ""} continue
    switch $state {
        name {
            set state open
        }
        open {
            if {$line ne "("} { error "band_report: route.guide line $number: expected (, read $line" }
            set seen {}
            set state rect
        }
        rect {
            if {$line eq ")"} {
                foreach key [dict keys $seen] { incr demand($key) }
                incr nets
                set state name
                continue
            }
            if {![regexp {^(-?\d+) (-?\d+) (-?\d+) (-?\d+) (\S+)$} $line -> x0 y0 x1 y1 layer]} {
                error "band_report: route.guide line $number not read: $line"
            }
            incr guides
            if {$x0 % $gcell || $y0 % $gcell || ($x1 % $gcell && $x1 != $die_x1) || ($y1 % $gcell && $y1 != $die_y1)} {
                incr off_grid
            }
            if {$layer ni $layers} continue
            set i1 [expr {min($columns, $x1 / $gcell) - 1}]
            set j1 [expr {min($gcell_rows, $y1 / $gcell) - 1}]
            for {set i [expr {$x0 / $gcell}]} {$i <= $i1} {incr i} {
                for {set j [expr {$y0 / $gcell}]} {$j <= $j1} {incr j} {
                    dict set seen $layer,$i,$j 1
                }
            }
        }
    }
}
unset lines
if {$state ne "name"} { error "band_report: route.guide ends inside a net" }
if {$off_grid} { error "band_report: $off_grid guides off the [um $gcell] um GCell grid" }
if {!$nets} { error "band_report: no net in route.guide" }
puts "route: $nets nets, $guides guides read, all on the GCell grid"

# Tracks of the layer's preferred direction inside a GCell, less the share of
# the GCell under a macro. raw leaves out the flow's adjustment.
proc capacity {layer i j {raw 0}} {
    global gcell columns gcell_rows die_x1 die_y1 macros adjust
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set grid [[ord::get_db_block] findTrackGrid $tech_layer]
    set x0 [expr {$i * $gcell}]
    set y0 [expr {$j * $gcell}]
    set x1 [expr {$i == $columns - 1 ? $die_x1 : $x0 + $gcell}]
    set y1 [expr {$j == $gcell_rows - 1 ? $die_y1 : $y0 + $gcell}]
    if {[$tech_layer getDirection] eq "HORIZONTAL"} {
        lassign [$grid getGridPatternY 0] origin count step
        set low $y0
        set high $y1
    } else {
        lassign [$grid getGridPatternX 0] origin count step
        set low $x0
        set high $x1
    }
    set first [expr {max(0, ($low - $origin + $step - 1) / $step)}]
    set last  [expr {min($count - 1, ($high - $origin + $step - 1) / $step - 1)}]
    set tracks [expr {max(0, $last - $first + 1)}]
    set blocked 0.0
    dict for {wrapper box} $macros { set blocked [expr {$blocked + [box_overlap $box $x0 $y0 $x1 $y1]}] }
    set free [expr {1.0 - $blocked / (double($x1 - $x0) * ($y1 - $y0))}]
    set factor [expr {$raw ? 1.0 : 1.0 - [dict get $adjust $layer]}]
    return [expr {$tracks * $free * $factor}]
}

# Demand against capacity of the GCells whose centre lies in a region (um).
proc demand_report {label x0 y0 x1 y1} {
    global gcell columns gcell_rows layers demand dbu scale
    set i0 [expr {max(0, int(ceil($x0 * $dbu / $gcell - 0.5)))}]
    set i1 [expr {min($columns - 1, int(floor($x1 * $dbu / $gcell - 0.5)))}]
    set j0 [expr {max(0, int(ceil($y0 * $dbu / $gcell - 0.5)))}]
    set j1 [expr {min($gcell_rows - 1, int(floor($y1 * $dbu / $gcell - 0.5)))}]
    puts [format "%s: GCells %d to %d by %d to %d, x %s to %s, y %s to %s" $label $i0 $i1 $j0 $j1 \
        [um [expr {$i0 * $gcell}]] [um [expr {($i1 + 1) * $gcell}]] [um [expr {$j0 * $gcell}]] [um [expr {($j1 + 1) * $gcell}]]]
    foreach layer $layers {
        set used 0
        set total 0.0
        set over 0
        set worst {-1 0 0 0 0}
        for {set i $i0} {$i <= $i1} {incr i} {
            for {set j $j0} {$j <= $j1} {incr j} {
                set count [expr {[info exists demand($layer,$i,$j)] ? $demand($layer,$i,$j) : 0}]
                set room [capacity $layer $i $j]
                incr used $count
                set total [expr {$total + $room}]
                if {$count > $room} { incr over }
                set ratio [expr {$room > 0 ? $count / $room : ($count ? 1e9 : 0)}]
                if {$ratio > [lindex $worst 0]} { set worst [list $ratio $i $j $count $room] }
            }
        }
        lassign $worst ratio i j count room
        set scaled [expr {$total * [dict get $scale $layer]}]
        puts [format "%s %s demand %6d capacity %8.1f ratio %5.2f scaled %5.2f over %3d worst GCell %d %d (x %s y %s) %d / %.1f" \
            $label $layer $used $total [expr {$total > 0 ? $used / $total : 0}] \
            [expr {$scaled > 0 ? $used / $scaled : 0}] $over $i $j \
            [um [expr {$i * $gcell}]] [um [expr {$j * $gcell}]] $count $room]
    }
}

# Die totals against the router's own resource table
# The router sees supply rails, straps and pins that this count does not.
# scale is its derated total over this adjusted total, per layer, and gives
# each region a second ratio on the router's footing.
set table {}
set file [open $logs/5_1_grt.log]
foreach line [split [read $file] \n] {
    if {[regexp {^(met[1-4])\s+(Horizontal|Vertical)\s+(\d+)\s+(\d+)\s+(-?[0-9.]+)%} $line -> layer direction original derated]} {
        if {![dict exists $table $layer]} { dict set table $layer [list $original $derated] }
    }
}
close $file
foreach layer $layers {
    if {![dict exists $table $layer]} { error "band_report: no GRT-0053 line for $layer in 5_1_grt.log" }
    set raw 0.0
    set adjusted 0.0
    for {set i 0} {$i < $columns} {incr i} {
        for {set j 0} {$j < $gcell_rows} {incr j} {
            set raw [expr {$raw + [capacity $layer $i $j 1]}]
            set adjusted [expr {$adjusted + [capacity $layer $i $j]}]
        }
    }
    lassign [dict get $table $layer] original derated
    dict set scale $layer [expr {$derated / $adjusted}]
    puts [format "route die %s: capacity here %.0f raw, %.0f adjusted; router GRT-0053 %d original, %d derated" \
        $layer $raw $adjusted $original $derated]
}

# GCells from the router's congestion report, same GCell on both sides
set file [open $reports/congestion-5.rpt]
set text [read $file]
close $file
set entries [regexp -all -inline {violation type: (\w+) congestion\s+srcs: ([^\n]*)\s+comment: capacity:(\d+) usage:(\d+)[^\n]*\s+bbox = \(([0-9.]+), ([0-9.]+)\)} $text]
if {![llength $entries]} { error "band_report: no entry read from congestion-5.rpt" }
foreach {match direction sources room usage x y} [lrange $entries 0 [expr {7 * 5 - 1}]] {
    set i [expr {round($x * $dbu) / $gcell}]
    set j [expr {round($y * $dbu) / $gcell}]
    set pair [expr {$direction eq "Vertical" ? {met2 met4} : {met1 met3}}]
    set line [format "cross-check GCell %d %d (x %s y %s) %s: router capacity %d usage %d;" $i $j $x $y $direction $room $usage]
    foreach layer $pair {
        set count [expr {[info exists demand($layer,$i,$j)] ? $demand($layer,$i,$j) : 0}]
        append line [format " %s guides %d capacity %.1f" $layer $count [capacity $layer $i $j]]
    }
    puts "$line; router's nets [llength $sources]"
}

lassign [dict get $macros u_bank_h1] h1_x0 h1_y0 h1_x1 h1_y1
lassign [dict get $macros u_coef_0] c0_x0 c0_y0 c0_x1 c0_y1
demand_report mouth 1012 1000 1255 1090
demand_report band [um $core_x0] [um $band_bottom] [um $core_x1] [um $band_top]
dict for {wrapper box} $macros {
    if {[lindex $box 1] != $north_y} continue
    demand_report "band $wrapper" [um [lindex $box 0]] [um $band_bottom] [um [lindex $box 2]] [um $band_top]
}
demand_report "band channel" [um $h1_x1] [um $band_bottom] [um $c0_x0] [um $band_top]

# ------------------------------------------------------------------------------
# Ring node and ring ports
# ------------------------------------------------------------------------------

proc module_insts {module} {
    set found [$module getInsts]
    foreach child [$module getChildren] { lappend found {*}[module_insts [$child getMaster]] }
    return $found
}

proc place_summary {label points} {
    if {![llength $points]} { error "band_report: no $label found" }
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set cx [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
    set cy [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
    puts [format "%s: %d, box x %s to %s, y %s to %s, centroid %s %s" $label [llength $points] \
        [um [tcl::mathfunc::min {*}$xs]] [um [tcl::mathfunc::max {*}$xs]] \
        [um [tcl::mathfunc::min {*}$ys]] [um [tcl::mathfunc::max {*}$ys]] [um $cx] [um $cy]]
}

lassign [dict get $macros u_bank_v1] v1_x0 v1_y0 v1_x1 v1_y1
lassign [dict get $macros u_coef_1] c1_x0 c1_y0 c1_x1 c1_y1
puts "ring: south channel x [um $v1_x1] to [um $c1_x0], y [um $core_y0] to [um $v1_y1]; band y [um $v1_y1] to [um $north_y]"

set ring_module ""
foreach child [[$block getTopModule] getChildren] {
    if {[$child getName] eq "u_ring_node"} { set ring_module [$child getMaster] }
}
if {$ring_module eq ""} { error "band_report: no module instance u_ring_node" }
set by_module {}
foreach inst [module_insts $ring_module] { dict set by_module [$inst getName] 1 }

set by_name {}
set points {}
set places {}
foreach inst [$block getInsts] {
    if {![string match u_ring_node/* [$inst getName]]} continue
    dict set by_name [$inst getName] 1
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend points [list $x $y]
    if {$y < $v1_y1 && $x > $v1_x1 && $x < $c1_x0} {
        dict incr places "south channel"
    } elseif {$y >= $v1_y1 && $y < $north_y && $x > $v1_x1 && $x < $c1_x0} {
        dict incr places "band, channel columns"
    } elseif {$y >= $v1_y1 && $y < $north_y} {
        dict incr places "band, other columns"
    } else {
        dict incr places "elsewhere"
    }
}
set both [llength [lmap name [dict keys $by_name] { if {[dict exists $by_module $name]} { set name } else continue }]]
set extra {}
foreach name [dict keys $by_name] {
    if {![dict exists $by_module $name]} { dict incr extra [[[$block findInst $name] getMaster] getName] }
}
puts "ring: named but outside the hierarchy, by cell: $extra"
puts "ring: [dict size $by_name] cells named u_ring_node/*, [dict size $by_module] in the hierarchy under u_ring_node, $both in both"
place_summary "ring cells (u_ring_node/*)" $points
dict for {place count} $places { puts "ring cells in $place: $count" }

set ports {}
foreach bterm [$block getBTerms] {
    if {![string match ring_* [$bterm getName]]} continue
    set box [$bterm getBBox]
    lappend ports [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
place_summary "ring ports (ring_*)" $ports

# ------------------------------------------------------------------------------
# Pin strips above the south banks
# ------------------------------------------------------------------------------

# Capture cells are found as macro_pins.tcl places them: the loads of each
# SRAM output, followed through single-load nets up to four cells deep.
set capture {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set queue [lmap load [[$iterm getNet] getITerms] { if {[$load isInputSignal]} { $load getInst } else continue }]
        for {set depth 0} {$depth < 4 && [llength $queue]} {incr depth} {
            set next {}
            foreach cell $queue {
                dict set capture [$cell getName] 1
                if {[regexp {__s?df} [[$cell getMaster] getName]]} continue
                foreach out [$cell getITerms] {
                    if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
                    set sinks [lmap sink [[$out getNet] getITerms] { if {[$sink isInputSignal]} { set sink } else continue }]
                    if {[llength $sinks] == 1} { lappend next [[lindex $sinks 0] getInst] }
                }
            }
            set queue $next
        }
    }
}
puts "strip: [dict size $capture] capture cells found"

dict for {wrapper box} $macros {
    if {[lindex $box 1] == $north_y} continue
    set strip ""
    foreach blockage $soft {
        if {[lindex $blockage 0] == [lindex $box 0] && [lindex $blockage 1] > [lindex $box 3]} { set strip $blockage }
    }
    if {$strip eq ""} { error "band_report: no pin strip above $wrapper" }
    lassign $strip x0 y0 x1 y1
    set kinds {}
    set others {}
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set cell [box_of $inst]
        set area [box_overlap $cell $x0 $y0 $x1 $y1]
        if {$area <= 0} continue
        set name [$inst getName]
        if {[$master getType] eq "CORE_WELLTAP"} {
            dict incr kinds tap
            continue
        }
        set used [expr {$used + $area}]
        if {[string match *macro_pin_buffer_* $name]} {
            dict incr kinds "pin buffer"
        } elseif {[dict exists $capture $name]} {
            dict incr kinds "capture cell"
        } else {
            dict incr kinds other
            dict incr others "[$master getName] [regsub {[0-9_]+$} [lindex [split $name /] end] {}]"
        }
    }
    set free 0.0
    foreach row $row_boxes { set free [expr {$free + [box_overlap $row $x0 $y0 $x1 $y1]}] }
    puts [format "strip %s: x %s to %s, y %s to %s, fill %.1f%% (%.0f of %.0f um2), cells %s" $wrapper \
        [um $x0] [um $x1] [um $y0] [um $y1] [expr {100.0 * $used / $free}] [expr {$used / $area_unit}] \
        [expr {$free / $area_unit}] $kinds]
    foreach master [lsort [dict keys $others]] { puts "strip $wrapper other: $master [dict get $others $master]" }
}
