# ==============================================================================
# cts_root.tcl  Clock root and SRAM clock pins ahead of the clock tree
# ==============================================================================

source $::env(WMP_ROOT)/flow/plan.tcl
source $::env(WMP_ROOT)/flow/padding.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set plan  [wmp_plan $block]

# ------------------------------------------------------------------------------
# clk_core root at the centre of the cross
# ------------------------------------------------------------------------------

# clk_core enters in the south channel. One root buffer at the centre of the
# cross, where the channel meets the centre band, drives every sink, so that
# the tree is built from there and not from the die edge.
lassign [dict get $plan channel_x] channel_x0 channel_x1
lassign [dict get $plan band] band_y0 band_y1
set root_x [expr {($channel_x0 + $channel_x1) / 2.0}]
set root_y [expr {($band_y0 + $band_y1) / 2.0}]

set port_net [[$block findBTerm clk_core] getNet]
insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net [$port_net getName] \
    -location [list $root_x $root_y] -buffer_name clk_core_root -net_name clk_core_root

# The command appends a number to the names that it is given. The tree builder
# skips a net that already holds one of its own buffers, so the root buffer is
# marked as part of the netlist.
set root NULL
foreach inst [$block getInsts] {
    if {[regexp {^clk_core_root\d*$} [$inst getName]]} {
        set root $inst
    }
}
if {$root eq "NULL"} {
    error "cts_root: the root buffer was not inserted"
}
$root rename clk_core_root
$root setSourceType NETLIST
set root_net [[$root findITerm X] getNet]
$root_net rename clk_core_root
$root_net setSigType CLOCK
# The tree builder moves an unfixed root toward its sinks' centre, so the
# buffer is legalized where it was put and locked there.
detailed_placement
$root setPlacementStatus LOCKED
lassign [$root getLocation] x y
puts [format "cts_root: clk_core_root at %.2f %.2f um, asked for %.2f %.2f um" \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $root_x $root_y]

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------

# The tree builder would give the macros a tree of their own, clocked apart
# from the registers. Their clock pins leave their nets for the build and are
# joined to the nearest leaf of the same net's register tree afterwards.
set ::wmp_sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    # Port 1 is read-only and its clock is tied low in the wrapper.
    set iterm [$inst findITerm clk0]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        error "cts_root: [$inst getName]/clk0 is open"
    }
    lappend ::wmp_sram_clocks [list [$inst getName] clk0 [$net getName]]
    $iterm disconnect
}
foreach entry $::wmp_sram_clocks {
    puts "cts_root: [join $entry { }] held out of the tree build"
}
if {[llength $::wmp_sram_clocks] != 6} {
    error "cts_root: found [llength $::wmp_sram_clocks] SRAM clock pins on clock nets, expected 6"
}

# ------------------------------------------------------------------------------
# Nets to build
# ------------------------------------------------------------------------------

# The tree builder starts only from clock ports and gate outputs, so it would
# leave the root buffer's net unbuilt. Every net of the clock network below
# the root and the clk_ring port is named to it instead: the root's net, the
# ring clock's net and each clock gate's output.
set clock_nets {}
set queue [list [$block findNet clk_core_root] [[$block findBTerm clk_ring] getNet]]
while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend clock_nets [$net getName]
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[[$iterm getMTerm] getName] ne "CLK" || ![regexp {__s?dlclkp} [$master getName]]} continue
        set gated [[[$iterm getInst] findITerm GCLK] getNet]
        if {$gated ne "NULL" && [lsearch -exact $clock_nets [$gated getName]] < 0} {
            lappend queue $gated
        }
    }
}
puts "cts_root: [llength $clock_nets] clock nets to build"
# The names keep the database's escapes, so they are passed as one braced word.
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[join $clock_nets { }]}"
