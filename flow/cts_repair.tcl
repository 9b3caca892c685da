# ==============================================================================
# cts_repair.tcl  SRAM clocks, long leaves, port balance, then timing repair
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ------------------------------------------------------------------------------

# Leaf nets below a clock net: nets that drive flip-flop clock pins, reached
# through the tree's buffers only. A clock gate starts a tree of its own and is
# not crossed, and the balancing buffers ahead of the gates are not leaves.
proc wmp_leaf_nets {net} {
    set leaves {}
    set queue [list $net]
    while {[llength $queue]} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set drives_register 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[regexp {__(clkbuf|buf|clkdlybuf)} [$master getName]]} {
                foreach out [[$iterm getInst] getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend queue [$out getNet]
                    }
                }
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && [regexp {__s?e?df} [$master getName]]} {
                set drives_register 1
            }
        }
        if {$drives_register} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc wmp_driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getLocation]
        }
    }
    error "cts_repair: [$net getName] has no driver"
}

foreach entry $::wmp_sram_clocks {
    lassign $entry inst_name pin_name net_name
    set inst  [$block findInst $inst_name]
    set iterm [$inst findITerm $pin_name]
    set net   [$block findNet $net_name]
    lassign [$iterm getAvgXY] found pin_x pin_y

    set best      NULL
    set best_dist 0
    foreach leaf [wmp_leaf_nets $net] {
        lassign [wmp_driver_location $leaf] x y
        set dist [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "NULL" || $dist < $best_dist} {
            set best      $leaf
            set best_dist $dist
        }
    }
    if {$best eq "NULL"} {
        error "cts_repair: $net_name has no register leaf for $inst_name"
    }
    $iterm connect $best
    puts [format "cts_repair: %s/%s on leaf %s, driver %.1f um away" $inst_name $pin_name \
        [$best getName] [expr {$best_dist / double($dbu)}]]
}

# Leaves that the SRAM clock pins joined are split too, where long.
source $::env(WMP_ROOT)/flow/clock_leaves.tcl

# ------------------------------------------------------------------------------
# Timing repair with the tree's latencies
# ------------------------------------------------------------------------------

# Port budgets count from the mean clock arrival at the registers, which the
# SDC reads once the tree is built. SDC_FILE is not set in this stage.
set ::clock_tree_built 1
read_sdc $::env(WMP_SDC)

# The clk_core port net runs from the south edge to the root and is not part
# of the built trees, so its long wire is buffered here.
estimate_parasitics -placement
repair_clock_nets

source $::env(WMP_ROOT)/flow/port_balance.tcl

# The port budgets count from the mean arrival, which the balance moved.
read_sdc $::env(WMP_SDC)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
