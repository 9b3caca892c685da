# ==============================================================================
# port_registers.tcl  Clock pins of the registers on port paths
# ==============================================================================

# Clock pins of the registers that a data input reaches or that start a path to
# an output, for one clock. Clocks, scan_en and scan_mode are static in the
# functional mode and reach every register, so they are left out. The scan
# chains' first and last registers count: the sign-off's port-skew item holds
# them to the limit in every mode (its worst register on the base trial build
# was the last of chain 5, which this list had left out).
proc wmp_port_register_clocks {clock} {
    set inputs {}
    foreach port [get_ports -filter "direction==input"] {
        set name [get_name $port]
        if {$name in {clk_core clk_ring scan_en scan_mode}} continue
        lappend inputs $port
    }
    set outputs {}
    foreach port [get_ports -filter "direction==output"] {
        lappend outputs $port
    }
    set cells {}
    foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
        lappend cells [get_full_name [get_cells -of_objects $pin]]
    }
    foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
        if {[get_property $pin is_port]} continue
        lappend cells [get_full_name [get_cells -of_objects $pin]]
    }
    set clocks {}
    foreach name [lsort -unique $cells] {
        foreach pin [get_pins -of_objects [get_cells $name]] {
            if {![get_property $pin is_register_clock]} continue
            set names [lmap c [get_property $pin clocks] { get_name $c }]
            if {$names eq $clock} { lappend clocks $pin }
        }
    }
    return $clocks
}

# Latest clock arrival at each pin, in ns: a list of pin and arrival pairs.
proc wmp_arrivals {pins} {
    lmap pin $pins { list $pin [get_property $pin arrival_max_rise] }
}

proc wmp_mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}
