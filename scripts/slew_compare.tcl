# ==============================================================================
# slew_compare.tcl  Slew of listed pins, estimated or extracted
# ==============================================================================
#
# Writes the slow-corner slew of each pin in WMP_PINS (one name a line, the
# first word) to WMP_OUT, with the number of antenna diodes on its net and the
# net's driver. Parasitics come from WMP_SPEF, or without it from the global
# route held in the database. Run once on the global-route database and once
# on the final one with the sign-off's extraction to compare the two.
#
# Environment: WMP_ODB, WMP_LIBS, WMP_SDC, WMP_SPEF (may be empty), WMP_PINS,
# WMP_OUT.

foreach lib $::env(WMP_LIBS) { read_liberty $lib }
read_db $::env(WMP_ODB)
set ::clock_tree_built 1
read_sdc $::env(WMP_SDC)
set_propagated_clock [all_clocks]

if {$::env(WMP_SPEF) ne ""} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(WMP_SPEF)] 1]
    read_spef $::env(WMP_SPEF)
    sta::set_path_divider /
} else {
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    estimate_parasitics -global_routing
}

set out [open $::env(WMP_OUT) w]
set in  [open $::env(WMP_PINS)]
while {[gets $in line] >= 0} {
    set name [lindex $line 0]
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        puts $out "$name missing"
        continue
    }
    set net [get_nets -of_objects $pin]
    set diodes [llength [lsearch -all [lmap p [get_pins -quiet -of_objects $net] { get_full_name $p }] *DIODE]]
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction==output"] 0]
    set cell [expr {$driver eq "" ? "-" : [get_property [get_cells -of_objects $driver] ref_name]}]
    puts $out [format "%s %.4f %d %s %s" $name [get_property $pin slew_max] $diodes [get_full_name $net] $cell]
}
close $in
close $out
