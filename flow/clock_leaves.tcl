# ==============================================================================
# clock_leaves.tcl  Long leaf nets of the clock trees split in two
# ==============================================================================

# The tree builder clusters sinks without a limit on a cluster's extent. In
# run4 the lag-2 leaf net clknet_leaf_42_clk_core_root_regs had 9 sinks over
# 563 um along the north banks' read pins, and its clock-pin slew at
# tt_025C_1v80 was 169.88 ps at sign-off against 150 (Closure of Both
# Revisions, Round 4, section 6). Giving the builder a cluster size and
# diameter (10 sinks, 100 um) made it worse: with them it drove sinks straight
# from level-3 branch nets over up to 800 um.
#
# A leaf net whose driver and sinks span more than WMP_LEAF_SPAN_UM (half
# perimeter of their box) is split here: its sinks are cut at the median
# along the box's longer side, and the half farther from the driver moves to a
# new buffer of the driver's cell, placed at that half's centre and fed from
# the driver's own input net. Both halves stay at the same depth of the tree.
# Each half is checked again. Only leaves whose sinks are all register or SRAM
# clock pins are split. Legalisation follows in the tree stage's detailed
# placement.

# The tree builder's dummy loads (cells whose outputs drive nothing) stay on
# the leaf net and count in no span.
proc wmp_dummy_load {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return 0 }
    }
    return 1
}

proc wmp_leaf_pins {net} {
    set driver NULL
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal] && ![wmp_dummy_load [$iterm getInst]]} {
            lappend sinks $iterm
        }
    }
    return [list $driver $sinks]
}

proc wmp_pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list $x $y]
}

proc wmp_span {points} {
    set xs {}; set ys {}
    foreach point $points {
        lappend xs [lindex $point 0]
        lappend ys [lindex $point 1]
    }
    return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
                 [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

proc wmp_split_leaf {net limit} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    lassign [wmp_leaf_pins $net] driver sinks
    if {$driver eq "NULL" || [llength $sinks] < 2} { return 0 }
    # Leaves of registers and SRAMs only: the nets that feed the clock gates
    # are part of the gated trees' balance.
    foreach sink $sinks {
        set master [[$sink getInst] getMaster]
        if {![$master isBlock] && !([[$sink getMTerm] getName] eq "CLK" && [regexp {__s?e?df} [$master getName]])} {
            return 0
        }
    }
    set driver_xy [wmp_pin_xy $driver]
    set points [list $driver_xy]
    set items {}
    foreach sink $sinks {
        set xy [wmp_pin_xy $sink]
        lappend points $xy
        lappend items [list {*}$xy $sink]
    }
    lassign [wmp_span $points] dx dy
    if {$dx + $dy <= $limit * $dbu} { return 0 }

    # Median cut along the longer side of the sinks' box.
    lassign [wmp_span [lrange $points 1 end]] sink_dx sink_dy
    set axis [expr {$sink_dx >= $sink_dy ? 0 : 1}]
    set items [lsort -integer -index $axis $items]
    set half  [expr {[llength $items] / 2}]
    set low   [lrange $items 0 [expr {$half - 1}]]
    set high  [lrange $items $half end]
    set centre {}
    foreach group [list $low $high] {
        set sx 0; set sy 0
        foreach item $group { incr sx [lindex $item 0]; incr sy [lindex $item 1] }
        lappend centre [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
    }
    lassign $driver_xy px py
    set dist {}
    foreach c $centre { lappend dist [expr {abs([lindex $c 0] - $px) + abs([lindex $c 1] - $py)}] }
    set far [expr {[lindex $dist 1] > [lindex $dist 0] ? 1 : 0}]
    set moved [lindex [list $low $high] $far]
    lassign [lindex $centre $far] cx cy

    # A buffer of the driver's cell, fed from the driver's input net.
    set source [$driver getInst]
    set master [$source getMaster]
    set input NULL
    foreach iterm [$source getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input $iterm }
    }
    if {$input eq "NULL"} { error "clock_leaves: [$source getName] has no driven input" }
    set index [incr ::wmp_leaf_splits]
    set name  "clkbuf_leaf_split_$index"
    set inst  [odb::dbInst_create $block $master $name]
    set new   [odb::dbNet_create $block "clknet_leaf_split_$index"]
    $new setSigType [$net getSigType]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            $iterm connect [$input getNet]
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $new
        }
    }
    foreach item $moved {
        set sink [lindex $item 2]
        $sink disconnect
        $sink connect $new
    }
    $inst setLocation [expr {$cx - [$master getWidth] / 2}] [expr {$cy - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    puts [format "clock_leaves: %s, %d sinks over %.1f um, %d moved to %s at (%.1f, %.1f) um" \
        [$net getName] [llength $sinks] [expr {($dx + $dy) / double($dbu)}] [llength $moved] $name \
        [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}]]
    return [expr {1 + [wmp_split_leaf $net $limit] + [wmp_split_leaf $new $limit]}]
}

set ::wmp_leaf_splits 0
set split 0
foreach net [[ord::get_db_block] getNets] {
    if {![string match clknet_leaf_* [$net getName]]} continue
    incr split [wmp_split_leaf $net $::env(WMP_LEAF_SPAN_UM)]
}
global_connect
puts "clock_leaves: $split leaf nets split at $::env(WMP_LEAF_SPAN_UM) um"
