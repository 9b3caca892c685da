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

# The command appends a number to the names that it is given.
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
[[$root findITerm X] getNet] rename clk_core_root
puts [format "cts_root: clk_core_root at %.2f %.2f um" $root_x $root_y]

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
