# ==============================================================================
# eco.tcl  Slew and capacitance residue repair on the routed block
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(WMP_ECO_IN) 5_route.sdc
source $::env(WMP_ROOT)/flow/global_route.tcl
source $::env(WMP_ROOT)/flow/antenna_rounds.tcl
source $::env(WMP_ROOT)/flow/tie_padding.tcl

# The stock stages set the flow's dont-use list, and a script of its own must
# too: without it repair used probe_p_8, whose output lies on met5 (GRT-0029).
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Reports carry the round's name (5_5_eco, 5_6_eco2).
set ::stem [file rootname $::env(WMP_ECO_OUT)]

# ------------------------------------------------------------------------------
# Constraints and extracted parasitics
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(WMP_SDC)
read_spef -corner slow $::env(WMP_ECO_SPEF_SLOW)
read_spef -corner fast $::env(WMP_ECO_SPEF_FAST)

proc file_text {name} {
    set stream [open $name]
    set text [read $stream]
    close $stream
    return $text
}

proc worst_slack_ns {min_max} {
    return [sta::time_sta_ui [sta::worst_slack_cmd $min_max]]
}

proc eco_limits {label} {
    set file $::env(REPORTS_DIR)/${::stem}_limits_$label.rpt
    report_check_types -max_slew -max_capacitance -violators -digits 3 > $file
    set count [llength [regexp -all -inline {\(VIOLATED\)} [file_text $file]]]
    puts "eco: $label, $count slew and capacitance pins over the limit (${::stem}_limits_$label.rpt)"
    puts "eco: $label, setup [format %.3f [worst_slack_ns max]] ns, hold [format %.3f [worst_slack_ns min]] ns"
}

eco_limits before

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

remove_fillers

set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Incremental global routing follows the netlist from here on.
global_route -start_incremental

# The margins are small on purpose: every resized or new cell reroutes its
# nets, and a 15% slew margin once touched 1,053 cells.
repair_design -slew_margin $::env(WMP_ECO_SLEW_MARGIN) -cap_margin $::env(WMP_ECO_CAP_MARGIN) -verbose

# Setup is repaired only below its margin and hold only when negative, so a
# database that meets both comes through with no timing change.
# Setup repair swaps no input pins. In run4 the lag-2 change round swapped
# the inputs of two gates (u_input_framer/_0621_ nor2_4, _0622_ nand2_4); the
# netlist stayed equivalent (the equiv class passed), but the rtl class then
# failed on 163 registers of u_snr_estimator.threshold, and passed on the
# same database with the two swaps undone (Closure of Both Revisions,
# Round 5, section 1.1). A swap also changes a cell's connections without a
# change of size, and the round reroutes the nets of resized and new cells
# only.
# Setup repair only resizes. Rebuffering, buffer removal and cloning build a
# net's tree from the routes that incremental global routing read back from
# the routed database, which can miss sinks: on run10's base database the
# tree of u_input_framer/_0231_ reached 1 of its 5 sinks, and on run17's that
# of net1030 (driven by wire1031) 2 of its 8, and each stopped the stage
# (RSZ-0074).
if {[worst_slack_ns max] < $::env(WMP_ECO_SETUP_MARGIN)} {
    repair_timing -setup -setup_margin $::env(WMP_ECO_SETUP_MARGIN) -skip_pin_swap -skip_buffering \
        -skip_buffer_removal -skip_gate_cloning -verbose
}
if {[worst_slack_ns min] < 0} {
    repair_timing -hold -hold_margin 0 -verbose
}

set resized {}
set added {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $masters $name]} {
        lappend added $inst
        puts "eco: new     $name $master"
    } elseif {[dict get $masters $name] ne $master} {
        lappend resized $inst
        puts "eco: resized $name [dict get $masters $name] -> $master"
    }
}
puts "eco: [llength $resized] cells resized, [llength $added] cells inserted"

eco_limits repaired

# ------------------------------------------------------------------------------
# Legalisation
# ------------------------------------------------------------------------------

# Only new and resized cells may move. Every other placed cell is locked and
# given back its status afterwards.
set locations [dict create]
set held {}
foreach inst [$block getInsts] {
    dict set locations [$inst getName] [$inst getLocation]
    if {$inst in $resized || $inst in $added} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved {}
foreach inst [concat $resized $added] {
    lassign [$inst getLocation] x y
    if {[dict get $locations [$inst getName]] ne [list $x $y]} {
        lappend moved $inst
    }
    puts "eco: placed  [$inst getName] at [format %.2f [expr {$x / double($dbu)}]] [format %.2f [expr {$y / double($dbu)}]] um"
}
puts "eco: [llength $moved] of the changed cells moved by legalisation"

# ------------------------------------------------------------------------------
# Incremental routing
# ------------------------------------------------------------------------------

# Nets on a new, resized or moved cell lose their wires. The nets of a new
# cell include the ones that repair split.
set nets [dict create]
foreach inst [concat $resized $added] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set nets [$net getName] $net
    }
}

# Nets with a wire end on a worker edge inside a pin (antenna_rounds.tcl)
set edges [wmp_worker_edge_nets $nets]
puts "eco: [dict size $edges] nets with a wire end on a worker edge inside a pin"
set nets [dict merge $nets $edges]

foreach name [dict keys $nets] {
    puts "eco: reroute $name"
}
puts "eco: [dict size $nets] nets to reroute, [wmp_destroy_wires $nets] wires removed"

global_route -end_incremental -verbose

# ------------------------------------------------------------------------------
# Access points
# ------------------------------------------------------------------------------

# The router runs its own pin access for the changed cells. With the
# access-point class of an unchanged twin (wmp_route_change, tie_padding.tcl)
# it stopped in run7's lag-2 second round on window_latch, whose driver had
# grown from inv_12 to inv_16 in place (DRT-0218, Closure of Both Revisions,
# Round 7, section 4); the same round routed with its own pin access.
if {[dict size $nets] > 0} {
    puts "access: [llength [concat $resized $added]] changed cells, the router runs its own pin access"
    wmp_detailed_route $::env(REPORTS_DIR)/${::stem}_drc.rpt
}

# ------------------------------------------------------------------------------
# Antenna check and finishing
# ------------------------------------------------------------------------------

# The whole block is judged, not only the rerouted nets: the router also
# moves the wires of neighbouring nets, and on the trial build one of them
# (u_window_banks/net2778, 413 against 400) broke the rule after the change.
# A diode round routes with the router's own pin access, run in this session
# by the first route that needs it (antenna_rounds.tcl): with only the main
# route's access points from the database the router crashed in its guide
# processing after repair_antennas had placed diodes and moved cells beside
# them.
set rounds [wmp_antenna_rounds $::env(WMP_ECO_ANTENNA_ROUNDS) $::env(REPORTS_DIR)/${::stem}_antenna_drc.rpt]
puts "eco: [check_antennas] nets break an antenna rule after $rounds rounds"
check_antennas -report_file $::env(REPORTS_DIR)/${::stem}_antennas.log

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/$::env(WMP_ECO_OUT)
