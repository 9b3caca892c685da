# ==============================================================================
# clock_slew.tcl  Slew on the clock paths of the final layout, against the SDC
# ==============================================================================
#
# One corner and one mode a run. Reads the final database, the corner's
# Liberty and extracted parasitics, and the mode's SDC. Every cell pin that a
# clock reaches as a clock (the tree's buffers and inverters, clock gates and
# the clock pins of registers and macros) is held to the SDC's limit on
# clock paths: set_max_transition on the design, or with -clock_path on the
# clocks. The run fails if any pin is over, if the SDC sets no such limit or
# sets one in a form that this script does not read, or if no clock pin is
# found. The clock ports themselves are left out: their slew is the SDC's
# input transition.
#
# Environment:
#   WMP_ODB     final database
#   WMP_LIBS    Liberty files of the corner, space separated
#   WMP_SPEF    parasitics of the corner
#   WMP_SDC     the mode's SDC
#   WMP_NAME    corner/mode, for the report lines
#   WMP_REPORT  file for every clock pin and its slew

proc wmp_fail {text} {
    puts "clock_slew FAIL $::env(WMP_NAME): $text"
    exit 1
}

foreach name {WMP_ODB WMP_LIBS WMP_SPEF WMP_SDC WMP_NAME WMP_REPORT} {
    if {![info exists ::env($name)]} { wmp_fail "$name is not set" }
}
foreach file [list $::env(WMP_ODB) $::env(WMP_SPEF) $::env(WMP_SDC) {*}$::env(WMP_LIBS)] {
    if {![file exists $file]} { wmp_fail "$file not found" }
}

suppress_message STA 1212
foreach lib $::env(WMP_LIBS) { read_liberty $lib }
read_db $::env(WMP_ODB)
read_spef $::env(WMP_SPEF)

# ------------------------------------------------------------------------------
# The SDC's limits on clock paths
# ------------------------------------------------------------------------------

# Each set_max_transition of the SDC is read on its way to the timer. A limit
# on the whole design covers clock paths too; one with -clock_path covers the
# clocks it names. Any other form stops the check, so that no limit is missed.
set ::wmp_design_limit {}
set ::wmp_clock_limits [dict create]

rename ::set_max_transition ::wmp_timer_set_max_transition
proc ::set_max_transition {args} {
    set value {}
    set objects {}
    set clock_path 0
    foreach arg $args {
        switch -- $arg {
            -clock_path { set clock_path 1 }
            -data_path - -rise - -fall { wmp_fail "set_max_transition $args: $arg is not read by this check" }
            default {
                if {$value eq ""} { set value $arg } else { lappend objects {*}$arg }
            }
        }
    }
    if {![string is double -strict $value]} { wmp_fail "set_max_transition $args: no limit read" }
    if {$objects eq [current_design]} {
        set ::wmp_design_limit [expr {$::wmp_design_limit eq "" ? $value : min($::wmp_design_limit, $value)}]
    } elseif {$clock_path} {
        foreach clock [get_clocks $objects] {
            dict set ::wmp_clock_limits [get_name $clock] $value
        }
    } else {
        wmp_fail "set_max_transition $args: only the design or -clock_path on clocks is read"
    }
    uplevel 1 [list ::wmp_timer_set_max_transition {*}$args]
}

set ::clock_tree_built 1
read_sdc $::env(WMP_SDC)

if {$::wmp_design_limit eq "" && [dict size $::wmp_clock_limits] == 0} {
    wmp_fail "the SDC sets no slew limit on clock paths"
}

proc wmp_limit {clock_names} {
    set limit $::wmp_design_limit
    foreach clock $clock_names {
        if {[dict exists $::wmp_clock_limits $clock]} {
            set value [dict get $::wmp_clock_limits $clock]
            set limit [expr {$limit eq "" ? $value : min($limit, $value)}]
        }
    }
    return $limit
}

# ------------------------------------------------------------------------------
# Every pin on a clock path
# ------------------------------------------------------------------------------

set pins [get_pins -of_objects [get_cells *]]
set count 0
set over 0
set worst_slew -1
set worst_pin {}
set worst_limit {}
set report [open $::env(WMP_REPORT) w]
puts $report "# pin clocks slew_ns limit_ns"

foreach pin $pins {
    set clocks [get_property $pin clocks]
    if {$clocks eq ""} continue
    set clock_names [lmap clock $clocks { get_name $clock }]
    set limit [wmp_limit $clock_names]
    if {$limit eq ""} continue
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} { wmp_fail "no slew at [get_full_name $pin]" }
    incr count
    puts $report [format "%s %s %.4f %.4f" [get_full_name $pin] [join $clock_names ,] $slew $limit]
    if {$slew > $limit} { incr over }
    if {$slew - $limit > $worst_slew - ($worst_limit eq "" ? 0 : $worst_limit)} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
        set worst_limit $limit
    }
}
close $report

if {$count == 0} { wmp_fail "no pin on a clock path was found" }

set verdict [expr {$over ? "FAIL" : "PASS"}]
puts [format "clock_slew %s %s: %d clock pins, %d over; worst %s %.4f ns (at most %.4f)" \
    $verdict $::env(WMP_NAME) $count $over $worst_pin $worst_slew $worst_limit]
exit [expr {$over ? 1 : 0}]
