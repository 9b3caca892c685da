# ==============================================================================
# port_skew.tcl  Clock arrival spread at the port registers
# ==============================================================================
#
# Reads a database of any stage from the clock tree on, with the slow corner's
# Liberty, and the functional SDC with the tree's latencies. Parasitics come
# from WMP_SPEF when it is given, else from the global route held in the
# database, else from placement. Every register on a port path of each clock
# is held to WMP_PERCENT of its period or WMP_LIMIT (ns), the larger, of the
# mean arrival of all the clock's register clock pins, nominal arrivals on
# both sides. The sign-off's rule for a block with macros is 3% or 0.5 ns.
# The run fails if a register is over, if a clock has no port register, or
# if it ends without a result.
#
# Environment: WMP_ODB, WMP_LIBS, WMP_SDC, WMP_SPEF (may be empty), WMP_LIMIT,
# WMP_PERCENT, WMP_REPORT (every port register, its arrival and its distance
# from the mean).

proc wmp_fail {text} {
    puts "port_skew FAIL: $text"
    exit 1
}

foreach name {WMP_ODB WMP_LIBS WMP_SDC WMP_LIMIT WMP_PERCENT WMP_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { wmp_fail "$name is not set" }
}
foreach file [list $::env(WMP_ODB) $::env(WMP_SDC) {*}$::env(WMP_LIBS) {*}$::env(WMP_SPEF)] {
    if {![file exists $file]} { wmp_fail "$file not found" }
}
source [file dirname [info script]]/../flow/port_registers.tcl

suppress_message STA 1212
foreach lib $::env(WMP_LIBS) { read_liberty $lib }
read_db $::env(WMP_ODB)
set ::clock_tree_built 1
read_sdc $::env(WMP_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[llength [$net getGuides]]} { set routed 1; break }
}
if {[info exists ::env(WMP_SPEF)] && $::env(WMP_SPEF) ne ""} {
    # Names with an escaped divider (the tree's buffers behind gates) are found
    # only with the file's own divider set while it is read.
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(WMP_SPEF)] 1]
    read_spef $::env(WMP_SPEF)
    sta::set_path_divider /
    set source "extracted"
} else {
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    if {$routed} {
        estimate_parasitics -global_routing
        set source "global route"
    } else {
        estimate_parasitics -placement
        set source "placement"
    }
}

# ------------------------------------------------------------------------------
# Spread by clock
# ------------------------------------------------------------------------------

# As the sign-off reads it: nominal arrivals (the SDC's derates taken off),
# and the mean of every register clock pin of the clock, not of the port
# registers alone.
unset_timing_derate
set report [open $::env(WMP_REPORT) w]
set failed 0
foreach clock {clk_core clk_ring} {
    set pins [wmp_port_register_clocks $clock]
    if {![llength $pins]} { wmp_fail "$clock has no port register" }
    set sinks {}
    foreach pin [get_pins -hierarchical */CLK] {
        if {![get_property $pin is_register_clock]} continue
        if {[lmap c [get_property $pin clocks] { get_name $c }] eq $clock} { lappend sinks $pin }
    }
    set mean  [wmp_mean [lmap pin $sinks { get_property $pin arrival_max_rise }]]
    set late  [lmap pin $pins { get_property $pin arrival_max_rise }]
    set limit [expr {max($::env(WMP_PERCENT) / 100.0 * [get_property [get_clocks $clock] period], $::env(WMP_LIMIT))}]
    set worst 0.0
    set worst_pin -
    set over  0
    foreach pin $pins arrival $late {
        set off [expr {abs($arrival - $mean)}]
        if {$off > $limit} { incr over }
        if {$off > $worst} { set worst $off; set worst_pin [get_full_name $pin] }
        puts $report [format "%-8s %-60s %8.4f %+8.4f" $clock [get_full_name $pin] $arrival [expr {$arrival - $mean}]]
    }
    puts [format "port_skew %s: %d port registers, arrival %.3f to %.3f ns, mean of %d sinks %.3f; worst %.3f (%s), %d over %.3f (%s parasitics)" \
        $clock [llength $pins] [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] [llength $sinks] $mean \
        $worst $worst_pin $over $limit $source]
    if {$over} { set failed 1 }
}
close $report

if {$failed} {
    puts "port_skew FAIL: port registers over the limit from their clock's mean"
    exit 1
}
puts "port_skew PASS: every port register within the limit of its clock's mean"
