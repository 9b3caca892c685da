# ==============================================================================
# scan_stitch.tcl  Eight scan chains stitched by location
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Scan flops by clock
# ------------------------------------------------------------------------------

# Chains 0 to 6 take the clk_core flops and chain 7 the clk_ring flops.
set core_chains 7
set ring_chain  7

proc wmp_scan_flops {clock edge} {
    set flops {}
    foreach cell [all_registers -${edge}_clock $clock -edge_triggered] {
        set inst [sta::sta_to_db_inst $cell]
        if {[regexp {__s(e?)df} [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

# Flops in bands 50 um tall, west to east and back in turn, so that neighbours
# in the list are neighbours on the die.
proc wmp_serpentine {flops} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set band [expr {int($y / (50.0 * [[ord::get_db_block] getDbUnitsPerMicron]))}]
        lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}

set core_rise [wmp_serpentine [wmp_scan_flops clk_core rise]]
set core_fall [wmp_scan_flops clk_core fall]
set ring_rise [wmp_serpentine [wmp_scan_flops clk_ring rise]]
set ring_fall [wmp_scan_flops clk_ring fall]

set total 0
foreach inst [$block getInsts] {
    if {[regexp {__s(e?)df} [[$inst getMaster] getName]]} { incr total }
}
set found [llength [concat $core_rise $core_fall $ring_rise $ring_fall]]
if {$found != $total} {
    error "scan: $found of $total scan flops are clocked by clk_core or clk_ring"
}

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------

# Falling-edge flops go first in their chain, so that every chain shifts one
# place a cycle. No chain ends on a synchronizer's first stage, whose output
# must reach nothing but the second stage. In wmp_reset_bridge the capture
# flop and the first hold flop are such stages.
proc wmp_first_stage {name} {
    return [expr {[string match *stage_1_q* $name] || [string match *capture_q* $name]
                  || [string match *hold_1_q* $name]}]
}

proc wmp_chain_order {rise fall} {
    set chain [concat $fall $rise]
    set last [expr {[llength $chain] - 1}]
    for {set i $last} {$i >= 0} {incr i -1} {
        if {![wmp_first_stage [[lindex $chain $i] getName]]} break
    }
    if {$i < 0} {
        error "scan: a chain holds only synchronizer first stages"
    }
    return [concat [lreplace $chain $i $i] [list [lindex $chain $i]]]
}

set chains {}
set size [expr {double([llength $core_rise]) / $core_chains}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {round($chain * $size)}]
    set last  [expr {round(($chain + 1) * $size) - 1}]
    set fall  [expr {$chain == 0 ? $core_fall : {}}]
    lappend chains [wmp_chain_order [lrange $core_rise $first $last] $fall]
}
lappend chains [wmp_chain_order $ring_rise $ring_fall]

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

# Buffers that the flow puts on ports and long nets, delay cells among them.
proc wmp_is_buffer {inst} {
    return [regexp {__(buf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s)_\d+$} [[$inst getMaster] getName]]
}

# The net that reaches the core from an input port, past its port buffer.
proc wmp_port_input_net {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$bterm getName]]
        $bterm connect $net
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [wmp_is_buffer [$iterm getInst]]} {
            foreach other [[$iterm getInst] getITerms] {
                if {[$other isOutputSignal]} { return [$other getNet] }
            }
        }
    }
    return $net
}

# The scan outputs are tied low in the RTL. The chain's last flop takes over
# the input of the port buffer, or the port itself, and the tie cell goes.
proc wmp_connect_port_output {bterm net} {
    set block [ord::get_db_block]
    set port_net [$bterm getNet]
    set sink $bterm
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal] && [wmp_is_buffer [$iterm getInst]]} {
            foreach other [[$iterm getInst] getITerms] {
                if {[$other isInputSignal]} { set sink $other }
            }
        }
    }
    set tied [expr {$sink eq $bterm ? $port_net : [$sink getNet]}]
    $sink disconnect
    $sink connect $net
    foreach iterm [$tied getITerms] {
        if {[string match *__conb_* [[[$iterm getInst] getMaster] getName]] && [llength [$tied getITerms]] == 1} {
            odb::dbInst_destroy [$iterm getInst]
        }
    }
    if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
        odb::dbNet_destroy $tied
    }
}

proc wmp_output_net {inst} {
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $q connect $net
    }
    return [$q getNet]
}

set index 0
foreach chain $chains {
    set previous [wmp_port_input_net [$block findBTerm "scan_in\[$index\]"]]
    foreach inst $chain {
        [$inst findITerm SCD] connect $previous
        set previous [wmp_output_net $inst]
    }
    wmp_connect_port_output [$block findBTerm "scan_out\[$index\]"] $previous
    puts "scan: chain $index has [llength $chain] flops"
    incr index
}

# ------------------------------------------------------------------------------
# Scan enable
# ------------------------------------------------------------------------------

# scan_en reaches every flop, several thousand pins, and repair_design takes
# many minutes over a net that size. A buffer in each 200 um tile drives the
# tile's pins, and repair_design then only buffers the tiles' inputs.
set tile      [expr {200 * $dbu}]
set scan_net  [wmp_port_input_net [$block findBTerm scan_en]]
set buffer    [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
set tiles     {}
foreach iterm [$scan_net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    dict lappend tiles "[expr {$x / $tile}]_[expr {$y / $tile}]" $iterm
}
dict for {key sinks} $tiles {
    set sum_x 0
    set sum_y 0
    foreach iterm $sinks {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set driver [odb::dbInst_create $block $buffer "scan_en_buffer_$key"]
    set net    [odb::dbNet_create $block "scan_en_tile_$key"]
    $driver setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
    $driver setPlacementStatus PLACED
    [$driver findITerm A] connect $scan_net
    [$driver findITerm X] connect $net
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $net
    }
}
puts "scan: scan_en drives [dict size $tiles] tile buffers"
